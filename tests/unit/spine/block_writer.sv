// ============================================================================
// block_writer.sv : behavioural block writer stand-in for the spine testbench
// ============================================================================

module block_writer
  import spine_tb_pkg::*;
(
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
  input  logic [3:0]       axi_bid,
  input  logic [1:0]       axi_bresp,
  output logic             done_valid,
  output logic             done_lossy,
  output logic             event_axi_error,
  output logic             event_lost,
  output logic             event_lossless,
  output logic             event_lossy,
  output logic             idle
);

  // Only the write response channel is used, to raise AXI errors.
  assign axi_awvalid = 1'b0;
  assign axi_awid    = cfg_id;
  assign axi_awaddr  = {header_base, 4'd0};
  assign axi_awlen   = '0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = cfg_cache;
  assign axi_awprot  = cfg_prot;
  assign axi_awqos   = cfg_outstanding;
  assign axi_wvalid  = 1'b0;
  assign axi_wdata   = '0;
  assign axi_wstrb   = '0;
  assign axi_wlast   = 1'b0;
  assign axi_bready  = 1'b1;
  assign desc_ready  = 1'b1;

  int descriptors;
  int headers;
  int next_lane;
  int idle_timer;
  int drain_timer;
  bit header_take;
  int headers_of_lane [4];
  int word_expected   [4];

  // Payload words are taken with stalls of random start and length on each
  // lane, and each lane's words must count down to one, the last.
  int stall_left [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_out_ready <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        word_expected[lane]         = 0;
        writer_payload_blocks[lane] = 0;
        stall_left[lane]            = 0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_out_valid[lane] && lane_out_ready[lane]) begin
          if (word_expected[lane] != 0 && lane_out_data[lane][31:0] != 32'(word_expected[lane])) begin
            $error("writer: lane %0d word count %0d, expected %0d", lane, lane_out_data[lane][31:0], word_expected[lane]);
            lane_errors++;
          end
          if (lane_out_last[lane] != (lane_out_data[lane][31:0] == 32'd1)) begin
            $error("writer: lane %0d out_last on word count %0d", lane, lane_out_data[lane][31:0]);
            lane_errors++;
          end
          if (lane_out_data[lane][63:32] != 32'(lane)) begin
            $error("writer: lane %0d word from lane %0d", lane, lane_out_data[lane][63:32]);
            lane_errors++;
          end
          if (lane_out_last[lane]) begin
            word_expected[lane] = 0;
            writer_payload_blocks[lane]++;
          end else begin
            word_expected[lane] = int'(lane_out_data[lane][31:0]) - 1;
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (writer_payload_stall && stall_left[lane] == 0
            && $urandom_range(0, 99) < writer_stall_percent) begin
          stall_left[lane] = $urandom_range(1, writer_stall_longest);
        end
        lane_out_ready[lane] <= (stall_left[lane] == 0);
        if (stall_left[lane] > 0) begin
          stall_left[lane]--;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptors     = 0;
      headers         = 0;
      headers_of_lane = '{0, 0, 0, 0};
      next_lane       = 0;
      idle_timer      = 0;
      lane_hdr_ready  <= '0;
      done_valid      <= 1'b0;
      done_lossy      <= 1'b0;
      event_lossless  <= 1'b0;
      event_lossy     <= 1'b0;
      event_axi_error <= 1'b0;
      idle            <= 1'b1;
    end else begin
      header_take      = lane_hdr_valid[next_lane] && lane_hdr_ready[next_lane];
      done_valid      <= 1'b0;
      event_lossless  <= (cycle == writer_lossless_pulse_cycle);
      event_lossy     <= 1'b0;
      event_axi_error <= axi_bvalid && axi_bresp[1];
      if (desc_valid) begin
        writer_desc_index[writer_desc_count] = desc_index;
        writer_desc_slot[writer_desc_count]  = slot_base;
        writer_desc_count++;
        descriptors++;
      end
      if (header_take) begin
        done_valid <= 1'b1;
        done_lossy <= lane_hdr_data[next_lane][11];
        if (lane_hdr_data[next_lane][11]) begin
          event_lossy <= 1'b1;
        end else begin
          event_lossless <= 1'b1;
        end
        headers++;
        headers_of_lane[next_lane]++;
        next_lane  = (next_lane + 1) % 4;
        idle_timer = writer_idle_delay;
      end
      lane_hdr_ready <= '0;
      if (headers < descriptors && !(lane_hdr_valid[next_lane] && lane_hdr_ready[next_lane])) begin
        lane_hdr_ready[next_lane] <= 1'b1;
      end
      if (idle_timer > 0) begin
        idle_timer--;
      end
      idle <= (descriptors == headers) && !desc_valid && (idle_timer == 0) && payload_done();
      if ((descriptors == headers) && !desc_valid && (idle_timer == 0) && payload_done() && !idle) begin
        writer_idle_cycle = cycle;
      end
    end
  end

  function automatic bit payload_done();
    for (int lane = 0; lane < 4; lane++) begin
      if (writer_payload_blocks[lane] != headers_of_lane[lane]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Drain state survives rst_n.
  always @(posedge clk) begin
    if (!por_rst_n) begin
      drain_timer = 0;
      drain_done <= 1'b0;
      event_lost <= 1'b0;
    end else begin
      event_lost <= 1'b0;
      if (drain_req) begin
        if (drain_timer == 0) begin
          writer_drain_start = cycle;
          event_lost <= rst_n && ((descriptors != headers) || (idle_timer != 0));
        end
        drain_timer++;
        drain_done <= (drain_timer >= writer_drain_delay);
      end else begin
        drain_timer = 0;
        drain_done <= 1'b0;
      end
    end
  end

endmodule
