// ============================================================================
// lane_coder.f : lane coder sources in compile order
// ============================================================================
rtl/lane/coder_pkg.sv
rtl/lane/lossless_path.sv
rtl/lane/lossy_path.sv
rtl/lane/bit_packer.sv
rtl/lane/packer_fifo.sv
rtl/lane/candidate_ram.sv
rtl/lane/select_header.sv
rtl/lane/lane_coder.sv
