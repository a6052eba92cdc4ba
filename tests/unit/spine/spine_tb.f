// ============================================================================
// spine_tb.f : spine testbench file list
// ============================================================================
rtl/common/rfc_params_pkg.sv
tests/unit/spine/spine_tb_pkg.sv
rtl/common/sync_reset.sv
rtl/common/sync_2ff.sv
rtl/common/clock_gate.sv
macros/fakeram7_2048x39.sv
tests/unit/spine/rfc_lane.sv
rtl/top/secded_encode.sv
rtl/top/secded_decode.sv
rtl/top/map_ram.sv
rtl/top/reset_control.sv
rtl/top/input_distributor.sv
rtl/top/drift_control.sv
rtl/top/revision_ties.sv
rtl/top/register_port.sv
rtl/top/strip_registers.sv
tests/unit/spine/block_writer.sv
rtl/top/breda_rfc.sv
tests/unit/spine/spine_tb.sv
