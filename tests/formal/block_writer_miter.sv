// ============================================================================
// block_writer_miter.sv : block writer against its mutant, por_rst_n held high
// ============================================================================

module block_writer_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_rst_n,
  input  logic             drain_req,
  input  logic             desc_valid,
  input  logic [17:0]      desc_index,
  input  logic [3:0]       lane_hdr_valid,
  input  logic [3:0][31:0] lane_hdr_data,
  input  logic [3:0]       lane_out_valid,
  input  logic [3:0][63:0] lane_out_data,
  input  logic [3:0]       lane_out_last,
  input  logic [39:4]      slot_base,
  input  logic [39:4]      header_base,
  input  logic [3:0]       cfg_id,
  input  logic [3:0]       cfg_outstanding,
  input  logic [3:0]       cfg_cache,
  input  logic [2:0]       cfg_prot,
  input  logic             axi_awready,
  input  logic             axi_wready,
  input  logic             axi_bvalid,
  input  logic [3:0]       axi_bid,
  input  logic [1:0]       axi_bresp
);

  // Outputs of both designs, gold first
  typedef struct packed {
    logic             drain_done;
    logic             desc_ready;
    logic [3:0]       lane_hdr_ready;
    logic [3:0]       lane_out_ready;
    logic             axi_awvalid;
    logic [3:0]       axi_awid;
    logic [39:0]      axi_awaddr;
    logic [7:0]       axi_awlen;
    logic [2:0]       axi_awsize;
    logic [1:0]       axi_awburst;
    logic             axi_awlock;
    logic [3:0]       axi_awcache;
    logic [2:0]       axi_awprot;
    logic [3:0]       axi_awqos;
    logic             axi_wvalid;
    logic [127:0]     axi_wdata;
    logic [15:0]      axi_wstrb;
    logic             axi_wlast;
    logic             axi_bready;
    logic             done_valid;
    logic             done_lossy;
    logic             event_axi_error;
    logic             event_lost;
    logic             event_lossless;
    logic             event_lossy;
    logic             idle;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  block_writer gold (
    .clk, .rst_n, .por_rst_n, .drain_req, .desc_valid, .desc_index, .lane_hdr_valid,
    .lane_hdr_data, .lane_out_valid, .lane_out_data, .lane_out_last, .slot_base, .header_base,
    .cfg_id, .cfg_outstanding, .cfg_cache, .cfg_prot, .axi_awready, .axi_wready, .axi_bvalid,
    .axi_bid, .axi_bresp,
    .drain_done      (gold_out.drain_done),
    .desc_ready      (gold_out.desc_ready),
    .lane_hdr_ready  (gold_out.lane_hdr_ready),
    .lane_out_ready  (gold_out.lane_out_ready),
    .axi_awvalid     (gold_out.axi_awvalid),
    .axi_awid        (gold_out.axi_awid),
    .axi_awaddr      (gold_out.axi_awaddr),
    .axi_awlen       (gold_out.axi_awlen),
    .axi_awsize      (gold_out.axi_awsize),
    .axi_awburst     (gold_out.axi_awburst),
    .axi_awlock      (gold_out.axi_awlock),
    .axi_awcache     (gold_out.axi_awcache),
    .axi_awprot      (gold_out.axi_awprot),
    .axi_awqos       (gold_out.axi_awqos),
    .axi_wvalid      (gold_out.axi_wvalid),
    .axi_wdata       (gold_out.axi_wdata),
    .axi_wstrb       (gold_out.axi_wstrb),
    .axi_wlast       (gold_out.axi_wlast),
    .axi_bready      (gold_out.axi_bready),
    .done_valid      (gold_out.done_valid),
    .done_lossy      (gold_out.done_lossy),
    .event_axi_error (gold_out.event_axi_error),
    .event_lost      (gold_out.event_lost),
    .event_lossless  (gold_out.event_lossless),
    .event_lossy     (gold_out.event_lossy),
    .idle            (gold_out.idle)
  );

  block_writer_mutant gate (
    .clk, .rst_n, .por_rst_n, .drain_req, .desc_valid, .desc_index, .lane_hdr_valid,
    .lane_hdr_data, .lane_out_valid, .lane_out_data, .lane_out_last, .slot_base, .header_base,
    .cfg_id, .cfg_outstanding, .cfg_cache, .cfg_prot, .axi_awready, .axi_wready, .axi_bvalid,
    .axi_bid, .axi_bresp,
    .drain_done      (gate_out.drain_done),
    .desc_ready      (gate_out.desc_ready),
    .lane_hdr_ready  (gate_out.lane_hdr_ready),
    .lane_out_ready  (gate_out.lane_out_ready),
    .axi_awvalid     (gate_out.axi_awvalid),
    .axi_awid        (gate_out.axi_awid),
    .axi_awaddr      (gate_out.axi_awaddr),
    .axi_awlen       (gate_out.axi_awlen),
    .axi_awsize      (gate_out.axi_awsize),
    .axi_awburst     (gate_out.axi_awburst),
    .axi_awlock      (gate_out.axi_awlock),
    .axi_awcache     (gate_out.axi_awcache),
    .axi_awprot      (gate_out.axi_awprot),
    .axi_awqos       (gate_out.axi_awqos),
    .axi_wvalid      (gate_out.axi_wvalid),
    .axi_wdata       (gate_out.axi_wdata),
    .axi_wstrb       (gate_out.axi_wstrb),
    .axi_wlast       (gate_out.axi_wlast),
    .axi_bready      (gate_out.axi_bready),
    .done_valid      (gate_out.done_valid),
    .done_lossy      (gate_out.done_lossy),
    .event_axi_error (gate_out.event_axi_error),
    .event_lost      (gate_out.event_lost),
    .event_lossless  (gate_out.event_lossless),
    .event_lossy     (gate_out.event_lossy),
    .idle            (gate_out.idle)
  );

  // The writer's rst_n is the units' reset, low whenever por_rst_n is low
  logic assume_unit_reset_covers_por;
  assign assume_unit_reset_covers_por = por_rst_n || !rst_n;

  logic check_outputs;
  assign check_outputs = gold_out == gate_out;

endmodule
