// ============================================================================
// scan_lane_tb.f : lane scan flush file list
// ============================================================================
tests/scan/scan_flush.sv
tests/scan/scan_lane_tb.sv
macros/fakeregfile_128x64.sv
macros/fakeram_256x64.sv
