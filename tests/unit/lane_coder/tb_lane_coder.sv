// ============================================================================
// tb_lane_coder.sv : lane coder unit testbench
// ============================================================================

module tb_lane_coder;

  // The design's size unless a run overrides it
  parameter int SAMPLES_PER_CYCLE = rfc_params_pkg::SAMPLES_PER_CYCLE;

  // The design's level unless lowered to make the write FIFO take the port
  parameter int URGENT_LEVEL = (SAMPLES_PER_CYCLE == 1) ? 14 : (SAMPLES_PER_CYCLE == 2) ? 23 : 41;
  localparam bit URGENT_LOWERED = URGENT_LEVEL < ((SAMPLES_PER_CYCLE == 1) ? 14
                                                : (SAMPLES_PER_CYCLE == 2) ? 23 : 41);

  localparam int SPC        = SAMPLES_PER_CYCLE;
  localparam int UNITS      = 384 / SPC;
  localparam int SLOT_BITS  = 1920;
  localparam int XMAX [4]   = '{1023, 512, 256, 128};

  // --------------------------------------------------------------------------
  // Block and reference coder
  // --------------------------------------------------------------------------

  class Block;
    int          samples [384];
    int          step;
    bit          limited;
    bit [31:0]   header;
    byte         slot [$];
    string       name;
    int          stream_length [2];
    bit [63:0]   stream_words [2][$];
  endclass

  class Reference;

    static function int code_length(int x, int k);
      int qk;
      int v;
      int n;
      qk = x >> k;
      if (qk < 3) begin
        return qk + 1 + k + (x != 0);
      end
      v = qk - 3;
      n = 0;
      while ((2 << n) <= v + 1) begin
        n++;
      end
      return 2 * n + 4 + k + (x != 0);
    endfunction

    static function void put_code(ref bit stream [$], input int x, input int k, input bit negative);
      int qk;
      int v;
      int n;
      qk = x >> k;
      if (qk < 3) begin
        repeat (qk) stream.push_back(1'b1);
        stream.push_back(1'b0);
      end else begin
        repeat (3) stream.push_back(1'b1);
        v = qk - 3;
        n = 0;
        while ((2 << n) <= v + 1) begin
          n++;
        end
        repeat (n) stream.push_back(1'b0);
        for (int i = n; i >= 0; i--) begin
          stream.push_back(1'(((v + 1) >> i) & 1));
        end
      end
      for (int i = k - 1; i >= 0; i--) begin
        stream.push_back(1'((x >> i) & 1));
      end
      if (x != 0) begin
        stream.push_back(negative);
      end
    endfunction

    // Direction from a 2x2 block, spec table of rules 1 to 11
    static function int direction_of(int p00, int p01, int p10, int p11, output int strength);
      int gx;
      int gy;
      int a;
      int b;
      bit neg;
      gx = (p00 + p10) - (p01 + p11);
      gy = (p00 + p01) - (p10 + p11);
      a  = gx < 0 ? -gx : gx;
      b  = gy < 0 ? -gy : gy;
      strength = a + b;
      neg = (gx != 0) && (gy != 0) && ((gx < 0) != (gy < 0));
      if (b == 0 && a == 0) return 1800;
      if (b == 0) return 900;
      if (a == 0) return 1800;
      if (a > 4 * b) return 900;
      if (!neg && a > 2 * b) return 675;
      if (!neg && 2 * a > b) return 450;
      if (!neg) return 1800;
      if (a >= 2 * b) return 1125;
      if (a >= b) return 1350;
      if (4 * a >= b) return 1575;
      return 1800;
    endfunction

    static function void encode(input int samples [384], input int step, input bit lossless,
                                ref bit stream [$]);
      int recon [16][16];
      int base;
      int width;
      int k;
      int used [4][4];
      int half;
      base = 0;
      half = (1 << step) >> 1;
      for (int c = 0; c < 3; c++) begin
        width = (c == 0) ? 16 : 8;
        k = 2;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            used[i][j] = 0;
          end
        end
        for (int y = 0; y < width; y++) begin
          for (int x0 = 0; x0 < width; x0 += SPC) begin
            int dir;
            int predict [4];
            int coded_count;
            int lmax;
            int m;
            bit any;
            int new_recon [4];

            // Direction
            begin
              bit left_exists;
              bit top_exists;
              int left_dir;
              int top_dir;
              int left_strength;
              int top_strength;
              int t;
              left_exists = y >= 1 && x0 >= 2;
              top_exists  = y >= 2;
              if (left_exists) begin
                left_dir = direction_of(recon[y-1][x0-2], recon[y-1][x0-1],
                                        recon[y][x0-2], recon[y][x0-1], left_strength);
              end
              if (top_exists) begin
                t = (x0 < width - 2) ? x0 : width - 2;
                top_dir = direction_of(recon[y-2][t], recon[y-2][t+1],
                                       recon[y-1][t], recon[y-1][t+1], top_strength);
              end
              if (left_exists && top_exists) begin
                dir = (top_strength >= left_strength) ? top_dir : left_dir;
              end else if (left_exists) begin
                dir = left_dir;
              end else if (top_exists) begin
                dir = top_dir;
              end else begin
                dir = 1800;
              end
            end

            // Prediction
            for (int j = 0; j < SPC; j++) begin
              int x;
              int a_value;
              int b_value;
              int c_value;
              int d_value;
              x = x0 + j;
              a_value = (x0 > 0) ? recon[y][x0-1] : 0;
              b_value = (y > 0) ? recon[y-1][x] : 0;
              c_value = (y > 0 && x > 0) ? recon[y-1][x-1] : 0;
              d_value = (y > 0 && x < width - 1) ? recon[y-1][x+1] : 0;
              if (y == 0) begin
                predict[j] = (x0 > 0) ? a_value : 512;
              end else if (x0 == 0) begin
                predict[j] = b_value;
              end else if ((dir == 450 || dir == 675) && x == width - 1) begin
                predict[j] = b_value;
              end else begin
                case (dir)
                  450:     predict[j] = d_value;
                  675:     predict[j] = (b_value + d_value + 1) >> 1;
                  900:     predict[j] = b_value;
                  1125:    predict[j] = (b_value + c_value + 1) >> 1;
                  1350:    predict[j] = c_value;
                  1575:    predict[j] = (a_value + c_value + 1) >> 1;
                  default: predict[j] = a_value;
                endcase
              end
            end

            // Cap
            if (lossless) begin
              coded_count = SPC;
            end else begin
              lmax = code_length(XMAX[step], k);
              coded_count = 0;
              while (coded_count < SPC
                     && used[y/4][x0/4] + (coded_count + 1) * lmax <= 80) begin
                coded_count++;
              end
            end

            // Residuals and code words
            m   = 0;
            any = 1'b0;
            for (int j = 0; j < SPC; j++) begin
              int s;
              int q;
              int r;
              s = samples[base + y * width + x0 + j];
              if (lossless) begin
                q = s - predict[j];
                r = s;
              end else if (j < coded_count) begin
                q = (s - predict[j] + half) >>> step;
                r = predict[j] + q * (1 << step);
                if (r < 0) r = 0;
                if (r > 1023) r = 1023;
              end else begin
                r = predict[j];
              end
              new_recon[j] = r;
              if (lossless || j < coded_count) begin
                int x;
                x = q < 0 ? -q : q;
                put_code(stream, x, k, q < 0);
                used[y/4][x0/4] += code_length(x, k);
                any = 1'b1;
                if (x > m) m = x;
              end
            end
            for (int j = 0; j < SPC; j++) begin
              recon[y][x0+j] = new_recon[j];
            end

            // Order
            if (any) begin
              if ((m >> k) >= 2 && k < 7) begin
                k++;
              end else if (2 * m < (1 << k) && k > 0) begin
                k--;
              end
            end
          end
        end
        base += width * width;
      end
    endfunction

    // Stream words as the packers store them, at most a slot's worth
    static function void store_words(Block block, int candidate, bit stream [$]);
      block.stream_length[candidate] = stream.size();
      block.stream_words[candidate].delete();
      for (int w = 0; w < (stream.size() + 63) / 64 && w < SLOT_BITS / 64; w++) begin
        bit [63:0] word;
        word = '0;
        for (int b = 0; b < 64; b++) begin
          if (64 * w + b < stream.size() && stream[64*w+b]) begin
            word[8 * (b / 8) + 7 - b % 8] = 1'b1;
          end
        end
        block.stream_words[candidate].push_back(word);
      end
    endfunction

    // Header and slot bytes of a block
    static function void expect_block(Block block);
      bit lossless_bits [$];
      bit lossy_bits [$];
      bit chosen [$];
      bit lossy;
      int length;
      int mode;
      encode(block.samples, block.step, 1'b1, lossless_bits);
      encode(block.samples, block.step, 1'b0, lossy_bits);
      store_words(block, 0, lossless_bits);
      store_words(block, 1, lossy_bits);
      lossy  = lossless_bits.size() > SLOT_BITS;
      chosen = lossy ? lossy_bits : lossless_bits;
      length = chosen.size();
      mode   = (SPC == 1) ? 0 : (SPC == 2) ? 1 : 2;
      block.header = {1'b1, 14'd0, block.limited, 2'(mode), lossy ? 2'(block.step) : 2'd0,
                      lossy, 11'(length)};
      block.slot.delete();
      for (int i = 0; i < (length + 63) / 64 * 8; i++) begin
        byte value;
        value = 0;
        for (int b = 0; b < 8; b++) begin
          if (8 * i + b < length && chosen[8*i+b]) begin
            value[7-b] = 1'b1;
          end
        end
        block.slot.push_back(value);
      end
    endfunction

    // Block contents
    static function int clamp(int value);
      return value < 0 ? 0 : (value > 1023 ? 1023 : value);
    endfunction

    static function Block make_block(string kind, int step, bit limited);
      Block block;
      int   base;
      int   width;
      int   gradient_x;
      int   gradient_y;
      int   level;
      block = new();
      block.name    = kind;
      block.step    = step;
      block.limited = limited;
      gradient_x = int'($urandom_range(0, 40)) - 20;
      gradient_y = int'($urandom_range(0, 40)) - 20;
      level      = int'($urandom_range(100, 900));
      base = 0;
      for (int c = 0; c < 3; c++) begin
        width = (c == 0) ? 16 : 8;
        for (int y = 0; y < width; y++) begin
          for (int x = 0; x < width; x++) begin
            int value;
            case (kind)
              "noise":    value = int'($urandom_range(0, 1023));
              "flat":     value = level;
              "extreme":  value = ((x + y) % 2 == 0) ? 0 : 1023;
              "front":    value = (c == 0 && y < 4) ? (((x + y) % 2 == 0) ? 0 : 1023) : level;
              "grain":    value = clamp(level + int'($urandom_range(0, 160)) - 80);
              "edges":    value = (x > y) ? 900 : ((x + 2 * y > 20) ? 100 : 500);
              default:    value = clamp(level + gradient_x * x + gradient_y * y
                                        + int'($urandom_range(0, 12)) - 6);
            endcase
            block.samples[base + y * width + x] = value;
          end
        end
        base += width * width;
      end
      expect_block(block);
      return block;
    endfunction

    // A smooth block tuned until its lossless stream is exactly `target` bits
    static function Block make_length_block(int target, int step);
      Block block;
      bit   stream [$];
      int   current;
      block = make_block("smooth", step, 1'b0);
      encode(block.samples, step, 1'b1, stream);
      current = stream.size();
      for (int i = 0; i < 20000 && current != target; i++) begin
        int index;
        int previous;
        int trial;
        index    = int'($urandom_range(0, 383));
        previous = block.samples[index];
        if (i % 2 == 0) begin
          block.samples[index] = clamp(previous + int'($urandom_range(0, 64)) - 32);
        end else begin
          block.samples[index] = clamp(previous + int'($urandom_range(0, 4)) - 2);
        end
        stream.delete();
        encode(block.samples, step, 1'b1, stream);
        trial = stream.size();
        if ((trial > target ? trial - target : target - trial)
            <= (current > target ? current - target : target - current)) begin
          current = trial;
        end else begin
          block.samples[index] = previous;
        end
      end
      block.name = $sformatf("length %0d", current);
      if (current != target) begin
        $error("no block of %0d lossless bits found", target);
      end
      expect_block(block);
      return block;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // DUT
  // --------------------------------------------------------------------------

  logic                clk;
  logic                rst_n;
  logic                scan_en;
  logic                pass_start;
  logic [1:0]          pass_step;
  logic                pass_limited;
  logic                unit_valid;
  logic [SPC*10-1:0]   unit_samples;
  logic                can_start;
  logic                hdr_valid;
  logic                hdr_ready;
  logic [31:0]         hdr_data;
  logic                out_valid;
  logic                out_ready;
  logic [63:0]         out_data;
  logic                out_last;

  lane_coder #(
    .SAMPLES_PER_CYCLE (SPC),
    .FIFO_URGENT       (URGENT_LEVEL)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_step    (pass_step),
    .pass_limited (pass_limited),
    .unit_valid   (unit_valid),
    .unit_samples (unit_samples),
    .can_start    (can_start),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  Block sent [$];
  Block send_queue [$];
  Block closing [$];
  int   received;
  int   failed_blocks;
  int   errors;
  int   gap_percent;
  int   start_delay_percent;
  int   cycle;
  int   last_unit_cycle [$];
  int   held_off_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 200000) begin
      $display("can_start %b hdr_valid %b out_valid %b fifo %0d", can_start, hdr_valid, out_valid,
               dut.fifo_count);
      $fatal(1, "watchdog: no end after %0d cycles, %0d of %0d blocks received",
             cycle, received, sent.size());
    end
  end

  // Inputs change on the falling edge, away from the DUT's sampling edge
  task automatic send_block(Block block);
    send_units(block, UNITS);
  endtask

  task automatic send_units(Block block, int count);
    while (!can_start) begin
      held_off_cycles++;
      @(negedge clk);
    end
    pass_start   = 1'b1;
    pass_step    = 2'(block.step);
    pass_limited = block.limited;
    sent.push_back(block);
    closing.push_back(block);
    for (int u = 0; u < count; u++) begin
      // The first unit may come with pass_start or later, others after gaps
      while (int'($urandom_range(0, 99)) < ((u == 0) ? start_delay_percent : gap_percent)) begin
        unit_valid = 1'b0;
        @(negedge clk);
        pass_start = 1'b0;
      end
      unit_valid = 1'b1;
      for (int j = 0; j < SPC; j++) begin
        unit_samples[10*j +: 10] = 10'(block.samples[u * SPC + j]);
      end
      if (u == UNITS - 1) begin
        last_unit_cycle.push_back(cycle);
      end
      @(negedge clk);
      pass_start = 1'b0;
    end
    unit_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Monitor and checks
  // --------------------------------------------------------------------------

  int   words_in_block;
  byte  got_bytes [$];
  bit   header_taken;
  int   ready_percent;
  int   first_word_latency [$];
  int   fifo_peak;
  int   stall_until;
  bit   stall_output;

  assign stall_output = cycle < stall_until;

  int urgent_cycles;

  always @(posedge clk) begin
    if (rst_n && dut.fifo_urgent && dut.read_request) begin
      urgent_cycles <= urgent_cycles + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.fifo_count) > fifo_peak) begin
        fifo_peak <= int'(dut.fifo_count);
      end
    end
  end

  always @(posedge clk) begin
    hdr_ready <= !stall_output && int'($urandom_range(0, 99)) < ready_percent;
    out_ready <= !stall_output && int'($urandom_range(0, 99)) < ready_percent;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      words_in_block = 0;
      got_bytes.delete();
      header_taken <= 1'b0;
    end
    if (rst_n && hdr_valid && hdr_ready) begin
      if (header_taken) begin
        $error("second header before the last word of block %0d", received);
        errors++;
      end
      if (received >= sent.size()) begin
        $error("header with no block sent");
        errors++;
      end else if (hdr_data !== sent[received].header) begin
        $error("block %0d (%s): header %h, expected %h", received, sent[received].name,
               hdr_data, sent[received].header);
        errors++;
      end
      header_taken <= 1'b1;
    end
    if (rst_n && out_valid && out_ready) begin
      if (!header_taken) begin
        $error("payload word before its header");
        errors++;
      end
      if (words_in_block == 0 && received < last_unit_cycle.size()) begin
        first_word_latency.push_back(cycle - last_unit_cycle[received]);
      end
      for (int i = 0; i < 8; i++) begin
        got_bytes.push_back(out_data[8*i +: 8]);
      end
      words_in_block++;
      if (out_last) begin
        int before_check;
        before_check = errors;
        check_block();
        if (errors != before_check) begin
          failed_blocks++;
        end
        words_in_block = 0;
        got_bytes.delete();
        header_taken <= 1'b0;
        received++;
      end
    end
  end

  // Both candidate streams of every pass, as the packers write them
  bit [63:0] packer_words [2][$];
  int        passes_closed;

  task automatic take_pushes(int candidate, bit [1:0] valid, bit [127:0] data, bit flush, bit done,
                             bit [13:0] length);
    int first_new;
    first_new = done ? (flush ? 1 : 0) : 0;
    if (done) begin
      for (int p = 0; p < first_new; p++) begin
        if (valid[p]) packer_words[candidate].push_back(data[64*p +: 64]);
      end
      check_streams(candidate, length);
    end
    for (int p = first_new; p < 2; p++) begin
      if (valid[p]) packer_words[candidate].push_back(data[64*p +: 64]);
    end
  endtask

  task automatic check_streams(int candidate, bit [13:0] length);
    Block block;
    if (closing.size() == 0) begin
      $error("a pass closed with no block started");
      errors++;
      return;
    end
    block = closing[0];
    if (candidate == 1 && $test$plusargs("print_lengths")) begin
      $display("LENGTHS %s lossless %0d lossy %0d", block.name, block.stream_length[0],
               block.stream_length[1]);
    end
    if (int'(length) != block.stream_length[candidate]) begin
      $error("%s: candidate %0d length %0d, expected %0d", block.name, candidate, length,
             block.stream_length[candidate]);
      errors++;
    end
    if (packer_words[candidate].size() != block.stream_words[candidate].size()) begin
      $error("%s: candidate %0d stored %0d words, expected %0d", block.name, candidate,
             packer_words[candidate].size(), block.stream_words[candidate].size());
      errors++;
    end else begin
      for (int w = 0; w < packer_words[candidate].size(); w++) begin
        if (packer_words[candidate][w] !== block.stream_words[candidate][w]) begin
          $error("%s: candidate %0d word %0d is %h, expected %h", block.name, candidate, w,
                 packer_words[candidate][w], block.stream_words[candidate][w]);
          errors++;
          break;
        end
      end
    end
    packer_words[candidate].delete();
    if (candidate == 1) begin
      void'(closing.pop_front());
      passes_closed++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      packer_words[0].delete();
      packer_words[1].delete();
    end else begin
      take_pushes(0, 2'(dut.lossless_push_valid), 128'(dut.lossless_push_data),
                  dut.u_lossless_packer.flush_valid, dut.lossless_done, dut.lossless_length);
      take_pushes(1, 2'(dut.lossy_push_valid), 128'(dut.lossy_push_data),
                  dut.u_lossy_packer.flush_valid, dut.lossy_done, dut.lossy_length);
    end
  end

  task automatic check_block();
    Block block;
    block = sent[received];
    if (got_bytes.size() != block.slot.size()) begin
      $error("block %0d (%s): %0d payload bytes, expected %0d", received, block.name,
             got_bytes.size(), block.slot.size());
      errors++;
      return;
    end
    for (int i = 0; i < got_bytes.size(); i++) begin
      if (got_bytes[i] !== block.slot[i]) begin
        $error("block %0d (%s): byte %0d is %h, expected %h", received, block.name, i,
               got_bytes[i], block.slot[i]);
        errors++;
        return;
      end
    end
  endtask

  task automatic wait_all(int limit);
    int waited;
    waited = 0;
    while (received < sent.size() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received < sent.size()) begin
      $error("timeout: %0d of %0d blocks received", received, sent.size());
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Model cases: beats give the samples, the expected image gives the step
  // --------------------------------------------------------------------------

  localparam int CASE_BLOCKS = 256;

  // Step from the luma edge energy and the motion vector
  function automatic int edge_step(int samples [384], bit [63:0] tag, bit [63:0] threshold1,
                                   bit [63:0] threshold2, bit [63:0] threshold3, bit limited);
    longint sum_x;
    longint sum_y;
    longint weight_x;
    longint weight_y;
    longint energy;
    int     mx;
    int     my;
    sum_x = 0;
    sum_y = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        int p00;
        int p01;
        int p10;
        int p11;
        int gx;
        int gy;
        p00 = samples[(2 * i) * 16 + 2 * j];
        p01 = samples[(2 * i) * 16 + 2 * j + 1];
        p10 = samples[(2 * i + 1) * 16 + 2 * j];
        p11 = samples[(2 * i + 1) * 16 + 2 * j + 1];
        gx  = (p00 + p10) - (p01 + p11);
        gy  = (p00 + p01) - (p10 + p11);
        sum_x += longint'(gx * gx);
        sum_y += longint'(gy * gy);
      end
    end
    mx = int'($signed(tag[29:18]));
    my = int'($signed(tag[41:30]));
    mx = mx < 0 ? -mx : mx;
    my = my < 0 ? -my : my;
    weight_x = longint'(mx * mx) * ((mx > 8) ? 2 : 1);
    weight_y = longint'(my * my) * ((my > 8) ? 2 : 1);
    energy   = (sum_x * weight_x + sum_y * weight_y) >>> 10;
    if (energy > 64'hFFFF_FFFF) begin
      energy = 64'hFFFF_FFFF;
    end
    if (limited) begin
      return 0;
    end
    return int'(energy >= longint'(threshold1[31:0])) + int'(energy >= longint'(threshold2[31:0]))
         + int'(energy >= longint'(threshold3[31:0]));
  endfunction

  bit [191:0]  case_beats [CASE_BLOCKS * 48];
  bit [1951:0] case_expect [CASE_BLOCKS];
  bit [63:0]   case_config [16];

  task automatic load_case(string directory, string name, output int loaded);
    int          fd;
    int          count;
    loaded = 0;
    fd = $fopen({directory, "/", name, ".cfg.hex"}, "r");
    if (fd == 0) begin
      $error("case %s not found in %s", name, directory);
      errors++;
      return;
    end
    $fclose(fd);
    $readmemh({directory, "/", name, ".cfg.hex"}, case_config);
    count = int'(case_config[0]);
    if (int'(case_config[7]) != SPC) begin
      $error("case %s was made for %0d samples a cycle", name, int'(case_config[7]));
      errors++;
      return;
    end
    if (count > CASE_BLOCKS) begin
      $error("case %s has %0d blocks, more than %0d", name, count, CASE_BLOCKS);
      errors++;
      return;
    end
    $readmemh({directory, "/", name, ".beats.hex"}, case_beats, 0, count * 48 - 1);
    $readmemh({directory, "/", name, ".expect.hex"}, case_expect, 0, count - 1);
    for (int n = 0; n < count; n++) begin
      Block block;
      Block check;
      block = new();
      block.name = $sformatf("%s[%0d]", name, n);
      for (int b = 0; b < 48; b++) begin
        for (int i = 0; i < 8; i++) begin
          block.samples[8 * b + i] = int'(case_beats[48 * n + b][16*i +: 10]);
        end
      end
      block.header  = case_expect[n][1951:1920];
      block.limited = block.header[16];
      block.step    = edge_step(block.samples, case_beats[48 * n][191:128], case_config[4],
                                case_config[5], case_config[6], block.limited);
      if (block.header[11] && int'(block.header[13:12]) != block.step) begin
        $error("%s: step %0d from the edge energy, header has %0d", block.name, block.step,
               int'(block.header[13:12]));
        errors++;
      end
      for (int i = 0; i < (int'(block.header[10:0]) + 63) / 64 * 8; i++) begin
        block.slot.push_back(case_expect[n][1919 - 8 * i -: 8]);
      end

      // The testbench reference must agree with the model
      check = new();
      check.samples = block.samples;
      check.step    = block.step;
      check.limited = block.limited;
      Reference::expect_block(check);
      block.stream_length = check.stream_length;
      block.stream_words  = check.stream_words;
      if (check.header != block.header || check.slot.size() != block.slot.size()) begin
        $error("%s: testbench reference disagrees with the model (header %h, expected %h)",
               block.name, check.header, block.header);
        errors++;
      end else begin
        foreach (check.slot[i]) begin
          if (check.slot[i] != block.slot[i]) begin
            $error("%s: testbench reference disagrees with the model at byte %0d", block.name, i);
            errors++;
            break;
          end
        end
      end
      send_queue.push_back(block);
    end
    loaded = count;
  endtask

  task automatic send_all();
    while (send_queue.size() > 0) begin
      send_block(send_queue.pop_front());
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  string kinds [7] = '{"smooth", "noise", "flat", "extreme", "front", "grain", "edges"};

  function automatic int mean(int values [$]);
    int sum;
    sum = 0;
    foreach (values[i]) sum += values[i];
    return values.size() == 0 ? 0 : sum / values.size();
  endfunction

  function automatic int peak(int values [$]);
    int top;
    top = 0;
    foreach (values[i]) if (values[i] > top) top = values[i];
    return top;
  endfunction

  initial begin
    string case_directory;
    string case_names;
    int    seed;
    int    stall_cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("lane coder testbench, %0d samples a cycle, seed %0d", SPC, seed);

    rst_n               = 1'b0;
    scan_en             = 1'b0;
    pass_start          = 1'b0;
    pass_step           = 2'd0;
    pass_limited        = 1'b0;
    unit_valid          = 1'b0;
    unit_samples        = '0;
    stall_until         = 0;
    ready_percent       = 100;
    gap_percent         = 0;
    start_delay_percent = 0;
    cycle               = 0;
    received            = 0;
    failed_blocks       = 0;
    errors              = 0;
    words_in_block      = 0;
    header_taken        = 1'b0;
    held_off_cycles     = 0;
    fifo_peak           = 0;
    passes_closed       = 0;
    urgent_cycles       = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // 1: every kind back to back, ports always ready
    for (int n = 0; n < 14; n++) begin
      send_queue.push_back(Reference::make_block(kinds[n % 7], n % 4, n % 3 == 0));
    end
    send_queue.push_back(Reference::make_block("front", 0, 1'b0));
    send_queue.push_back(Reference::make_block("noise", 3, 1'b0));
    send_queue.push_back(Reference::make_block("front", 0, 1'b0));
    send_queue.push_back(Reference::make_length_block(SLOT_BITS, 2));
    send_queue.push_back(Reference::make_length_block(SLOT_BITS + 1, 1));
    send_all();
    wait_all(2000);
    $display("FIGURE first_word_latency_mean %0d", mean(first_word_latency));
    $display("FIGURE first_word_latency_max %0d", peak(first_word_latency));
    $display("FIGURE fifo_peak_back_to_back %0d", fifo_peak);
    if (urgent_cycles != 0 && !URGENT_LOWERED) begin
      $error("the write FIFO took the port from a read-out running at full rate");
      errors++;
    end

    // 2: gaps in the units and random port stalls
    gap_percent         = 20;
    start_delay_percent = 30;
    ready_percent       = 60;
    for (int n = 0; n < 8; n++) begin
      send_queue.push_back(Reference::make_block(kinds[$urandom_range(0, 6)], int'($urandom_range(0, 3)),
                                      1'($urandom_range(0, 1))));
    end
    send_all();
    wait_all(20000);

    // 3: a long output stall holds off the next passes through can_start
    gap_percent         = 0;
    start_delay_percent = 0;
    ready_percent       = 100;
    held_off_cycles     = 0;
    stall_until = cycle + 3 * UNITS;
    for (int n = 0; n < 5; n++) begin
      send_queue.push_back(Reference::make_block(kinds[(n + 3) % 7], int'($urandom_range(0, 3)), 1'b0));
    end
    send_all();
    wait_all(20000);
    if (held_off_cycles == 0) begin
      $error("can_start never held a pass off during the output stall");
      errors++;
    end
    $display("FIGURE held_off_cycles %0d", held_off_cycles);

    // 4: reset in mid-traffic, with a pass and a read-out under way, then a
    // pass that starts in the first cycle after the reset
    begin
      int kept;
      send_queue.push_back(Reference::make_block("noise", 3, 1'b0));
      send_all();
      stall_until = cycle + UNITS;
      send_units(Reference::make_block("smooth", 1, 1'b0), UNITS / 2);
      repeat (3) @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      kept = received;
      closing.delete();
      while (sent.size() > kept) begin
        void'(sent.pop_back());
      end
      while (last_unit_cycle.size() > kept) begin
        void'(last_unit_cycle.pop_back());
      end
      rst_n = 1'b1;
      if (!can_start) begin
        $error("can_start low in the first cycle after reset");
        errors++;
      end
      for (int n = 0; n < 3; n++) begin
        send_queue.push_back(Reference::make_block(kinds[n + 1], n, 1'b1));
      end
      send_all();
      wait_all(5000);
    end

    // 5: model cases named on the command line
    if ($value$plusargs("cases=%s", case_directory)) begin
      if (!$value$plusargs("case_names=%s", case_names)) begin
        case_names = "trace";
      end
      begin
        int loaded;
        int start;
        string name;
        start = 0;
        for (int i = 0; i <= case_names.len(); i++) begin
          if (i == case_names.len() || case_names[i] == ",") begin
            name = case_names.substr(start, i - 1);
            load_case(case_directory, name, loaded);
            $display("case %s: %0d blocks", name, loaded);
            start = i + 1;
          end
        end
      end
      ready_percent = 80;
      send_all();
      wait_all(50000);
    end

    repeat (20) @(posedge clk);
    $display("FIGURE urgent_write_cycles %0d", urgent_cycles);
    if (URGENT_LOWERED && urgent_cycles == 0) begin
      $error("the lowered urgent level was never reached");
      errors++;
    end
    $display("passes with both streams checked %0d", passes_closed);
    $display("blocks %0d, errors %0d", received, errors);
    $display("%0d passed, %0d failed", received - failed_blocks, failed_blocks);
    if (errors != 0) begin
      $error("lane_coder testbench failed");
    end
    $finish;
  end

endmodule
