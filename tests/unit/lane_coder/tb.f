// ============================================================================
// tb.f : lane coder unit testbench sources
// ============================================================================
-f rtl/lane_coder.f
rtl/common/clock_gate.sv
macros/fakeram_256x64.sv
tests/unit/lane_coder/tb_lane_coder.sv
