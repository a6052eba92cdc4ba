// ============================================================================
// lane_front.sv : lane front property the pass reader proof assumes
// ============================================================================

module lane_front;

  // The coder, the sample SRAM's array and the clock gates are cut out, so
  // can_start, the read data and every register on a gated clock are free in
  // every cycle, as is every lane pin.
  rfc_lane dut ();

  logic reset_seen = 1'b0;
  logic ready_past;
  logic ready_past2;

  always_ff @(posedge dut.clk) begin
    ready_past  <= dut.in_ready;
    ready_past2 <= ready_past;
    if (!dut.front_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A block's first beat follows in_ready by two edges (first_beat_after_ready)
  logic assume_first_beat_after_ready;
  assign assume_first_beat_after_ready = !reset_seen || !dut.ports_rst_n
                                      || !(dut.in_valid && dut.in_first) || ready_past2;

  // A first beat comes only at a block boundary (block_starts_aligned)
  logic assume_block_starts_aligned;
  assign assume_block_starts_aligned = !reset_seen || !dut.front_rst_n
                                    || !(dut.u_buffer.beat_valid && dut.u_buffer.beat_first)
                                    || (dut.u_buffer.beat_count == 6'd0);

  // A pass starts with its first unit ready in the word buffer
  logic check_first_unit_at_go;
  assign check_first_unit_at_go = !reset_seen || !dut.front_rst_n || !dut.pass_go
                               || dut.u_reader.unit_ready;

endmodule
