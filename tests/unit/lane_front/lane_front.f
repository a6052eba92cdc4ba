// ============================================================================
// lane_front.f : lane front testbench with the coder stand-in
// ============================================================================
rtl/common/rfc_params_pkg.sv
rtl/common/clock_gate.sv
tests/unit/lane_front/lane_front_tb_pkg.sv
tests/unit/lane_front/lane_coder.sv
rtl/lane/lane_control.sv
rtl/lane/lane_port_registers.sv
rtl/lane/sample_buffer.sv
rtl/lane/sample_ram.sv
rtl/lane/pass_reader.sv
rtl/lane/edge_estimator.sv
rtl/lane/rfc_lane.sv
macros/fakeregfile_128x64.sv
tests/unit/lane_front/lane_front_tb.sv
