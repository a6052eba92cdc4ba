// ============================================================================
// scan_top_tb.sv : scan flush of the routed top with its lanes
// ============================================================================

`timescale 1ns / 1ps

module scan_top_tb;

  logic         clk;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         smp_ready;
  logic         axi_awvalid;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Shift mode with both resets released and every other input held low
  breda_rfc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .por_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .smp_first   (1'b0),
    .smp_data    (128'd0),
    .smp_tag     (64'd0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  scan_flush #(
    .CHAINS (20),
    .LEVEL  ("top")
  ) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
