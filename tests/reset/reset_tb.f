// ============================================================================
// reset_tb.f : four-state reset test file list
// ============================================================================
-f rtl/breda_rfc.f
macros/fakeregfile_128x64.sv
macros/fakeram_256x64.sv
macros/fakeram7_2048x39.sv
macros/fakeram7_64x256.sv
macros/fakeram7_256x32.sv
tests/reset/reset_tb.sv
