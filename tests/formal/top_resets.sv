// ============================================================================
// top_resets.sv : reset pipeline properties the mutant proofs assume
// ============================================================================

module top_resets #(
  parameter logic [3:0] UNIT_FROM = 4'd1,
  parameter logic [3:0] LANE_FROM = 4'd6
);

  // Every unit but the reset pipeline is cut out, so every other input is
  // free in every cycle.
  breda_rfc dut ();

  // Edges since the start
  logic [3:0] edges = '0;

  always_ff @(posedge dut.clk) begin
    if (edges != 4'hF) begin
      edges <= edges + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Block writer: its rst_n is low whenever its por_rst_n is low
  // --------------------------------------------------------------------------

  logic check_unit_reset_covers_por;
  assign check_unit_reset_covers_por = (edges < UNIT_FROM) || dut.por_rst_n || !dut.unit_rst_n;

  // --------------------------------------------------------------------------
  // Lane resets: every fall of coder_rst_n and front_rst_n lasts two edges
  // --------------------------------------------------------------------------

  // Resets one and two edges back, taken as high before the start
  logic [3:0] coder_rst_n;
  logic [3:0] front_rst_n;
  logic [3:0] coder_past  = '1;
  logic [3:0] coder_past2 = '1;
  logic [3:0] front_past  = '1;
  logic [3:0] front_past2 = '1;

  assign coder_rst_n = {dut.u_lane3.coder_rst_n, dut.u_lane2.coder_rst_n,
                        dut.u_lane1.coder_rst_n, dut.u_lane0.coder_rst_n};
  assign front_rst_n = {dut.u_lane3.front_rst_n, dut.u_lane2.front_rst_n,
                        dut.u_lane1.front_rst_n, dut.u_lane0.front_rst_n};

  always_ff @(posedge dut.clk) begin
    coder_past  <= coder_rst_n;
    coder_past2 <= coder_past;
    front_past  <= front_rst_n;
    front_past2 <= front_past;
  end

  logic check_lane_reset_length;
  assign check_lane_reset_length = (edges < LANE_FROM)
                                || (((coder_past2 & ~coder_past & coder_rst_n) == '0)
                                    && ((front_past2 & ~front_past & front_rst_n) == '0));

endmodule
