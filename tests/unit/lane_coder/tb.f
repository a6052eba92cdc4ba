// ============================================================================
// tb.f : lane coder unit testbench sources
// ============================================================================
rtl/common/rfc_params_pkg.sv
-f rtl/lane_coder.f
rtl/common/clock_gate.sv
macros/fakeram_256x64.sv
tests/unit/lane_coder/tb_lane_coder.sv
