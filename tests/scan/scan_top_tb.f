// ============================================================================
// scan_top_tb.f : top scan flush file list
// ============================================================================
tests/scan/scan_flush.sv
tests/scan/scan_top_tb.sv
macros/fakeregfile_128x64.sv
macros/fakeram_256x64.sv
macros/fakeram7_2048x39.sv
macros/fakeram7_64x256.sv
macros/fakeram7_256x32.sv
