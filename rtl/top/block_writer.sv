// ============================================================================
// block_writer.sv : lane output to AXI slot and header writes
// ============================================================================

module block_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_rst_n,
  input  logic             drain_req,
  output logic             drain_done,
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [17:0]      desc_index,
  input  logic [3:0]       lane_hdr_valid,
  output logic [3:0]       lane_hdr_ready,
  input  logic [3:0][31:0] lane_hdr_data,
  input  logic [3:0]       lane_out_valid,
  output logic [3:0]       lane_out_ready,
  input  logic [3:0][63:0] lane_out_data,
  input  logic [3:0]       lane_out_last,
  input  logic [39:4]      slot_base,
  input  logic [39:4]      header_base,
  input  logic [3:0]       cfg_id,
  input  logic [3:0]       cfg_outstanding,
  input  logic [3:0]       cfg_cache,
  input  logic [2:0]       cfg_prot,
  output logic             axi_awvalid,
  input  logic             axi_awready,
  output logic [3:0]       axi_awid,
  output logic [39:0]      axi_awaddr,
  output logic [7:0]       axi_awlen,
  output logic [2:0]       axi_awsize,
  output logic [1:0]       axi_awburst,
  output logic             axi_awlock,
  output logic [3:0]       axi_awcache,
  output logic [2:0]       axi_awprot,
  output logic [3:0]       axi_awqos,
  output logic             axi_wvalid,
  input  logic             axi_wready,
  output logic [127:0]     axi_wdata,
  output logic [15:0]      axi_wstrb,
  output logic             axi_wlast,
  input  logic             axi_bvalid,
  output logic             axi_bready,
  // The response ID is not checked, because every burst carries one ID
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       axi_bresp,
  output logic             done_valid,
  output logic             done_lossy,
  output logic             event_axi_error,
  output logic             event_lost,
  output logic             event_lossless,
  output logic             event_lossy,
  output logic             idle
);

  // Room for every block that can be accepted and not yet taken: three a lane
  // (one arriving, one coding, one waiting for read-out) and the distributor's.
  localparam int DESC_DEPTH = 16;

  logic core_rst_n;
  logic running;

  assign core_rst_n = rst_n && por_rst_n;
  assign running    = core_rst_n && !drain_req;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic [17:0] desc_queue [DESC_DEPTH];
  logic [3:0]  desc_write_pointer;
  logic [3:0]  desc_read_pointer;
  logic [4:0]  desc_count;
  logic        desc_fire;
  logic        desc_pop;

  assign desc_ready = running && (desc_count != 5'(DESC_DEPTH));
  assign desc_fire  = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (desc_fire) begin
      desc_queue[desc_write_pointer] <= desc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      desc_write_pointer <= 4'd0;
      desc_read_pointer  <= 4'd0;
      desc_count         <= 5'd0;
    end else begin
      desc_count <= desc_count + 5'(desc_fire) - 5'(desc_pop);
      if (desc_fire) begin
        desc_write_pointer <= desc_write_pointer + 4'd1;
      end
      if (desc_pop) begin
        desc_read_pointer <= desc_read_pointer + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Slot address of the next block
  // ==========================================================================

  // slot = SLOT_BASE + index * 240 bytes, in 16-byte units index * 15, then
  // the beats left before the next 4 KB boundary. One block is prepared at a
  // time, well ahead of its header.
  logic        next_valid;
  logic        next_taken;
  logic [1:0]  prepare_stage;
  logic [17:0] prepare_index;
  logic [21:0] prepare_offset;
  logic [39:4] prepare_slot;
  logic [17:0] next_index;
  logic [39:4] next_slot;
  logic [3:0]  next_room;
  logic        next_room_short;
  logic [8:0]  room;

  assign desc_pop = (desc_count != 5'd0) && (prepare_stage == 2'd0) && !next_valid;
  assign room     = 9'd256 - {1'b0, prepare_slot[11:4]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prepare_stage <= 2'd0;
      next_valid    <= 1'b0;
    end else begin
      prepare_stage <= {prepare_stage[0], desc_pop};
      if (prepare_stage[1]) begin
        next_valid <= 1'b1;
      end else if (next_taken) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      prepare_index  <= desc_queue[desc_read_pointer];
      prepare_offset <= {desc_queue[desc_read_pointer], 4'd0} - 22'(desc_queue[desc_read_pointer]);
    end
    if (prepare_stage[0]) begin
      prepare_slot <= slot_base + 36'(prepare_offset);
    end
    if (prepare_stage[1]) begin
      next_index      <= prepare_index;
      next_slot       <= prepare_slot;
      next_room       <= room[3:0];
      next_room_short <= room < 9'd16;
    end
  end

  // ==========================================================================
  // Header take
  // ==========================================================================

  // Block n comes from lane n mod 4. Its header is taken only when the
  // payload of the block before has been taken, so one lane at a time feeds
  // the stager.
  logic        stager_busy;
  logic        block_queue_ready;
  logic        header_push_ready;
  logic        take_ready;
  logic [1:0]  header_lane;
  logic [31:0] header;
  logic [10:0] length;
  logic [3:0]  total_beats;
  logic        split;
  logic [3:0]  first_beats;
  logic [3:0]  second_beats;

  assign take_ready = running && next_valid && !stager_busy && block_queue_ready
                   && header_push_ready;
  assign next_taken = take_ready && lane_hdr_valid[header_lane];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_hdr_ready[l] = take_ready && (header_lane == 2'(l));
    end
  end

  assign header       = lane_hdr_data[header_lane];
  assign length       = header[10:0];
  assign total_beats  = length[10:7] + 4'(length[6:0] != 7'd0);
  assign split        = next_room_short && (next_room < total_beats);
  assign first_beats  = split ? next_room : total_beats;
  assign second_beats = split ? total_beats - next_room : 4'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      header_lane <= 2'd0;
      done_valid  <= 1'b0;
      done_lossy  <= 1'b0;
    end else begin
      done_valid <= next_taken;
      done_lossy <= next_taken && header[11];
      if (next_taken) begin
        header_lane <= header_lane + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Open blocks, lost blocks and idle
  // ==========================================================================

  // A block is open from its descriptor to the response of its header. The
  // count is cleared by por_rst_n alone, so that the loss is still seen when
  // rst_n falls in the same cycle as drain_req rises.
  logic [7:0] blocks_open;
  logic       drain_seen;
  logic       header_answered;

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      blocks_open <= 8'd0;
      drain_seen  <= 1'b0;
      event_lost  <= 1'b0;
    end else begin
      drain_seen <= drain_req;
      event_lost <= drain_req && !drain_seen && (blocks_open != 8'd0);
      if (drain_req || !rst_n) begin
        blocks_open <= 8'd0;
      end else begin
        blocks_open <= blocks_open + 8'(desc_fire) - 8'(header_answered);
      end
    end
  end

  assign idle = blocks_open == 8'd0;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         head_valid;
  logic [31:0]  head_header;
  logic [39:4]  head_addr;
  logic [1:0]   head_lane;
  logic         head_pop;

  burst_stager u_burst_stager (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (running),
    .block_start    (next_taken),
    .block_lane     (header_lane),
    .block_length   (length),
    .block_busy     (stager_busy),
    .lane_out_valid (lane_out_valid),
    .lane_out_ready (lane_out_ready),
    .lane_out_data  (lane_out_data),
    .lane_out_last  (lane_out_last),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data)
  );

  header_stager u_header_stager (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .push        (next_taken),
    .push_ready  (header_push_ready),
    .push_header (header),
    .push_index  (next_index),
    .header_base (header_base),
    .head_valid  (head_valid),
    .head_header (head_header),
    .head_addr   (head_addr),
    .head_lane   (head_lane),
    .head_pop    (head_pop)
  );

  axi_write_master u_axi_write_master (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .por_rst_n          (por_rst_n),
    .drain_req          (drain_req),
    .drain_done         (drain_done),
    .block_push         (next_taken),
    .block_push_ready   (block_queue_ready),
    .block_slot         (next_slot),
    .block_first_beats  (first_beats),
    .block_second_beats (second_beats),
    .head_valid         (head_valid),
    .head_header        (head_header),
    .head_addr          (head_addr),
    .head_lane          (head_lane),
    .head_pop           (head_pop),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .cfg_id             (cfg_id),
    .cfg_outstanding    (cfg_outstanding),
    .cfg_cache          (cfg_cache),
    .cfg_prot           (cfg_prot),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .event_axi_error    (event_axi_error),
    .event_lossless     (event_lossless),
    .event_lossy        (event_lossy),
    .header_answered    (header_answered)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once core_rst_n has been low on four edges in a row. A
  // gate-level run starts from random register values, the reset's own included,
  // and the other units must have been in reset with this one.
  logic [31:0] core_rst_n_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_rst_n_seen <= {core_rst_n_seen[23:0], 8'hA5};
    end else if (core_rst_n_seen != 32'hA5A5A5A5) begin
      core_rst_n_seen <= '0;
    end
  end

  header_format : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || core_rst_n_seen != 32'hA5A5A5A5)
    next_taken |-> header[31] && (header[30:17] == 14'd0)
                   && (length != 11'd0) && (length <= 11'd1920));

endmodule
