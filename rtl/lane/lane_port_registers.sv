// ============================================================================
// lane_port_registers.sv : lane-side registers of every lane port
// ============================================================================

module lane_port_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lane pins
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [79:0] in_data,
  input  logic [23:0] in_mv,
  output logic        in_ready,
  input  logic        lim_valid,
  input  logic        lim_zero,
  input  logic [95:0] cfg_thresh,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [31:0] hdr_data,

  // Front end
  output logic        beat_valid,
  output logic        beat_first,
  output logic [79:0] beat_data,
  output logic [23:0] block_mv,
  output logic        limit_valid,
  output logic        limit_zero,
  output logic [95:0] thresholds,
  input  logic        ready_next,

  // Coder
  input  logic        coder_out_valid,
  output logic        coder_out_ready,
  input  logic [63:0] coder_out_data,
  input  logic        coder_out_last,
  input  logic        coder_hdr_valid,
  output logic        coder_hdr_ready,
  input  logic [31:0] coder_hdr_data
);

  logic word_take;
  logic header_take;
  logic word_clk;
  logic header_clk;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      beat_first      <= 1'b0;
      limit_valid     <= 1'b0;
      coder_out_ready <= 1'b0;
      coder_hdr_ready <= 1'b0;
    end else begin
      beat_valid      <= in_valid;
      beat_first      <= in_valid && in_first;
      limit_valid     <= lim_valid;
      coder_out_ready <= out_ready;
      coder_hdr_ready <= hdr_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= in_data;
    block_mv   <= in_mv;
    limit_zero <= lim_zero;
    thresholds <= cfg_thresh;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // out_ready and hdr_ready reach the coder through a register, so a word or
  // header is taken from the coder only on the registered ready and goes out
  // on the next edge. The top takes every word that it sees valid.
  assign word_take   = coder_out_valid && coder_out_ready;
  assign header_take = coder_hdr_valid && coder_hdr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
      hdr_valid <= 1'b0;
    end else begin
      in_ready  <= ready_next;
      out_valid <= word_take;
      hdr_valid <= header_take;
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .en        (word_take),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_data <= coder_out_data;
    out_last <= coder_out_last;
  end

  clock_gate u_header_gate (
    .clk       (clk),
    .en        (header_take),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_data <= coder_hdr_data;
  end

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

  property word_on_ready;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      ($past(rst_n_seen, 2) == 32'hA5A5A5A5) && out_valid |-> $past(out_ready, 2);
  endproperty
  assert property (word_on_ready);

  property header_on_ready;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      ($past(rst_n_seen, 2) == 32'hA5A5A5A5) && hdr_valid |-> $past(hdr_ready, 2);
  endproperty
  assert property (header_on_ready);

endmodule
