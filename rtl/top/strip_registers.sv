// ============================================================================
// strip_registers.sv : top-side registers of one lane port
// ============================================================================

module strip_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lane reset, one stage of the reset pipeline
  input  logic        reset_stage_n,
  output logic        lane_rst_n,

  // From the distributor, drift control and register port
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [79:0] in_data,
  input  logic [23:0] in_mv,
  output logic        in_ready,
  input  logic        lim_valid,
  input  logic        lim_zero,
  input  logic [95:0] cfg_thresh,
  input  logic        cfg_update,

  // To the block writer
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [31:0] hdr_data,

  // Lane pins
  output logic        lane_in_valid,
  output logic        lane_in_first,
  output logic [79:0] lane_in_data,
  output logic [23:0] lane_in_mv,
  input  logic        lane_in_ready,
  output logic        lane_lim_valid,
  output logic        lane_lim_zero,
  output logic [95:0] lane_cfg_thresh,
  input  logic        lane_out_valid,
  output logic        lane_out_ready,
  input  logic [63:0] lane_out_data,
  input  logic        lane_out_last,
  input  logic        lane_hdr_valid,
  output logic        lane_hdr_ready,
  input  logic [31:0] lane_hdr_data
);

  // ==========================================================================
  // Toward the lane
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid  <= 1'b0;
      lane_in_first  <= 1'b0;
      lane_lim_valid <= 1'b0;
      lane_lim_zero  <= 1'b0;
      in_ready       <= 1'b0;
    end else begin
      lane_in_valid  <= in_valid;
      lane_in_first  <= in_valid && in_first;
      lane_lim_valid <= lim_valid;
      in_ready       <= lane_in_ready;
      if (lim_valid) begin
        lane_lim_zero <= lim_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lane_in_data <= in_data;
    end
    if (in_valid && in_first) begin
      lane_in_mv <= in_mv;
    end
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= reset_stage_n;
  end

  // Thresholds change only at a picture start.
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk       (clk),
    .en        (cfg_update || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      lane_cfg_thresh <= '0;
    end else begin
      lane_cfg_thresh <= cfg_thresh;
    end
  end

  // ==========================================================================
  // Payload words from the lane
  // ==========================================================================

  // Ready reaches the lane through a register on each side, so the lane
  // treats it as a credit: a word leaves the lane two cycles after ready was
  // seen high, and every valid cycle is a transfer. Up to three words can be
  // on their way when ready falls. A word counts from the cycle it reaches
  // the pins, and the stage register is a fifth entry, so ready is offered
  // only while at most two entries of five are in use. A word at the pins
  // only selects the bound, so that the pin meets one multiplexer ahead of
  // the ready register.
  localparam int WORD_DEPTH = 4;

  logic        word_stage_valid;
  logic        word_stage_load;
  logic        word_stage_last;
  logic [63:0] word_stage_data;
  logic [64:0] word_buffer [WORD_DEPTH];
  logic [1:0]  word_write_ptr;
  logic [1:0]  word_read_ptr;
  logic [2:0]  word_count;
  logic [2:0]  word_count_next;
  logic [2:0]  word_held_next;
  logic        word_push;
  logic        word_pop;

  assign word_push       = word_stage_valid && (word_count != 3'(WORD_DEPTH));
  assign word_pop        = out_valid && out_ready;
  assign word_count_next = word_count + 3'(word_push) - 3'(word_pop);
  assign word_held_next  = word_count_next + 3'(word_stage_valid && !word_push);
  assign word_stage_load = !word_stage_valid || word_push;

  // The lane pins end at the stage, and the buffer is written from it a
  // cycle later. The stage holds its word while the buffer is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_stage_valid <= 1'b0;
    end else begin
      word_stage_valid <= lane_out_valid || !word_stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (word_stage_load) begin
      word_stage_last <= lane_out_last;
      word_stage_data <= lane_out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write_ptr <= '0;
      word_read_ptr  <= '0;
      word_count     <= '0;
      lane_out_ready <= 1'b0;
    end else begin
      word_count     <= word_count_next;
      lane_out_ready <= lane_out_valid ? (word_held_next <= 3'd1) : (word_held_next <= 3'd2);
      if (word_push) begin
        word_write_ptr <= word_write_ptr + 2'd1;
      end
      if (word_pop) begin
        word_read_ptr <= word_read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      word_buffer[word_write_ptr] <= {word_stage_last, word_stage_data};
    end
  end

  assign out_valid = (word_count != 3'd0);
  assign out_last  = word_buffer[word_read_ptr][64];
  assign out_data  = word_buffer[word_read_ptr][63:0];

  // ==========================================================================
  // Headers from the lane
  // ==========================================================================

  // Headers use the same credit and count from the pins, as words do. At
  // least one payload word separates two headers of a lane, so two entries,
  // the stage included, hold every header in flight.
  logic        header_stage_valid;
  logic [31:0] header_stage_data;
  logic [31:0] header_buffer [2];
  logic        header_write_ptr;
  logic        header_read_ptr;
  logic [1:0]  header_count;
  logic [1:0]  header_count_next;
  logic        header_push;
  logic        header_pop;

  assign header_push       = header_stage_valid;
  assign header_pop        = hdr_valid && hdr_ready;
  assign header_count_next = header_count + 2'(header_push) - 2'(header_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_stage_valid <= 1'b0;
    end else begin
      header_stage_valid <= lane_hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_stage_data <= lane_hdr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_ptr <= 1'b0;
      header_read_ptr  <= 1'b0;
      header_count     <= '0;
      lane_hdr_ready   <= 1'b0;
    end else begin
      header_count   <= header_count_next;
      lane_hdr_ready <= !lane_hdr_valid && (header_count_next == 2'd0);
      if (header_push) begin
        header_write_ptr <= !header_write_ptr;
      end
      if (header_pop) begin
        header_read_ptr <= !header_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_buffer[header_write_ptr] <= header_stage_data;
    end
  end

  assign hdr_valid = (header_count != 2'd0);
  assign hdr_data  = header_buffer[header_read_ptr];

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

  // Bounds are checked as steps from a legal count, so that a gate-level run
  // that starts from random register values is judged only once reset has
  // brought the counts into range.
  property word_buffer_bound;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      word_count <= 3'(WORD_DEPTH) |=> word_count <= 3'(WORD_DEPTH);
  endproperty
  assert property (word_buffer_bound);

  property header_buffer_bound;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      header_count <= 2'd2 |=> header_count <= 2'd2;
  endproperty
  assert property (header_buffer_bound);

  // No word reaches the pins while the stage holds one
  property word_stage_free;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      word_stage_valid && !word_push |-> !lane_out_valid;
  endproperty
  assert property (word_stage_free);

  // Stage and buffer together
  property header_stage_bound;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      3'(header_count) + 3'(header_stage_valid) <= 3'd2
      |=> 3'(header_count) + 3'(header_stage_valid) <= 3'd2;
  endproperty
  assert property (header_stage_bound);

  property limit_one_cycle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      lim_valid |=> lane_lim_valid;
  endproperty
  assert property (limit_one_cycle);

endmodule
