// ============================================================================
// burst_stager.sv : lane words into beats, burst SRAM FIFO
// ============================================================================

module burst_stager (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             block_start,
  input  logic [1:0]       block_lane,
  input  logic [10:0]      block_length,
  output logic             block_busy,
  input  logic [3:0]       lane_out_valid,
  output logic [3:0]       lane_out_ready,
  input  logic [3:0][63:0] lane_out_data,
  input  logic [3:0]       lane_out_last,
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [127:0]     beat_data
);

  localparam int ROWS = 64;

  // ==========================================================================
  // Block in progress
  // ==========================================================================

  logic       active;
  logic [1:0] lane;
  logic [4:0] words_left;
  logic [7:0] last_keep;
  logic [4:0] start_words;
  logic [3:0] start_bytes;
  logic [7:0] start_keep;
  logic       take;
  logic       word_is_last;

  // Word count and bytes of the last word
  always_comb begin
    start_words = block_length[10:6] + 5'(block_length[5:0] != 6'd0);
    if (block_length[5:0] == 6'd0) begin
      start_bytes = 4'd8;
    end else begin
      start_bytes = {1'b0, block_length[5:3]} + 4'(block_length[2:0] != 3'd0);
    end
    for (int b = 0; b < 8; b++) begin
      start_keep[b] = 4'(b) < start_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      lane       <= 2'd0;
      words_left <= 5'd0;
    end else if (block_start) begin
      active     <= 1'b1;
      lane       <= block_lane;
      words_left <= start_words;
    end else if (take) begin
      words_left <= words_left - 5'd1;
      if (word_is_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      last_keep <= start_keep;
    end
  end

  assign block_busy = active;

  // ==========================================================================
  // Word to beat
  // ==========================================================================

  logic         low_valid;
  logic [63:0]  low_word;
  logic [63:0]  word_raw;
  logic [63:0]  word_keep;
  logic [63:0]  word;
  logic         word_valid;
  logic         word_accept;
  logic         completes;
  logic         new_beat;
  logic [127:0] new_beat_data;
  logic         staged_valid;
  logic [127:0] staged_data;
  logic [6:0]   rows;
  logic         rows_full;

  assign word_valid   = lane_out_valid[lane];
  assign word_raw     = lane_out_data[lane];
  assign word_is_last = words_left == 5'd1;
  assign completes    = low_valid || word_is_last;
  assign rows_full    = rows == 7'(ROWS);

  // A word that completes a beat needs room for it, staged or in a row
  assign word_accept = enable && active && (!completes || !staged_valid || !rows_full);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_out_ready[l] = word_accept && (lane == 2'(l));
    end
  end

  assign take = word_accept && word_valid;

  // Bytes past the payload are cleared
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_keep[8*b +: 8] = {8{last_keep[b] || !word_is_last}};
    end
  end

  assign word = word_raw & word_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else if (take) begin
      low_valid <= !completes;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !completes) begin
      low_word <= word;
    end
  end

  assign new_beat = take && completes;

  always_comb begin
    if (low_valid) begin
      new_beat_data = {word, low_word};
    end else begin
      new_beat_data = {64'd0, word};
    end
  end

  // ==========================================================================
  // Staging beat and cut-through
  // ==========================================================================

  // The staging register holds one beat. When nothing older is stored it is
  // offered to the W channel directly. A new beat that finds it full is
  // written together with it as one SRAM row, and the staged beat is not
  // offered in that cycle, so the row write never depends on axi_wready.
  logic         read_busy;
  logic         out_valid;
  logic         out_half;
  logic         stored_empty;
  logic         staged_offer;
  logic         pop_staged;
  logic         pop_out;
  logic         row_write;
  logic         read_request;
  logic         read_valid;
  logic [255:0] read_data;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;

  assign stored_empty = (rows == 7'd0) && !read_busy && !out_valid;
  assign staged_offer = staged_valid && stored_empty && !new_beat;
  assign row_write    = new_beat && staged_valid;

  assign beat_valid = out_valid || staged_offer;
  assign pop_out    = beat_ready && out_valid;
  assign pop_staged = beat_ready && !out_valid && staged_offer;

  always_comb begin
    if (!out_valid) begin
      beat_data = staged_data;
    end else if (out_half) begin
      beat_data = read_data[255:128];
    end else begin
      beat_data = read_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (row_write) begin
      staged_valid <= 1'b0;
    end else if (new_beat) begin
      staged_valid <= 1'b1;
    end else if (pop_staged) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_beat && !staged_valid) begin
      staged_data <= new_beat_data;
    end
  end

  // ==========================================================================
  // Row FIFO in the burst SRAM
  // ==========================================================================

  // One read is in flight at a time, and the next is requested once the
  // output row is empty, so a returning row never overwrites one in use.
  // The request waits for the empty row rather than for the pop of its
  // second beat to keep axi_wready out of the SRAM control. A read returns
  // three cycles after its request, so the FIFO drains at two beats in six
  // cycles. Writes take the port first, and a row write in the request's
  // cycle makes it seven.
  assign read_request = (rows != 7'd0) && !row_write && !read_busy && !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows          <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      read_busy     <= 1'b0;
      out_valid     <= 1'b0;
      out_half      <= 1'b0;
    end else begin
      rows <= rows + 7'(row_write) - 7'(read_request);
      if (row_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 6'd1;
        read_busy    <= 1'b1;
      end else if (read_valid) begin
        read_busy <= 1'b0;
      end
      if (read_valid) begin
        out_valid <= 1'b1;
        out_half  <= 1'b0;
      end else if (pop_out) begin
        out_valid <= !out_half;
        out_half  <= !out_half;
      end
    end
  end

  burst_ram u_burst_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (row_write || read_request),
    .write      (row_write),
    .addr       (row_write ? write_pointer : read_pointer),
    .write_data ({new_beat_data, staged_data}),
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

  word_framing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    take |-> (lane_out_last[lane] == word_is_last));

  row_space : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    row_write |-> !rows_full);

  start_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    block_start |-> !active);

endmodule
