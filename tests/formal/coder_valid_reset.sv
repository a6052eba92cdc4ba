// ============================================================================
// coder_valid_reset.sv : coding path valids low after a coder reset edge
// ============================================================================

module coder_valid_reset;

  // Packers, FIFO, candidate SRAM and header are cut out, so their outputs
  // are free in every cycle.
  lane_coder #(
    .SAMPLES_PER_CYCLE (rfc_params_pkg::SAMPLES_PER_CYCLE)
  ) dut ();

  logic rst_n_past = 1'b1;

  always_ff @(posedge dut.clk) begin
    rst_n_past <= dut.rst_n;
  end

  logic check_valid_after_reset;
  assign check_valid_after_reset = rst_n_past || (!dut.lossy_valid && !dut.lossless_valid);

endmodule
