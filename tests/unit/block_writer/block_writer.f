// ============================================================================
// block_writer.f : block writer testbench file list
// ============================================================================
macros/fakeram7_64x256.sv
macros/fakeram7_256x32.sv
rtl/top/burst_ram.sv
rtl/top/header_ram.sv
rtl/top/burst_stager.sv
rtl/top/header_stager.sv
rtl/top/axi_write_master.sv
rtl/top/block_writer.sv
tests/unit/block_writer/block_writer_tb.sv
