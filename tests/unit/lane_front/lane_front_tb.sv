// ============================================================================
// lane_front_tb.sv : unit testbench of the lane front end
// ============================================================================

`timescale 1ns / 1ps

module lane_front_tb;
  import lane_front_tb_pkg::*;

  localparam int SPC         = rfc_params_pkg::SAMPLES_PER_CYCLE;
  localparam int UNITS       = 384 / SPC;
  localparam int LANE_TURN   = 192;
  localparam int START_DELAY = 40;
  localparam int WATCHDOG    = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [79:0] in_data = '0;
  logic [23:0] in_mv = '0;
  logic        in_ready;
  logic        lim_valid = 1'b0;
  logic        lim_zero = 1'b0;
  logic [95:0] cfg_thresh = '0;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [31:0] hdr_data;
  logic [3:0]  scan_out;

  longint cycle = 0;

  // Top side of the payload and header ports
  logic [64:0] word_buffer [$];
  int          writer_percent = 100;
  int          header_id = -1;
  int          word_id = 0;
  int          headers_pending = 0;
  int          expected_header = 0;
  bit          header_full = 1'b0;
  bit          block_open = 1'b0;
  logic [31:0] header_entry;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $fatal(1, "watchdog: the run passed %0d cycles", WATCHDOG);
    end
  end

  rfc_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .in_mv      (in_mv),
    .in_ready   (in_ready),
    .lim_valid  (lim_valid),
    .lim_zero   (lim_zero),
    .cfg_thresh (cfg_thresh),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Blocks and the reference step
  // ==========================================================================

  typedef struct {
    logic [9:0]  samples [384];
    logic [11:0] mv_x;
    logic [11:0] mv_y;
    logic        limit;
  } block_t;

  function automatic longint unsigned motion_weight(logic [11:0] mv);
    longint unsigned magnitude;
    magnitude = mv[11] ? 4096 - longint'(mv) : longint'(mv);
    return magnitude * magnitude * ((magnitude > 8) ? 2 : 1);
  endfunction

  function automatic longint unsigned energy_of(block_t block);
    longint unsigned sum_x = 0;
    longint unsigned sum_y = 0;
    longint unsigned raw;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        longint p00, p01, p10, p11, gx, gy;
        p00 = block.samples[32*i + 2*j];
        p01 = block.samples[32*i + 2*j + 1];
        p10 = block.samples[32*i + 16 + 2*j];
        p11 = block.samples[32*i + 16 + 2*j + 1];
        gx = (p00 + p10) - (p01 + p11);
        gy = (p00 + p01) - (p10 + p11);
        sum_x += longint'(gx * gx);
        sum_y += longint'(gy * gy);
      end
    end
    raw = sum_x * motion_weight(block.mv_x) + sum_y * motion_weight(block.mv_y);
    raw = raw >> 10;
    return (raw > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : raw;
  endfunction

  function automatic logic [1:0] step_of(longint unsigned energy, logic [95:0] thresholds);
    int level = 0;
    for (int t = 0; t < 3; t++) begin
      if (energy >= longint'(thresholds[32*t +: 32])) begin
        level++;
      end
    end
    return 2'(level);
  endfunction

  function automatic block_t random_block();
    block_t block;
    for (int n = 0; n < 384; n++) begin
      block.samples[n] = 10'($urandom_range(0, 1023));
    end
    block.mv_x  = 12'($urandom);
    block.mv_y  = 12'($urandom);
    block.limit = 1'b0;
    return block;
  endfunction

  // Luma of 2x2 groups all alike, chroma random
  function automatic block_t group_block(int p00, int p01, int p10, int p11, int mv_x, int mv_y);
    block_t block;
    block = random_block();
    for (int row = 0; row < 16; row++) begin
      for (int col = 0; col < 16; col++) begin
        block.samples[16*row + col] = 10'((row % 2 == 0) ? ((col % 2 == 0) ? p00 : p01)
                                                          : ((col % 2 == 0) ? p10 : p11));
      end
    end
    block.mv_x = 12'(mv_x);
    block.mv_y = 12'(mv_y);
    return block;
  endfunction

  // ==========================================================================
  // Sample source, as the top drives a lane
  // ==========================================================================

  int     next_id = 0;
  longint first_beat_cycle [$];
  longint last_first_beat = -100000;
  int     min_interval = 0;

  // The top registers in_ready and answers with the first beat two cycles
  // after it is seen at the pin. Inputs are driven and outputs sampled at the
  // falling edge, so that the tasks never race the registers.
  task automatic send_block(block_t block, int cb_pause, int cr_pause, int gap_percent,
                            int limit_beat, int beats = 48);
    pass_t expected;

    do begin
      @(negedge clk);
    end while (!in_ready || (cycle + 2 < last_first_beat + min_interval));

    expected.id      = next_id;
    expected.samples = block.samples;
    expected.limited = block.limit;
    expected.step    = block.limit ? 2'd0 : step_of(energy_of(block), cfg_thresh);
    expected_passes.push_back(expected);
    next_id++;

    @(negedge clk);
    if (limit_beat < 0) begin
      lim_valid = 1'b1;
      lim_zero  = block.limit;
    end

    for (int beat = 0; beat < beats; beat++) begin
      int pause;
      pause = (beat == 32) ? cb_pause : (beat == 40) ? cr_pause : 0;
      if (beat > 0 && $urandom_range(0, 99) < gap_percent) begin
        pause += $urandom_range(1, 4);
      end
      repeat (pause) begin
        @(negedge clk);
        in_valid  = 1'b0;
        lim_valid = 1'b0;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (beat == 0);
      for (int i = 0; i < 8; i++) begin
        in_data[10*i +: 10] = block.samples[8*beat + i];
      end
      if (beat == 0) begin
        in_mv = {block.mv_y, block.mv_x};
        last_first_beat = cycle;
      end
      lim_valid = (beat == limit_beat);
      lim_zero  = block.limit;
    end
    @(negedge clk);
    in_valid  = 1'b0;
    in_first  = 1'b0;
    lim_valid = 1'b0;
  endtask

  task automatic wait_idle();
    while (expected_passes.size() != 0 || dut.pass_open || dut.u_control.block_waiting
           || headers_pending != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  // ==========================================================================
  // Top side of the payload and header ports
  // ==========================================================================

  // Every word seen valid is taken. Ready is offered while at most one of
  // four entries is in use, since two more words can follow it.
  always @(posedge clk) begin
    if (!rst_n) begin
      word_buffer.delete();
      header_full = 1'b0;
      block_open  = 1'b0;
      out_ready <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      if (out_valid) begin
        word_buffer.push_back({out_last, out_data});
        if (word_buffer.size() > 4) begin
          report_error("payload word buffer overflow");
        end
      end
      if (hdr_valid) begin
        if (header_full) begin
          report_error("header buffer overflow");
        end
        header_full  = 1'b1;
        header_entry = hdr_data;
      end

      if (header_full && !block_open && $urandom_range(0, 99) < writer_percent) begin
        if (int'(header_entry) != expected_header) begin
          report_error($sformatf("header %0d, expected %0d", header_entry, expected_header));
        end
        header_id = int'(header_entry);
        expected_header++;
        word_id = 0;
        header_full = 1'b0;
        block_open  = 1'b1;
      end else if (block_open && word_buffer.size() > 0 && $urandom_range(0, 99) < writer_percent) begin
        logic [64:0] word;
        word = word_buffer.pop_front();
        if (word[63:32] != 32'(header_id) || word[31:0] != 32'(word_id)) begin
          report_error($sformatf("word %0d of block %0d, expected %0d of %0d",
                                 word[31:0], word[63:32], word_id, header_id));
        end
        if (word[64] != (word_id == words_per_block - 1)) begin
          report_error("out_last on the wrong word");
        end
        if (word[64]) begin
          headers_pending--;
          block_open = 1'b0;
        end
        word_id++;
      end

      out_ready <= (word_buffer.size() <= 1);
      hdr_ready <= !header_full;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.u_coder.pass_start) begin
      headers_pending++;
    end
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && in_valid && in_first) begin
      first_beat_cycle.push_back(cycle);
    end
  end

  // The lane units leave reset two edges after rst_n rises, and then no
  // handshake output may be unknown.
  int settle = 0;

  always @(posedge clk) begin
    settle <= rst_n ? settle + 1 : 0;
    if (settle > 3 && $isunknown({in_ready, out_valid, hdr_valid, scan_out})) begin
      report_error("a handshake output is unknown after reset");
    end
  end

  longint unsigned energy_seen [$];

  always @(posedge clk) begin
    if (rst_n && dut.u_estimator.engine_state == 3'd4) begin
      energy_seen.push_back(longint'(dut.u_estimator.energy));
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic check_energies(string name, longint unsigned expected [$]);
    if (energy_seen.size() != expected.size()) begin
      report_error($sformatf("%s: %0d energies, expected %0d", name, energy_seen.size(), expected.size()));
    end else begin
      foreach (expected[n]) begin
        if (energy_seen[n] != expected[n]) begin
          report_error($sformatf("%s: block %0d energy %0d, expected %0d", name, n, energy_seen[n], expected[n]));
        end
      end
    end
    energy_seen.delete();
  endtask

  task automatic clear_timing();
    first_beat_cycle.delete();
    pass_start_cycle.delete();
    pass_last_cycle.delete();
  endtask

  // Order and samples at full rate
  task automatic run_order();
    cfg_thresh = {32'd570000, 32'd85000, 32'd24000};
    for (int n = 0; n < 6; n++) begin
      send_block(random_block(), 0, 0, 0, 5);
    end
    wait_idle();
    energy_seen.delete();
    $display("order: %0d blocks", 6);
  endtask

  // Hand-computed energies. Vertical stripes give gx = -2046 in all 64
  // groups, so EX = 64 * 2046^2 = 267,911,424 and EY = 0.
  task automatic run_energy();
    block_t          block;
    longint unsigned expected [$];

    // Flat: E = 0, which reaches a zero threshold
    cfg_thresh = {32'd2, 32'd1, 32'd0};
    send_block(group_block(512, 512, 512, 512, 100, -100), 0, 0, 0, 3);
    expected.push_back(0);
    wait_idle();

    // Stripes, mv_x 4: WX = 16, E = 267,911,424 * 16 / 1024 = 4,186,116
    cfg_thresh = {32'hFFFF_FFFF, 32'd4186117, 32'd4186116};
    send_block(group_block(0, 1023, 0, 1023, 4, 0), 0, 0, 0, 3);
    expected.push_back(4186116);
    wait_idle();

    // Stripes, mv_x 8: WX = 64 (not doubled), E = 16,744,464
    // Stripes, mv_x -9: WX = 162, E = floor(267,911,424 * 162 / 1024) = 42,384,424
    cfg_thresh = {32'd42384425, 32'd42384424, 32'd16744464};
    send_block(group_block(0, 1023, 0, 1023, 8, 0), 0, 0, 0, 3);
    expected.push_back(16744464);
    send_block(group_block(1023, 0, 1023, 0, -9, 3000), 0, 0, 0, 3);
    expected.push_back(42384424);
    wait_idle();

    // Small steps, mv -2048 on both axes: gx = -4 and gy = -2, EX = 1,024 and
    // EY = 256, WX = WY = 2^23, E = 1,280 * 8,192 = 10,485,760
    cfg_thresh = {32'd10485761, 32'd10485760, 32'd10485759};
    send_block(group_block(0, 2, 1, 3, -2048, -2048), 0, 0, 0, 3);
    expected.push_back(10485760);
    wait_idle();

    // Stripes, mv_x 100: WX = 20,000, raw = 5,358,228,480,000 lies between
    // 2^42 and 2^43, so E saturates at 2^32 - 1 from a single carry bit
    cfg_thresh = {32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'd937677705};
    send_block(group_block(0, 1023, 0, 1023, 100, 0), 0, 0, 0, 3);
    expected.push_back(64'hFFFF_FFFF);
    wait_idle();

    // Rows 100 and 300: gy = -400, EY = 10,240,000, mv_y -12: WY = 288,
    // E = 2,880,000
    cfg_thresh = {32'd2880001, 32'd2880000, 32'd2879999};
    send_block(group_block(100, 100, 300, 300, 2000, -12), 0, 0, 0, 3);
    expected.push_back(2880000);
    wait_idle();

    // One corner lit: gx = gy = 1023, EX = EY = 66,977,856, mv -2048 and 2047:
    // E saturates at 2^32 - 1
    cfg_thresh = {32'hFFFF_FFFF, 32'd2, 32'd1};
    send_block(group_block(1023, 0, 0, 0, -2048, 2047), 0, 0, 0, 3);
    expected.push_back(64'hFFFF_FFFF);

    // The same block under a map limit: step 0
    block = group_block(1023, 0, 0, 0, -2048, 2047);
    block.limit = 1'b1;
    send_block(block, 0, 0, 0, 31);
    expected.push_back(64'hFFFF_FFFF);

    // No motion: E = 0 however strong the edges
    send_block(group_block(1023, 0, 0, 0, 0, 0), 0, 0, 0, -1);
    expected.push_back(0);
    wait_idle();

    check_energies("energy", expected);

    // Random blocks against the reference
    cfg_thresh = {32'd570000, 32'd85000, 32'd24000};
    expected.delete();
    for (int n = 0; n < 6; n++) begin
      block = random_block();
      block.mv_x = 12'($urandom_range(0, 40)) - 12'd20;
      block.mv_y = 12'($urandom_range(0, 40)) - 12'd20;
      expected.push_back(energy_of(block));
      send_block(block, 0, 0, 0, $urandom_range(0, 31));
    end
    wait_idle();
    check_energies("random energy", expected);
    $display("energy: hand-computed and random energies checked");
  endtask

  // Long pauses before Cb and Cr, with the pass running into unwritten words
  task automatic run_pause();
    longint longest = 0;

    cfg_thresh = {32'd570000, 32'd85000, 32'd24000};
    wait_idle();
    clear_timing();
    send_block(random_block(), 150, 0, 0, 31);
    send_block(random_block(), 0, 150, 0, 31);
    send_block(random_block(), 150, 150, 20, 31);
    send_block(random_block(), 300, 300, 50, 10);
    send_block(random_block(), 0, 0, 0, 5);
    wait_idle();
    energy_seen.delete();
    foreach (pass_last_cycle[n]) begin
      if (pass_last_cycle[n] - pass_start_cycle[n] + 1 > longest) begin
        longest = pass_last_cycle[n] - pass_start_cycle[n] + 1;
      end
    end
    if (longest <= UNITS) begin
      report_error("pause: no pass waited for its chroma");
    end
    $display("pause: pauses before Cb and Cr, longest pass %0d cycles for %0d units", longest, UNITS);
  endtask

  // Blocks as soon as in_ready and the lane turn allow, passes timed. With
  // no lane turn, in_ready alone paces the input.
  task automatic run_back_to_back(string name, int interval);
    int count = 12;
    int gaps = 0;
    int late = 0;
    longint gap;
    longint delay;

    cfg_thresh = {32'd570000, 32'd85000, 32'd24000};
    wait_idle();
    clear_timing();
    min_interval = interval;
    for (int n = 0; n < count; n++) begin
      send_block(random_block(), 0, 0, 0, 5);
    end
    wait_idle();
    min_interval = 0;
    energy_seen.delete();

    for (int n = 0; n < count; n++) begin
      delay = pass_start_cycle[n] - first_beat_cycle[n];
      if (delay != START_DELAY) begin
        late++;
        report_error($sformatf("%s: block %0d: pass %0d cycles after its first beat, expected %0d",
                               name, n, delay, START_DELAY));
      end
      if (n >= 2 && (interval == 0 || SPC <= 2)) begin
        gap = pass_start_cycle[n] - pass_last_cycle[n-1] - 1;
        if (gap != 0) begin
          gaps++;
          report_error($sformatf("%s: pass %0d starts %0d idle cycles after pass %0d", name, n, gap, n - 1));
        end
      end
    end
    $display("%s: %0d passes, block interval %0d cycles, pass %0d cycles after the first beat, %0d idle gaps, %0d late starts",
             name, count, (first_beat_cycle[count-1] - first_beat_cycle[1]) / (count - 2),
             START_DELAY, gaps, late);
  endtask

  // Read-out held: both region pairs fill, can_start falls, and in_ready
  // stays low so that the blocks wait at the input
  task automatic run_holdoff();
    int starts_before;
    int ready_late = 0;

    cfg_thresh = {32'd570000, 32'd85000, 32'd24000};
    hold_readout  = 1'b1;
    starts_before = pass_start_cycle.size();
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          send_block(random_block(), 0, 0, 10, 7);
        end
      end
      begin
        repeat (3000) begin
          @(negedge clk);
          if (in_ready && !dut.can_start) begin
            report_error("in_ready high while can_start is low");
          end
          if (in_ready && (pass_start_cycle.size() - starts_before == 2)) begin
            ready_late++;
          end
        end
        if (pass_start_cycle.size() - starts_before != 2) begin
          report_error($sformatf("holdoff: %0d passes started while the read-out was held, expected 2",
                                 pass_start_cycle.size() - starts_before));
        end
        if (ready_late != 0) begin
          report_error("holdoff: in_ready high with both region pairs full");
        end
        hold_readout = 1'b0;
      end
    join
    wait_idle();
    energy_seen.delete();
    $display("holdoff: read-out held 3000 cycles, two passes started, in_ready low until released");
  endtask

  // Lane reset near the end of one pass with the next block half written,
  // then normal traffic
  task automatic run_reset();
    cfg_thresh = {32'd570000, 32'd85000, 32'd24000};
    send_block(random_block(), 0, 0, 0, 5);
    send_block(random_block(), 0, 0, 0, 5, 30);
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    lim_valid = 1'b0;
    repeat (4) @(negedge clk);
    expected_passes.delete();
    headers_pending = 0;
    expected_header = next_id;
    rst_n = 1'b1;
    for (int n = 0; n < 3; n++) begin
      send_block(random_block(), 0, 0, 0, 5);
    end
    wait_idle();
    energy_seen.delete();
    $display("reset: reset in mid-block, then %0d blocks", 3);
  endtask

  initial begin
    $display("lane front testbench, %0d samples a cycle", SPC);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run_order();
    run_energy();
    run_pause();
    run_back_to_back("lane turn", LANE_TURN);
    run_back_to_back("pacing", 0);
    writer_percent  = 25;
    words_per_block = 12;
    run_order();
    writer_percent  = 100;
    words_per_block = 4;
    run_holdoff();
    run_reset();

    if (error_count == 0) begin
      $display("LANE FRONT PASS (%0d samples a cycle, %0d blocks, %0d cycles)", SPC, next_id, cycle);
    end else begin
      $display("LANE FRONT FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
