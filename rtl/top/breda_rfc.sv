// ============================================================================
// breda_rfc.sv : reference-frame compressor top level
// ============================================================================

module breda_rfc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,

  // Sample stream
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [127:0] smp_data,
  input  logic [63:0]  smp_tag,

  // AXI4 write master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  // scan_in[19:16] feed the top's own chains, which exist only after scan
  // insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int SAMPLES_PER_CYCLE = rfc_params_pkg::SAMPLES_PER_CYCLE;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic por_rst_n;
  logic reset_stage_n;
  logic unit_rst_n;
  logic accept_en;
  logic reset_start;
  logic drain_req;
  logic drain_done;

  reset_control u_reset_control (
    .clk           (clk),
    .por_n         (por_n),
    .rst_n         (rst_n),
    .drain_req     (drain_req),
    .drain_done    (drain_done),
    .por_rst_n     (por_rst_n),
    .reset_stage_n (reset_stage_n),
    .unit_rst_n    (unit_rst_n),
    .accept_en     (accept_en),
    .reset_start   (reset_start)
  );

  // ==========================================================================
  // Input distributor
  // ==========================================================================

  logic [3:0]  beat_valid;
  logic        beat_first;
  logic [79:0] beat_data;
  logic [23:0] beat_mv;
  logic [3:0]  lane_ready;
  logic        desc_valid;
  logic        desc_ready;
  logic [17:0] desc_index;
  logic        region_valid;
  logic [10:0] region_word;
  logic [4:0]  region_bit;
  logic [1:0]  region_lane;
  logic        region_ready;
  logic [9:0]  row_blocks;
  logic [9:0]  row_blocks_next;
  logic        writer_idle;
  logic        updates_idle;
  logic        swap_start;
  logic        swap_done;
  logic        clearing;
  logic        config_hold;
  logic        config_load;
  logic        event_block_in;
  logic        event_framing;
  logic        input_busy;

  input_distributor u_input_distributor (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .accept_en       (accept_en),
    .clearing        (clearing),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_first       (smp_first),
    .smp_data        (smp_data),
    .smp_tag         (smp_tag),
    .lane_in_valid   (beat_valid),
    .lane_in_first   (beat_first),
    .lane_in_data    (beat_data),
    .lane_in_mv      (beat_mv),
    .lane_in_ready   (lane_ready),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_index      (desc_index),
    .region_valid    (region_valid),
    .region_word     (region_word),
    .region_bit      (region_bit),
    .region_lane     (region_lane),
    .region_ready    (region_ready),
    .row_blocks      (row_blocks),
    .row_blocks_next (row_blocks_next),
    .writer_idle     (writer_idle),
    .updates_idle    (updates_idle),
    .swap_start      (swap_start),
    .swap_done       (swap_done),
    .config_hold     (config_hold),
    .config_load     (config_load),
    .event_block_in  (event_block_in),
    .event_framing   (event_framing),
    .busy            (input_busy)
  );

  // ==========================================================================
  // Drift control
  // ==========================================================================

  logic [3:0] lim_valid;
  logic       lim_zero;
  logic       done_valid;
  logic       done_lossy;
  logic       inject_arm;
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic       inject_done;
  logic       event_ecc_fixed;
  logic       event_ecc_fatal;

  drift_control u_drift_control (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .region_valid    (region_valid),
    .region_word     (region_word),
    .region_bit      (region_bit),
    .region_lane     (region_lane),
    .region_ready    (region_ready),
    .lim_valid       (lim_valid),
    .lim_zero        (lim_zero),
    .done_valid      (done_valid),
    .done_lossy      (done_lossy),
    .swap_start      (swap_start),
    .swap_done       (swap_done),
    .updates_idle    (updates_idle),
    .clearing        (clearing),
    .inject_arm      (inject_arm),
    .inject_first    (inject_first),
    .inject_second   (inject_second),
    .inject_done     (inject_done),
    .event_ecc_fixed (event_ecc_fixed),
    .event_ecc_fatal (event_ecc_fatal)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        cfg_update;
  logic [39:4] slot_base;
  logic [39:4] header_base;
  logic [95:0] thresh;
  logic [3:0]  cfg_id;
  logic [3:0]  cfg_outstanding;
  logic [3:0]  cfg_cache;
  logic [2:0]  cfg_prot;
  logic        event_axi_error;
  logic        event_lost;
  logic        event_lossless;
  logic        event_lossy;

  register_port #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_register_port (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .por_rst_n       (por_rst_n),
    .scan_en         (scan_en),
    .accept_en       (accept_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .config_hold     (config_hold),
    .config_load     (config_load),
    .cfg_update      (cfg_update),
    .slot_base       (slot_base),
    .header_base     (header_base),
    .row_blocks      (row_blocks),
    .row_blocks_next (row_blocks_next),
    .thresh          (thresh),
    .cfg_id          (cfg_id),
    .cfg_outstanding (cfg_outstanding),
    .cfg_cache       (cfg_cache),
    .cfg_prot        (cfg_prot),
    .inject_arm      (inject_arm),
    .inject_first    (inject_first),
    .inject_second   (inject_second),
    .inject_done     (inject_done),
    .event_block_in  (event_block_in),
    .event_lossless  (event_lossless),
    .event_lossy     (event_lossy),
    .event_framing   (event_framing),
    .event_axi_error (event_axi_error),
    .event_lost      (event_lost),
    .event_ecc_fixed (event_ecc_fixed),
    .event_ecc_fatal (event_ecc_fatal),
    .reset_start     (reset_start),
    .input_busy      (input_busy),
    .writer_idle     (writer_idle),
    .clearing        (clearing)
  );

  // ==========================================================================
  // Block writer
  // ==========================================================================

  logic [3:0]        word_valid;
  logic [3:0]        word_ready;
  logic [3:0][63:0]  word_data;
  logic [3:0]        word_last;
  logic [3:0]        header_valid;
  logic [3:0]        header_ready;
  logic [3:0][31:0]  header_data;

  block_writer u_block_writer (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .por_rst_n       (por_rst_n),
    .drain_req       (drain_req),
    .drain_done      (drain_done),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_index      (desc_index),
    .lane_hdr_valid  (header_valid),
    .lane_hdr_ready  (header_ready),
    .lane_hdr_data   (header_data),
    .lane_out_valid  (word_valid),
    .lane_out_ready  (word_ready),
    .lane_out_data   (word_data),
    .lane_out_last   (word_last),
    .slot_base       (slot_base),
    .header_base     (header_base),
    .cfg_id          (cfg_id),
    .cfg_outstanding (cfg_outstanding),
    .cfg_cache       (cfg_cache),
    .cfg_prot        (cfg_prot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .done_valid      (done_valid),
    .done_lossy      (done_lossy),
    .event_axi_error (event_axi_error),
    .event_lost      (event_lost),
    .event_lossless  (event_lossless),
    .event_lossy     (event_lossy),
    .idle            (writer_idle)
  );

  // ==========================================================================
  // Lane port registers
  // ==========================================================================

  logic [3:0]       lane_rst_n;
  logic [3:0]       lane_in_valid;
  logic [3:0]       lane_in_first;
  logic [3:0][79:0] lane_in_data;
  logic [3:0][23:0] lane_in_mv;
  logic [3:0]       lane_in_ready;
  logic [3:0]       lane_lim_valid;
  logic [3:0]       lane_lim_zero;
  logic [3:0][95:0] lane_cfg_thresh;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_ready;
  logic [3:0][63:0] lane_out_data;
  logic [3:0]       lane_out_last;
  logic [3:0]       lane_hdr_valid;
  logic [3:0]       lane_hdr_ready;
  logic [3:0][31:0] lane_hdr_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_port
    strip_registers u_lane_port (
      .clk             (clk),
      .rst_n           (unit_rst_n),
      .scan_en         (scan_en),
      .reset_stage_n   (reset_stage_n),
      .lane_rst_n      (lane_rst_n[lane]),
      .in_valid        (beat_valid[lane]),
      .in_first        (beat_first),
      .in_data         (beat_data),
      .in_mv           (beat_mv),
      .in_ready        (lane_ready[lane]),
      .lim_valid       (lim_valid[lane]),
      .lim_zero        (lim_zero),
      .cfg_thresh      (thresh),
      .cfg_update      (cfg_update),
      .out_valid       (word_valid[lane]),
      .out_ready       (word_ready[lane]),
      .out_data        (word_data[lane]),
      .out_last        (word_last[lane]),
      .hdr_valid       (header_valid[lane]),
      .hdr_ready       (header_ready[lane]),
      .hdr_data        (header_data[lane]),
      .lane_in_valid   (lane_in_valid[lane]),
      .lane_in_first   (lane_in_first[lane]),
      .lane_in_data    (lane_in_data[lane]),
      .lane_in_mv      (lane_in_mv[lane]),
      .lane_in_ready   (lane_in_ready[lane]),
      .lane_lim_valid  (lane_lim_valid[lane]),
      .lane_lim_zero   (lane_lim_zero[lane]),
      .lane_cfg_thresh (lane_cfg_thresh[lane]),
      .lane_out_valid  (lane_out_valid[lane]),
      .lane_out_ready  (lane_out_ready[lane]),
      .lane_out_data   (lane_out_data[lane]),
      .lane_out_last   (lane_out_last[lane]),
      .lane_hdr_valid  (lane_hdr_valid[lane]),
      .lane_hdr_ready  (lane_hdr_ready[lane]),
      .lane_hdr_data   (lane_hdr_data[lane])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  rfc_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .in_valid   (lane_in_valid[0]),
    .in_first   (lane_in_first[0]),
    .in_data    (lane_in_data[0]),
    .in_mv      (lane_in_mv[0]),
    .in_ready   (lane_in_ready[0]),
    .lim_valid  (lane_lim_valid[0]),
    .lim_zero   (lane_lim_zero[0]),
    .cfg_thresh (lane_cfg_thresh[0]),
    .out_valid  (lane_out_valid[0]),
    .out_ready  (lane_out_ready[0]),
    .out_data   (lane_out_data[0]),
    .out_last   (lane_out_last[0]),
    .hdr_valid  (lane_hdr_valid[0]),
    .hdr_ready  (lane_hdr_ready[0]),
    .hdr_data   (lane_hdr_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rfc_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .in_valid   (lane_in_valid[1]),
    .in_first   (lane_in_first[1]),
    .in_data    (lane_in_data[1]),
    .in_mv      (lane_in_mv[1]),
    .in_ready   (lane_in_ready[1]),
    .lim_valid  (lane_lim_valid[1]),
    .lim_zero   (lane_lim_zero[1]),
    .cfg_thresh (lane_cfg_thresh[1]),
    .out_valid  (lane_out_valid[1]),
    .out_ready  (lane_out_ready[1]),
    .out_data   (lane_out_data[1]),
    .out_last   (lane_out_last[1]),
    .hdr_valid  (lane_hdr_valid[1]),
    .hdr_ready  (lane_hdr_ready[1]),
    .hdr_data   (lane_hdr_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rfc_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .in_valid   (lane_in_valid[2]),
    .in_first   (lane_in_first[2]),
    .in_data    (lane_in_data[2]),
    .in_mv      (lane_in_mv[2]),
    .in_ready   (lane_in_ready[2]),
    .lim_valid  (lane_lim_valid[2]),
    .lim_zero   (lane_lim_zero[2]),
    .cfg_thresh (lane_cfg_thresh[2]),
    .out_valid  (lane_out_valid[2]),
    .out_ready  (lane_out_ready[2]),
    .out_data   (lane_out_data[2]),
    .out_last   (lane_out_last[2]),
    .hdr_valid  (lane_hdr_valid[2]),
    .hdr_ready  (lane_hdr_ready[2]),
    .hdr_data   (lane_hdr_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rfc_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .in_valid   (lane_in_valid[3]),
    .in_first   (lane_in_first[3]),
    .in_data    (lane_in_data[3]),
    .in_mv      (lane_in_mv[3]),
    .in_ready   (lane_in_ready[3]),
    .lim_valid  (lane_lim_valid[3]),
    .lim_zero   (lane_lim_zero[3]),
    .cfg_thresh (lane_cfg_thresh[3]),
    .out_valid  (lane_out_valid[3]),
    .out_ready  (lane_out_ready[3]),
    .out_data   (lane_out_data[3]),
    .out_last   (lane_out_last[3]),
    .hdr_valid  (lane_hdr_valid[3]),
    .hdr_ready  (lane_hdr_ready[3]),
    .hdr_data   (lane_hdr_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own four chains are stitched in the layout.
  assign scan_out[19:16] = 4'b0000;

endmodule
