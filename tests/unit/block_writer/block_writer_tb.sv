// ============================================================================
// block_writer_tb.sv : self-checking unit testbench of the block writer
// ============================================================================

// The testbench drives the design with nonblocking assignments from its
// initial block and keeps model state in blocking assignments inside its
// clocked processes, both on purpose.
/* verilator lint_off INITIALDLY */
/* verilator lint_off BLKSEQ */

module block_writer_tb;

  localparam int     MAX_BLOCKS  = 512;
  localparam int     MAX_WORDS   = 30;
  localparam longint HEADER_BASE = 64'h80_0000_0000;

  // ==========================================================================
  // Clock, resets and configuration
  // ==========================================================================

  logic   clk;
  longint cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
  end

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic       rst_n;
  logic       por_rst_n;
  logic       drain_req;
  logic [3:0] cfg_id;
  logic [3:0] cfg_outstanding;
  logic [3:0] cfg_cache;
  logic [2:0] cfg_prot;
  longint     slot_base;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             drain_done;
  logic             desc_valid;
  logic             desc_ready;
  logic [17:0]      desc_index;
  logic [3:0]       lane_hdr_valid;
  logic [3:0]       lane_hdr_ready;
  logic [3:0][31:0] lane_hdr_data;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_ready;
  logic [3:0][63:0] lane_out_data;
  logic [3:0]       lane_out_last;
  logic             axi_awvalid;
  logic             axi_awready;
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
  logic             axi_wready;
  logic [127:0]     axi_wdata;
  logic [15:0]      axi_wstrb;
  logic             axi_wlast;
  logic             axi_bvalid;
  logic             axi_bready;
  logic [3:0]       axi_bid;
  logic [1:0]       axi_bresp;
  logic             done_valid;
  logic             done_lossy;
  logic             event_axi_error;
  logic             event_lost;
  logic             event_lossless;
  logic             event_lossy;
  logic             idle;

  block_writer u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .por_rst_n       (por_rst_n),
    .drain_req       (drain_req),
    .drain_done      (drain_done),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_index      (desc_index),
    .lane_hdr_valid  (lane_hdr_valid),
    .lane_hdr_ready  (lane_hdr_ready),
    .lane_hdr_data   (lane_hdr_data),
    .lane_out_valid  (lane_out_valid),
    .lane_out_ready  (lane_out_ready),
    .lane_out_data   (lane_out_data),
    .lane_out_last   (lane_out_last),
    .slot_base       (slot_base[39:4]),
    .header_base     (HEADER_BASE[39:4]),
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
    .idle            (idle)
  );

  // ==========================================================================
  // Test knobs and results
  // ==========================================================================

  int  aw_stall;
  int  w_stall;
  int  b_stall;
  int  b_delay_min;
  int  b_delay_max;
  int  error_rate;
  int  lane_gap;
  int  lane_delay;
  int  lane_jitter;
  int  desc_gap;
  bit  measure;

  int     errors;
  int     blocks_checked;
  int     bytes_checked;
  int     splits_seen;
  int     errors_injected;
  int     outstanding_max;
  int     latency_min;
  int     latency_max;
  int     latency_count;
  int     lane_stalls;
  int     header_waits;
  int     lost_events;
  int     lost_expected;
  longint done_first;
  longint done_last;
  int     done_count;

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $fatal(1, "FAIL: stopped after %0d errors", errors);
    end
  endfunction

  // ==========================================================================
  // Blocks
  // ==========================================================================

  int          blk_index         [MAX_BLOCKS];
  int          blk_length        [MAX_BLOCKS];
  logic [31:0] blk_header        [MAX_BLOCKS];
  logic [63:0] blk_words         [MAX_BLOCKS][MAX_WORDS];
  longint      blk_not_before    [MAX_BLOCKS];
  longint      blk_desc_cycle    [MAX_BLOCKS];
  longint      blk_first_word    [MAX_BLOCKS];
  int          blk_bursts        [MAX_BLOCKS];
  int          blk_presented     [MAX_BLOCKS];
  int          blk_acked         [MAX_BLOCKS];
  bit          blk_header_done   [MAX_BLOCKS];
  bit          blk_written       [MAX_BLOCKS];
  int          index_block       [int];

  int epoch_first;
  int planned_end;
  int desc_next;
  int payload_order;
  int header_order;
  int done_order;
  int next_index;

  function automatic int word_count(int n);
    return (blk_length[n] + 63) / 64;
  endfunction

  function automatic int beat_count(int n);
    return (blk_length[n] + 127) / 128;
  endfunction

  function automatic longint slot_addr(int n);
    return slot_base + longint'(blk_index[n]) * 240;
  endfunction

  function automatic int room_beats(int n);
    return 256 - int'((slot_addr(n) >> 4) & 255);
  endfunction

  function automatic int first_burst_beats(int n);
    return (beat_count(n) > room_beats(n)) ? room_beats(n) : beat_count(n);
  endfunction

  // Expected byte k of the slot of block n
  function automatic logic [7:0] slot_byte(int n, int k);
    if (k >= (blk_length[n] + 7) / 8) begin
      return 8'd0;
    end
    return blk_words[n][k / 8][8 * (k % 8) +: 8];
  endfunction

  function automatic int pick_length(int mode);
    int pick;
    int length;
    if (mode == 1) begin
      return 1800 + $urandom_range(120);
    end
    if (mode == 2) begin
      return 1920;
    end
    pick = $urandom_range(9);
    case (pick)
      0: return 1 + $urandom_range(1) * 1919;
      1: begin
        length = 64 * (1 + $urandom_range(29)) + $urandom_range(2) - 1;
        return (length > 1920) ? 1920 : length;
      end
      default: return 1 + $urandom_range(1919);
    endcase
  endfunction

  task automatic plan_blocks(int count, int mode, longint pace);
    int n;
    for (int i = 0; i < count; i++) begin
      n = planned_end;
      blk_index[n]  = next_index;
      next_index   += 1 + $urandom_range(2);
      blk_length[n] = pick_length(mode);
      blk_header[n] = {1'b1, 14'd0, 1'($urandom_range(1)), 2'd1, 2'($urandom_range(3)),
                       1'($urandom_range(1)), 11'(blk_length[n])};
      if (!blk_header[n][11]) begin
        blk_header[n][13:12] = 2'd0;
      end
      for (int w = 0; w < MAX_WORDS; w++) begin
        blk_words[n][w] = {$urandom, $urandom};
      end
      blk_not_before[n]  = (pace == 0) ? 0 : cycle + 4 + pace * i;
      blk_bursts[n]      = (beat_count(n) > room_beats(n)) ? 2 : 1;
      blk_presented[n]   = 0;
      blk_acked[n]       = 0;
      blk_header_done[n] = 1'b0;
      blk_written[n]     = 1'b0;
      blk_first_word[n]  = 0;
      index_block[blk_index[n]] = n;
      planned_end++;
    end
  endtask

  // ==========================================================================
  // Descriptor driver
  // ==========================================================================

  int open_blocks;
  bit desc_hold;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      blk_desc_cycle[desc_next] = cycle;
      desc_next++;
    end
    if (!por_rst_n || desc_hold) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && !desc_ready) begin
        desc_valid <= 1'b1;
      end else if (desc_next < planned_end && cycle >= blk_not_before[desc_next]
                   && $urandom_range(99) >= desc_gap) begin
        desc_valid <= 1'b1;
        desc_index <= 18'(blk_index[desc_next]);
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Block n of an epoch comes from lane (n - epoch_first) mod 4, header
  // first, then its words with random gaps.
  int     lane_state [4];
  int     lane_block [4];
  int     lane_word  [4];
  int     lane_next  [4];
  longint lane_due   [4];

  always @(posedge clk) begin
    int n;
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        lane_hdr_valid[l] <= 1'b0;
        lane_out_valid[l] <= 1'b0;
        lane_state[l]     = 0;
        lane_next[l]      = epoch_first + l;
        lane_due[l]       = -1;
      end else begin
        n = lane_block[l];
        if (lane_hdr_valid[l] && !lane_hdr_ready[l] && measure) begin
          header_waits++;
        end
        if (lane_out_valid[l] && !lane_out_ready[l] && measure) begin
          lane_stalls++;
        end
        if (lane_hdr_valid[l] && lane_hdr_ready[l]) begin
          lane_state[l] = 2;
          lane_word[l]  = 0;
        end
        if (lane_out_valid[l] && lane_out_ready[l]) begin
          lane_word[l]++;
          if (lane_word[l] == word_count(n)) begin
            lane_state[l] = 0;
            lane_next[l] += 4;
          end
        end

        case (lane_state[l])
          0: begin
            lane_hdr_valid[l] <= 1'b0;
            lane_out_valid[l] <= 1'b0;
            n = lane_next[l];
            if (n < desc_next && n < planned_end) begin
              if (lane_due[l] < 0) begin
                lane_due[l] = blk_desc_cycle[n] + longint'(lane_delay) + longint'($urandom_range(lane_jitter));
              end
              if (cycle >= lane_due[l]) begin
                lane_block[l]     = n;
                lane_state[l]     = 1;
                lane_due[l]       = -1;
                lane_hdr_valid[l] <= 1'b1;
                lane_hdr_data[l]  <= blk_header[n];
              end
            end
          end
          1: begin
            lane_hdr_valid[l] <= 1'b1;
          end
          default: begin
            lane_hdr_valid[l] <= 1'b0;
            if (lane_out_valid[l] && !lane_out_ready[l]) begin
              lane_out_valid[l] <= 1'b1;
            end else if ($urandom_range(99) >= lane_gap) begin
              lane_out_valid[l] <= 1'b1;
              lane_out_data[l]  <= blk_words[n][lane_word[l]];
              lane_out_last[l]  <= lane_word[l] == word_count(n) - 1;
              if (lane_word[l] == 0) begin
                blk_first_word[n] = cycle + 1;
              end
            end else begin
              lane_out_valid[l] <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // AXI slave and protocol monitor
  // ==========================================================================

  // The slave is never reset by a warm reset. W beats are matched to
  // accepted AW bursts in order, and every burst gets one response after a
  // random delay.
  typedef struct {
    longint addr;
    int     beats;
    int     block;
    bit     header;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    longint due;
    int     block;
    bit     header;
  } response_t;

  logic [7:0] memory [longint];
  burst_t     aw_seen [$];
  burst_t     aw_queue [$];
  beat_t      w_queue [$];
  response_t  b_queue [$];

  int     aw_presented;
  int     aw_accepted;
  int     w_bursts;
  int     w_beat;
  int     outstanding;
  bit     aw_valid_prev;
  bit     aw_ready_prev;
  bit     w_valid_prev;
  bit     w_ready_prev;
  bit     drain_prev;
  logic [39:0]  aw_addr_prev;
  logic [7:0]   aw_len_prev;
  logic [127:0] w_data_prev;
  logic [15:0]  w_strobe_prev;
  logic         w_last_prev;
  int expected_lossless;
  int expected_lossy;
  int expected_errors;
  int seen_lossless;
  int seen_lossy;
  int seen_errors;

  function automatic int limit_now();
    return (cfg_outstanding == 0) ? 1 : int'(cfg_outstanding);
  endfunction

  // Classify a new AW and check it against the block it belongs to
  task automatic check_new_aw();
    burst_t burst;
    longint addr;
    int     n;
    int     beats;
    addr         = longint'(axi_awaddr);
    beats        = int'(axi_awlen) + 1;
    burst.addr   = addr;
    burst.beats  = beats;
    burst.header = addr >= HEADER_BASE;
    burst.block  = -1;
    if (axi_awsize != 3'd4 || axi_awburst != 2'b01 || axi_awlock || axi_awqos != 4'd0) begin
      fail("AW size, burst, lock or qos wrong");
    end
    if (axi_awid != cfg_id || axi_awcache != cfg_cache || axi_awprot != cfg_prot) begin
      fail("AW id, cache or prot differ from the configuration");
    end
    if (addr[3:0] != 4'd0 || beats > 15) begin
      fail($sformatf("AW address %h or length %0d illegal", addr, beats));
    end
    if ((addr & 64'hFFF) + beats * 16 > 4096) begin
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", addr, beats));
    end
    if (drain_prev) begin
      fail("new AW after drain_req");
    end
    if (burst.header) begin
      n = header_order;
      burst.block = n;
      if (n >= planned_end) begin
        fail("header AW with no block left");
      end else begin
        if (addr != ((HEADER_BASE + 4 * blk_index[n]) & ~64'hF) || beats != 1) begin
          fail($sformatf("header AW %h for block %0d out of order or misplaced", addr, n));
        end
        if (blk_acked[n] != blk_bursts[n]) begin
          fail($sformatf("header of block %0d before its payload responses", n));
        end
      end
      header_order++;
    end else begin
      n = payload_order;
      burst.block = n;
      if (n >= planned_end) begin
        fail("payload AW with no block left");
      end else if (blk_presented[n] == 0) begin
        if (addr != slot_addr(n) || beats != first_burst_beats(n)) begin
          fail($sformatf("block %0d first burst %h/%0d, expected %h/%0d", n, addr, beats,
                         slot_addr(n), first_burst_beats(n)));
        end
      end else begin
        splits_seen++;
        if (addr != ((slot_addr(n) | 64'hFFF) + 1) || beats != beat_count(n) - first_burst_beats(n)) begin
          fail($sformatf("block %0d second burst %h/%0d wrong", n, addr, beats));
        end
      end
      blk_presented[n]++;
      if (blk_presented[n] == blk_bursts[n]) begin
        payload_order++;
      end
    end
    aw_seen.push_back(burst);
    aw_presented++;
  endtask

  // Write one burst into memory and queue its response
  task automatic complete_burst();
    burst_t burst;
    beat_t  beat;
    int     n;
    int     lane;
    burst = aw_queue.pop_front();
    n     = burst.block;
    for (int i = 0; i < burst.beats; i++) begin
      beat = w_queue.pop_front();
      if (beat.last != (i == burst.beats - 1)) begin
        fail("wlast misplaced");
      end
      for (int b = 0; b < 16; b++) begin
        if (beat.strobe[b]) begin
          memory[burst.addr + longint'(16 * i) + longint'(b)] = beat.data[8 * b +: 8];
        end
      end
      if (burst.header && beat.strobe != 16'd0) begin
        blk_written[n] = 1'b1;
        lane = blk_index[n] % 4;
        if (beat.strobe != (16'hF << (4 * lane))) begin
          fail($sformatf("header strobe %h for block %0d", beat.strobe, n));
        end
      end else if (!burst.header && beat.strobe != 16'd0 && beat.strobe != 16'hFFFF) begin
        fail($sformatf("payload strobe %h", beat.strobe));
      end
    end
    b_queue.push_back('{due: cycle + longint'($urandom_range(b_delay_max - b_delay_min)) + longint'(b_delay_min),
                        block: n, header: burst.header});
  endtask

  always @(posedge clk) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_new;
    bit w_new;
    response_t response;

    aw_fire = axi_awvalid && axi_awready;
    w_fire  = axi_wvalid && axi_wready;
    b_fire  = axi_bvalid && axi_bready;

    // Open blocks show as busy, checked before this edge's changes
    if (por_rst_n && open_blocks > 0 && idle && rst_n && !drain_req) begin
      fail("idle with a block open");
    end
    if (desc_valid && desc_ready) begin
      open_blocks++;
    end

    if (por_rst_n) begin
      // AW presentation and hold
      if (aw_valid_prev && !aw_ready_prev) begin
        if (!axi_awvalid || axi_awaddr != aw_addr_prev || axi_awlen != aw_len_prev) begin
          fail("AW dropped or changed before its handshake");
        end
      end
      aw_new = axi_awvalid && (!aw_valid_prev || aw_ready_prev);
      if (aw_new) begin
        check_new_aw();
      end

      // W presentation and hold
      if (w_valid_prev && !w_ready_prev) begin
        if (!axi_wvalid || axi_wdata != w_data_prev || axi_wstrb != w_strobe_prev
            || axi_wlast != w_last_prev) begin
          fail("W dropped or changed before its handshake");
        end
      end
      w_new = axi_wvalid && (!w_valid_prev || w_ready_prev);
      if (w_new && w_beat == 0 && w_bursts >= aw_presented) begin
        fail("WVALID of a burst before its AWVALID");
      end
      if (w_new && drain_prev && axi_wstrb != 16'd0) begin
        fail("beat presented after drain_req with strobes set");
      end

      // Cut-through latency, lane word to first W beat of the block
      if (w_new && w_beat == 0 && w_bursts < aw_presented && measure) begin
        if (!aw_seen[w_bursts].header
            && aw_seen[w_bursts].addr == slot_addr(aw_seen[w_bursts].block)) begin
          int latency;
          latency = int'(cycle - blk_first_word[aw_seen[w_bursts].block]);
          latency_count++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end

      if (w_fire) begin
        w_queue.push_back('{data: axi_wdata, strobe: axi_wstrb, last: axi_wlast});
        if (axi_wlast) begin
          w_bursts++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end

      if (aw_fire) begin
        aw_queue.push_back(aw_seen[aw_accepted]);
        aw_accepted++;
        outstanding++;
        if (outstanding > limit_now()) begin
          fail($sformatf("%0d bursts outstanding, limit %0d", outstanding, limit_now()));
        end
        if (outstanding > outstanding_max) begin
          outstanding_max = outstanding;
        end
      end

      while (aw_queue.size() > 0 && w_queue.size() >= aw_queue[0].beats) begin
        complete_burst();
      end

      // Responses
      if (b_fire) begin
        response = b_queue.pop_front();
        outstanding--;
        if (axi_bresp[1]) begin
          errors_injected++;
        end
        if (response.header) begin
          blk_header_done[response.block] = 1'b1;
          open_blocks--;
        end else begin
          blk_acked[response.block]++;
        end
        if (rst_n) begin
          expected_errors += int'(axi_bresp[1]);
          if (response.header && blk_header[response.block][11]) begin
            expected_lossy++;
          end else if (response.header) begin
            expected_lossless++;
          end
        end
      end
      if (axi_bvalid && !b_fire) begin
        axi_bvalid <= 1'b1;
      end else if (b_queue.size() > 0 && $urandom_range(99) >= b_stall) begin
        response = b_queue[0];
        if (response.due <= cycle) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= cfg_id;
          if ($urandom_range(99) < error_rate) begin
            axi_bresp <= 2'($urandom_range(1) + 2);
          end else begin
            axi_bresp <= 2'($urandom_range(1));
          end
        end else begin
          axi_bvalid <= 1'b0;
        end
      end else begin
        axi_bvalid <= 1'b0;
      end

      // Drain end
      if (drain_req && !rst_n && drain_done) begin
        if (aw_queue.size() != 0 || w_queue.size() != 0 || b_queue.size() != 0
            || outstanding != 0 || aw_accepted != aw_presented || w_bursts != aw_accepted) begin
          fail("drain_done with a burst or response left");
        end
        if (axi_awvalid || axi_wvalid || axi_bready) begin
          fail("AXI handshake signal high after the drain");
        end
      end

    end else begin
      axi_bvalid <= 1'b0;
    end

    axi_awready <= ($urandom_range(99) >= aw_stall);
    axi_wready  <= ($urandom_range(99) >= w_stall);

    aw_valid_prev = axi_awvalid;
    aw_ready_prev = axi_awready;
    aw_addr_prev  = axi_awaddr;
    aw_len_prev   = axi_awlen;
    w_valid_prev  = axi_wvalid;
    w_ready_prev  = axi_wready;
    w_data_prev   = axi_wdata;
    w_strobe_prev = axi_wstrb;
    w_last_prev   = axi_wlast;
    drain_prev    = drain_req;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  bit por_done;

  always @(posedge clk) begin
    por_done <= por_rst_n;
    if (por_done) begin
      if ($isunknown({drain_done, desc_ready, lane_hdr_ready, lane_out_ready, axi_awvalid,
                      axi_wvalid, axi_bready, done_valid, event_axi_error, event_lost,
                      event_lossless, event_lossy, idle})) begin
        fail("control output unknown");
      end
    end
    if (done_valid) begin
      if (done_order >= planned_end) begin
        fail("done_valid with no block left");
      end else if (done_lossy != blk_header[done_order][11]) begin
        fail($sformatf("done_lossy wrong for block %0d", done_order));
      end
      if (measure) begin
        if (done_count == 0) begin
          done_first = cycle;
        end
        done_last = cycle;
        done_count++;
      end
      done_order++;
    end
    seen_errors   += int'(event_axi_error);
    seen_lossless += int'(event_lossless);
    seen_lossy    += int'(event_lossy);
    lost_events   += int'(event_lost);
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic set_axi(int aw, int w, int b, int dmin, int dmax, int error);
    aw_stall    = aw;
    w_stall     = w;
    b_stall     = b;
    b_delay_min = dmin;
    b_delay_max = dmax;
    error_rate  = error;
  endtask

  task automatic set_lanes(int gap, int delay, int jitter, int dgap);
    lane_gap    = gap;
    lane_delay  = delay;
    lane_jitter = jitter;
    desc_gap    = dgap;
  endtask

  task automatic wait_blocks(int first, int last, int timeout);
    longint start;
    bit     pending;
    start = cycle;
    do begin
      @(posedge clk);
      pending = 1'b0;
      for (int n = first; n < last; n++) begin
        if (!blk_header_done[n]) begin
          pending = 1'b1;
        end
      end
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("blocks %0d to %0d not finished in %0d cycles", first, last - 1, timeout));
        pending = 1'b0;
      end
    end while (pending);
    repeat (4) @(posedge clk);
    if (!idle) begin
      fail("not idle after every header was answered");
    end
  endtask

  // Compare the slot and header of every block whose header was written.
  // A header burst started before a drain can end with its strobes off.
  task automatic check_memory(int first, int last, int need_from);
    longint addr;
    logic [7:0] expected;
    for (int n = first; n < last; n++) begin
      if (n >= need_from && !blk_written[n]) begin
        fail($sformatf("header of block %0d not written", n));
      end
      if (blk_written[n]) begin
        for (int k = 0; k < 16 * beat_count(n); k++) begin
          addr     = slot_addr(n) + longint'(k);
          expected = slot_byte(n, k);
          if (!memory.exists(addr) || memory[addr] !== expected) begin
            fail($sformatf("block %0d slot byte %0d wrong", n, k));
            break;
          end
          bytes_checked++;
        end
        for (int k = 0; k < 4; k++) begin
          addr = HEADER_BASE + longint'(4 * blk_index[n]) + longint'(k);
          if (!memory.exists(addr) || memory[addr] !== blk_header[n][8 * k +: 8]) begin
            fail($sformatf("block %0d header byte %0d wrong", n, k));
            break;
          end
        end
        blocks_checked++;
      end
    end
  endtask

  task automatic run_blocks(string name, int count, int mode, longint pace, int timeout);
    int first;
    first = planned_end;
    plan_blocks(count, mode, pace);
    wait_blocks(first, planned_end, timeout);
    check_memory(first, planned_end, first);
    $display("phase %s: blocks %0d to %0d done at cycle %0d, max outstanding %0d",
             name, first, planned_end - 1, cycle, outstanding_max);
  endtask

  // Warm reset as the reset control gives it: drain_req first, rst_n some
  // edges later, both released together once the drain is done.
  task automatic warm_reset(string name, int mode);
    int  first;
    bit  open;
    int  lost_before;
    int  timeout;
    int  lost;
    int  gap;
    first = planned_end;
    plan_blocks(40, 0, 0);
    timeout = 0;
    if (mode == 0) begin
      // in a payload burst, some beats sent
      while (!(axi_wvalid && w_beat > 0 && w_bursts < aw_presented
               && !aw_seen[w_bursts].header && timeout < 20000)) begin
        @(posedge clk);
        timeout++;
      end
    end else begin
      // with a payload AW held by the slave long enough for more bursts to
      // queue behind it
      repeat (100) @(posedge clk);
      aw_stall = 90;
      while (!(axi_awvalid && !axi_awready && longint'(axi_awaddr) < HEADER_BASE && timeout < 20000)) begin
        @(posedge clk);
        timeout++;
      end
      aw_stall = 100;
      repeat (100) @(posedge clk);
    end
    if (timeout >= 20000) begin
      fail($sformatf("%s: no point found for the reset", name));
    end
    open        = open_blocks > 0;
    lost_before = lost_events;
    desc_hold   = 1'b1;
    drain_req <= 1'b1;

    // The drain is slowed so that it outlasts the gap to rst_n, and the held
    // AW is taken at once so that anything queued behind it could start.
    set_axi((mode == 0) ? 30 : 0, 60, 30, 20, 40, 5);
    repeat (1 + 3 * mode + $urandom_range(3)) @(posedge clk);
    rst_n <= 1'b0;
    aw_stall = 30;
    timeout  = 0;
    while (!drain_done && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    if (!drain_done) begin
      fail($sformatf("%s: drain did not end", name));
    end
    repeat (10) @(posedge clk);

    // Blocks that were not answered are lost, the epoch starts again
    lost = 0;
    for (int n = epoch_first; n < desc_next; n++) begin
      lost += int'(!blk_written[n]);
    end
    lost_expected += int'(open);
    if (lost_events - lost_before != int'(open)) begin
      fail($sformatf("%s: %0d lost events for %0d open blocks", name,
                     lost_events - lost_before, open_blocks));
    end
    planned_end   = desc_next;
    epoch_first   = planned_end;
    payload_order = planned_end;
    header_order  = planned_end;
    done_order    = planned_end;
    open_blocks   = 0;

    // A descriptor is offered before the release and taken in the first
    // cycle after it
    set_axi(30, 30, 30, 2, 20, 5);
    plan_blocks(12, 0, 0);
    gap       = desc_gap;
    desc_gap  = 0;
    desc_hold = 1'b0;
    repeat (3) @(posedge clk);
    rst_n     <= 1'b1;
    drain_req <= 1'b0;
    @(posedge clk);
    if (!(desc_valid && desc_ready)) begin
      fail("descriptor not taken in the first cycle after the reset");
    end
    desc_gap = gap;
    wait_blocks(epoch_first, planned_end, 8000);
    check_memory(first, planned_end, epoch_first);
    $display("phase %s: drained at cycle %0d, %0d blocks lost, then %0d blocks",
             name, cycle, lost, planned_end - epoch_first);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors          = 0;
    latency_min     = 1000;
    latency_max     = 0;
    outstanding_max = 0;
    epoch_first     = 0;
    planned_end     = 0;
    desc_next       = 0;
    next_index      = 3;
    slot_base       = 64'h12_3400_0000;
    cfg_id          = 4'd5;
    cfg_outstanding = 4'd8;
    cfg_cache       = 4'd3;
    cfg_prot        = 3'd2;
    measure         = 1'b0;
    axi_bvalid      = 1'b0;
    axi_awready     = 1'b0;
    axi_wready      = 1'b0;
    desc_valid      = 1'b0;
    desc_hold       = 1'b0;
    open_blocks     = 0;
    lane_hdr_valid  = 4'd0;
    lane_out_valid  = 4'd0;
    drain_req       = 1'b0;
    rst_n           = 1'b0;
    por_rst_n       = 1'b0;
    set_axi(30, 30, 30, 2, 20, 5);
    set_lanes(30, 10, 60, 30);
    repeat (10) @(posedge clk);
    por_rst_n <= 1'b1;
    rst_n     <= 1'b1;
    @(posedge clk);

    // Random lengths, stalls on every channel, some error responses
    run_blocks("random", 60, 0, 0, 20000);

    // Many error responses
    set_axi(20, 20, 20, 2, 10, 40);
    run_blocks("errors", 24, 0, 0, 20000);

    // Long slots across a 4 KB boundary (the first splits 7 + 8 beats)
    slot_base = 64'h12_3450_0000 + ((4096 - 7 * 16 - 240 * next_index) & 64'hFF0);
    set_axi(30, 30, 30, 2, 20, 5);
    run_blocks("4kb", 40, 1, 0, 20000);
    if (splits_seen == 0) begin
      fail("no slot was split at a 4 KB boundary");
    end

    // Outstanding limit with slow responses
    for (int limit = 0; limit <= 2; limit++) begin
      cfg_outstanding = 4'(limit);
      outstanding_max = 0;
      set_axi(10, 10, 0, 30, 40, 0);
      run_blocks($sformatf("limit %0d", limit), 16, 0, 0, 40000);
      if (outstanding_max != limit_now()) begin
        fail($sformatf("outstanding reached %0d with limit %0d", outstanding_max, limit_now()));
      end
    end
    cfg_outstanding = 4'd8;

    // Full slots every 48 cycles with AXI always ready
    set_axi(0, 0, 0, 8, 8, 0);
    set_lanes(0, 180, 0, 0);
    measure      = 1'b1;
    lane_stalls  = 0;
    header_waits = 0;
    done_count   = 0;
    run_blocks("throughput", 40, 2, 48, 20000);
    measure = 1'b0;
    if (lane_stalls != 0) begin
      fail($sformatf("lanes stalled for %0d cycles at full rate", lane_stalls));
    end
    if (latency_max > 3) begin
      fail($sformatf("cut-through latency %0d cycles", latency_max));
    end

    // Warm resets with the slave running on
    set_axi(30, 30, 30, 2, 20, 5);
    set_lanes(30, 10, 60, 30);
    warm_reset("reset in W", 0);
    warm_reset("reset in AW", 1);

    // Events against the slave's responses
    if (seen_errors != expected_errors || seen_lossless != expected_lossless
        || seen_lossy != expected_lossy) begin
      fail($sformatf("events: errors %0d/%0d lossless %0d/%0d lossy %0d/%0d",
                     seen_errors, expected_errors, seen_lossless, expected_lossless,
                     seen_lossy, expected_lossy));
    end
    if (lost_events != lost_expected) begin
      fail("lost events differ");
    end

    $display("blocks checked %0d, bytes %0d, split slots %0d, error responses %0d",
             blocks_checked, bytes_checked, splits_seen, errors_injected);
    $display("cut-through latency lane word to W beat: min %0d max %0d cycles over %0d blocks",
             latency_min, latency_max, latency_count);
    $display("full rate: %0d blocks in %0d cycles between first and last take, %0d lane stall cycles, %0d header wait cycles",
             done_count, done_last - done_first, lane_stalls, header_waits);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
