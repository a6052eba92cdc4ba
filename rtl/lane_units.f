// ============================================================================
// lane_units.f : lane sources after the sizing package
// ============================================================================
rtl/common/clock_gate.sv
-f rtl/lane_coder.f
rtl/lane/lane_control.sv
rtl/lane/lane_port_registers.sv
rtl/lane/sample_buffer.sv
rtl/lane/sample_ram.sv
rtl/lane/pass_reader.sv
rtl/lane/edge_estimator.sv
rtl/lane/rfc_lane.sv
