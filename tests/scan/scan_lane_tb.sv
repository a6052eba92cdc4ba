// ============================================================================
// scan_lane_tb.sv : scan flush of the routed lane
// ============================================================================

`timescale 1ns / 1ps

module scan_lane_tb;

  logic        clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        hdr_valid;
  logic [31:0] hdr_data;

  // Shift mode with reset released and every other input held low
  rfc_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_first   (1'b0),
    .in_data    (80'd0),
    .in_mv      (24'd0),
    .lim_valid  (1'b0),
    .lim_zero   (1'b0),
    .cfg_thresh (96'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .out_last   (out_last),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (1'b0),
    .hdr_data   (hdr_data)
  );

  scan_flush #(
    .CHAINS (4),
    .LEVEL  ("lane")
  ) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
