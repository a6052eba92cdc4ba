// ============================================================================
// header_stager.sv : header FIFO in SRAM awaiting payload responses
// ============================================================================

module header_stager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  output logic        push_ready,
  input  logic [31:0] push_header,
  input  logic [17:0] push_index,
  input  logic [39:4] header_base,
  output logic        head_valid,
  output logic [31:0] head_header,
  output logic [39:4] head_addr,
  output logic [1:0]  head_lane,
  input  logic        head_pop
);

  // A record takes two words, the header at an even address and its block
  // index at the next, because header and index together need 50 bits.
  // Pointers count records and carry one wrap bit.

  // ==========================================================================
  // Record writes
  // ==========================================================================

  logic [7:0]  write_record;
  logic [7:0]  read_record;
  logic        full;
  logic        index_pending;
  logic [17:0] pending_index;
  logic        ram_write;
  logic [31:0] ram_write_data;

  assign full       = (write_record[7] != read_record[7])
                   && (write_record[6:0] == read_record[6:0]);
  assign push_ready = !index_pending && !full;
  assign ram_write  = push || index_pending;

  always_comb begin
    if (index_pending) begin
      ram_write_data = {14'd0, pending_index};
    end else begin
      ram_write_data = push_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_pending <= 1'b0;
      write_record  <= 8'd0;
    end else if (index_pending) begin
      index_pending <= 1'b0;
      write_record  <= write_record + 8'd1;
    end else if (push) begin
      index_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending_index <= push_index;
    end
  end

  // ==========================================================================
  // Head prefetch
  // ==========================================================================

  logic        fetch_busy;
  logic        fetch_second;
  logic        read_header;
  logic        read_index;
  logic        expect_index;
  logic        read_valid;
  logic [31:0] read_data;

  assign read_header = !ram_write && !head_valid && !fetch_busy
                    && (write_record != read_record);
  assign read_index  = !ram_write && fetch_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_record  <= 8'd0;
      fetch_busy   <= 1'b0;
      fetch_second <= 1'b0;
      expect_index <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      if (read_header) begin
        fetch_busy   <= 1'b1;
        fetch_second <= 1'b1;
      end
      if (read_index) begin
        fetch_second <= 1'b0;
        read_record  <= read_record + 8'd1;
      end
      if (read_valid) begin
        expect_index <= !expect_index;
      end
      if (read_valid && expect_index) begin
        fetch_busy <= 1'b0;
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The header address is formed as the index word returns
  always_ff @(posedge clk) begin
    if (read_valid && !expect_index) begin
      head_header <= read_data;
    end
    if (read_valid && expect_index) begin
      head_addr <= header_base + 36'(read_data[17:2]);
      head_lane <= read_data[1:0];
    end
  end

  header_ram u_header_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (ram_write || read_header || read_index),
    .write      (ram_write),
    .addr       (ram_write ? {write_record[6:0], index_pending}
                           : {read_record[6:0], read_index}),
    .write_data (ram_write_data),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once rst_n has been low on four edges in a row. A
  // gate-level run starts from random register values, the reset's own included,
  // and the other units must have been in reset with this one.
  logic [31:0] rst_n_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_seen <= {rst_n_seen[23:0], 8'hA5};
    end else if (rst_n_seen != 32'hA5A5A5A5) begin
      rst_n_seen <= '0;
    end
  end

  push_space : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    push |-> push_ready);

  pop_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    head_pop |-> head_valid);

endmodule
