// ============================================================================
// axi_write_master.sv : AW, W and B channels with drain
// ============================================================================

module axi_write_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_rst_n,
  input  logic         drain_req,
  output logic         drain_done,

  // Payload bursts of one block
  input  logic         block_push,
  output logic         block_push_ready,
  input  logic [39:4]  block_slot,
  input  logic [3:0]   block_first_beats,
  input  logic [3:0]   block_second_beats,

  // Header at the head of the header FIFO
  input  logic         head_valid,
  input  logic [31:0]  head_header,
  input  logic [39:4]  head_addr,
  input  logic [1:0]   head_lane,
  output logic         head_pop,

  // Payload beats
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,

  // Active configuration
  input  logic [3:0]   cfg_id,
  input  logic [3:0]   cfg_outstanding,
  input  logic [3:0]   cfg_cache,
  input  logic [2:0]   cfg_prot,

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
  input  logic [1:0]   axi_bresp,

  output logic         event_axi_error,
  output logic         event_lossless,
  output logic         event_lossy,
  output logic         header_answered
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int         W_DEPTH     = 4;

  // rst_n clears the block and response bookkeeping. The channel state that
  // a drain needs (AW and W registers, W queue, beat count, outstanding
  // count) is cleared by por_rst_n alone and keeps working through rst_n.
  logic running;
  logic flush;

  assign running = rst_n && !drain_req;
  assign flush   = !running;

  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awqos   = 4'd0;

  // ==========================================================================
  // Block queue
  // ==========================================================================

  typedef struct packed {
    logic [39:4] slot;
    logic [3:0]  first_beats;
    logic [3:0]  second_beats;
  } block_entry_t;

  block_entry_t block_queue [2];
  block_entry_t block_head;
  logic         block_write_pointer;
  logic         block_read_pointer;
  logic [1:0]   block_count;
  logic         block_second;
  logic         block_pop;
  logic [39:4]  burst_addr;
  logic [3:0]   burst_last_beat;
  logic         burst_ends_block;

  assign block_push_ready = block_count != 2'd2;
  assign block_head       = block_queue[block_read_pointer];

  // The second burst of a split slot starts on the 4 KB boundary
  always_comb begin
    if (block_second) begin
      burst_addr       = {block_head.slot[39:12] + 28'd1, 8'd0};
      burst_last_beat  = block_head.second_beats - 4'd1;
      burst_ends_block = 1'b1;
    end else begin
      burst_addr       = block_head.slot;
      burst_last_beat  = block_head.first_beats - 4'd1;
      burst_ends_block = block_head.second_beats == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_push) begin
      block_queue[block_write_pointer] <= '{
        slot:         block_slot,
        first_beats:  block_first_beats,
        second_beats: block_second_beats
      };
    end
  end

  // ==========================================================================
  // AW channel
  // ==========================================================================

  typedef struct packed {
    logic       header;
    logic [3:0] last_beat;
  } w_entry_t;

  typedef struct packed {
    logic header;
    logic lossy;
    logic ends_block;
  } b_entry_t;

  logic [3:0] outstanding;
  logic [3:0] outstanding_limit;
  logic [2:0] w_count;
  logic [7:0] eligible;
  logic       header_in_w;
  logic       aw_room;
  logic       header_go;
  logic       payload_go;
  logic       aw_load;
  logic       b_fire;

  assign outstanding_limit = (cfg_outstanding == 4'd0) ? 4'd1 : cfg_outstanding;

  assign aw_room    = running && !axi_awvalid && (outstanding < outstanding_limit)
                   && (w_count != 3'(W_DEPTH));
  assign header_go  = aw_room && head_valid && (eligible != 8'd0) && !header_in_w;
  assign payload_go = aw_room && !header_go && (block_count != 2'd0);
  assign aw_load    = header_go || payload_go;
  assign head_pop   = header_go;
  assign block_pop  = payload_go && burst_ends_block;

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awlen   <= 8'd0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
      axi_awlen   <= header_go ? 8'd0 : {4'd0, burst_last_beat};
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awaddr  <= {header_go ? head_addr : burst_addr, 4'd0};
      axi_awid    <= cfg_id;
      axi_awcache <= cfg_cache;
      axi_awprot  <= cfg_prot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_write_pointer <= 1'b0;
      block_read_pointer  <= 1'b0;
      block_count         <= 2'd0;
      block_second        <= 1'b0;
    end else begin
      block_count <= block_count + 2'(block_push) - 2'(block_pop);
      if (block_push) begin
        block_write_pointer <= !block_write_pointer;
      end
      if (block_pop) begin
        block_read_pointer <= !block_read_pointer;
        block_second       <= 1'b0;
      end else if (payload_go) begin
        block_second <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // W channel
  // ==========================================================================

  w_entry_t     w_queue [W_DEPTH];
  w_entry_t     w_head;
  logic [1:0]   w_write_pointer;
  logic [1:0]   w_read_pointer;
  logic [3:0]   w_beat;
  logic         w_free;
  logic         w_last;
  logic         w_can;
  logic         w_load;
  logic [2:0]   w_count_kept;
  logic [31:0]  header_data;
  logic [1:0]   header_lane;
  logic [15:0]  header_strobe;

  assign w_head = w_queue[w_read_pointer];
  assign w_free = !axi_wvalid || axi_wready;
  assign w_last = w_beat == w_head.last_beat;

  // axi_wready arrives late in the cycle, so it only enables registers and
  // selects between values formed without it. Beats are taken from the
  // stager only for a payload burst in normal running.
  assign w_can      = (w_count != 3'd0) && (flush || w_head.header || beat_valid);
  assign w_load     = w_free && w_can;
  assign beat_ready = w_free && (w_count != 3'd0) && !flush && !w_head.header;

  assign w_count_kept = w_count + 3'(aw_load);

  assign header_strobe = 16'h000F << {header_lane, 2'b00};

  always_ff @(posedge clk) begin
    if (aw_load) begin
      w_queue[w_write_pointer] <= '{
        header:    header_go,
        last_beat: header_go ? 4'd0 : burst_last_beat
      };
    end
    if (header_go) begin
      header_data <= head_header;
      header_lane <= head_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      w_write_pointer <= 2'd0;
      w_read_pointer  <= 2'd0;
      w_count         <= 3'd0;
      w_beat          <= 4'd0;
      header_in_w     <= 1'b0;
    end else begin
      w_count <= (w_load && w_last) ? w_count_kept - 3'd1 : w_count_kept;
      if (aw_load) begin
        w_write_pointer <= w_write_pointer + 2'd1;
      end
      if (w_load) begin
        w_beat <= w_last ? 4'd0 : w_beat + 4'd1;
      end
      if (w_load && w_last) begin
        w_read_pointer <= w_read_pointer + 2'd1;
      end
      if (header_go) begin
        header_in_w <= 1'b1;
      end else if (w_load && w_head.header) begin
        header_in_w <= 1'b0;
      end
    end
  end

  // A beat that is already presented holds through a drain. Beats loaded
  // while flushing keep the old data and carry no strobes.
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast  <= 1'b0;
      axi_wstrb  <= 16'd0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
      axi_wlast  <= w_last;
      if (flush) begin
        axi_wstrb <= 16'd0;
      end else if (w_head.header) begin
        axi_wstrb <= header_strobe;
      end else begin
        axi_wstrb <= 16'hFFFF;
      end
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load && !flush) begin
      axi_wdata <= w_head.header ? {4{header_data}} : beat_data;
    end
  end

  // ==========================================================================
  // B channel
  // ==========================================================================

  b_entry_t   b_queue [16];
  b_entry_t   b_head;
  logic [3:0] b_write_pointer;
  logic [3:0] b_read_pointer;
  logic [3:0] outstanding_kept;
  logic [3:0] outstanding_taken;
  logic       b_error;
  logic       eligible_up;
  logic [7:0] eligible_kept;

  // axi_bvalid arrives late in the cycle, so it selects between counts
  // formed without it
  assign b_fire            = axi_bvalid && axi_bready;
  assign b_head            = b_queue[b_read_pointer];
  assign b_error           = (axi_bresp == RESP_SLVERR) || (axi_bresp == RESP_DECERR);
  assign outstanding_kept  = outstanding + 4'(aw_load);
  assign eligible_up       = !b_head.header && b_head.ends_block;
  assign eligible_kept     = eligible - 8'(header_go);
  assign outstanding_taken = outstanding_kept - 4'd1;

  // bready is high exactly while a response is owed
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      outstanding <= 4'd0;
      axi_bready  <= 1'b0;
    end else if (b_fire) begin
      outstanding <= outstanding_taken;
      axi_bready  <= outstanding_taken != 4'd0;
    end else begin
      outstanding <= outstanding_kept;
      axi_bready  <= outstanding_kept != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      b_queue[b_write_pointer] <= '{
        header:     header_go,
        lossy:      head_header[11],
        ends_block: burst_ends_block
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_pointer <= 4'd0;
      b_read_pointer  <= 4'd0;
      eligible        <= 8'd0;
      event_axi_error <= 1'b0;
      event_lossless  <= 1'b0;
      event_lossy     <= 1'b0;
      header_answered <= 1'b0;
    end else begin
      if (aw_load) begin
        b_write_pointer <= b_write_pointer + 4'd1;
      end
      if (b_fire) begin
        b_read_pointer <= b_read_pointer + 4'd1;
      end
      if (b_fire && eligible_up) begin
        eligible <= eligible_kept + 8'd1;
      end else begin
        eligible <= eligible_kept;
      end
      event_axi_error <= b_fire && b_error;
      event_lossless  <= b_fire && b_head.header && !b_head.lossy;
      event_lossy     <= b_fire && b_head.header && b_head.lossy;
      header_answered <= b_fire && b_head.header;
    end
  end

  assign drain_done = (outstanding == 4'd0) && !axi_awvalid && !axi_wvalid
                   && (w_count == 3'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once por_rst_n has been low on four edges in a row. A
  // gate-level run starts from random register values, the reset's own included,
  // and the other units must have been in reset with this one.
  logic [31:0] por_rst_n_seen;

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      por_rst_n_seen <= {por_rst_n_seen[23:0], 8'hA5};
    end else if (por_rst_n_seen != 32'hA5A5A5A5) begin
      por_rst_n_seen <= '0;
    end
  end

  aw_hold : assert property (@(posedge clk) disable iff (por_rst_n !== 1'b1 || por_rst_n_seen != 32'hA5A5A5A5)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr) && $stable(axi_awlen));

  w_hold : assert property (@(posedge clk) disable iff (por_rst_n !== 1'b1 || por_rst_n_seen != 32'hA5A5A5A5)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb)
                                 && $stable(axi_wlast));

  // A burst is started only below the limit in force, so the count never
  // passes the greatest limit under which one of its bursts was started. The
  // limit itself can fall below the count: rst_n returns OUTSTANDING to its
  // reset value during a drain, and a picture start can lower it.
  logic [3:0] issued_limit;

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      issued_limit <= 4'd0;
    end else if (aw_load && (outstanding == 4'd0 || outstanding_limit > issued_limit)) begin
      issued_limit <= outstanding_limit;
    end else if (outstanding == 4'd0) begin
      issued_limit <= 4'd0;
    end
  end

  outstanding_bound : assert property (@(posedge clk) disable iff (por_rst_n !== 1'b1 || por_rst_n_seen != 32'hA5A5A5A5)
    (!aw_load || outstanding < outstanding_limit) && outstanding <= issued_limit);

  response_owed : assert property (@(posedge clk) disable iff (por_rst_n !== 1'b1 || por_rst_n_seen != 32'hA5A5A5A5)
    axi_bvalid |-> (outstanding != 4'd0));

endmodule
