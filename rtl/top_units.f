// ============================================================================
// top_units.f : top level sources after the lane
// ============================================================================
rtl/common/sync_reset.sv
rtl/common/sync_2ff.sv
rtl/top/secded_encode.sv
rtl/top/secded_decode.sv
rtl/top/map_ram.sv
rtl/top/reset_control.sv
rtl/top/input_distributor.sv
rtl/top/drift_control.sv
rtl/top/revision_ties.sv
rtl/top/register_port.sv
rtl/top/strip_registers.sv
rtl/top/burst_ram.sv
rtl/top/burst_stager.sv
rtl/top/header_ram.sv
rtl/top/header_stager.sv
rtl/top/axi_write_master.sv
rtl/top/block_writer.sv
rtl/top/breda_rfc.sv
