// ============================================================================
// rfc_lane.sv : behavioural lane stand-in for the spine testbench
// ============================================================================

module rfc_lane
  import spine_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [79:0] in_data,
  input  logic [23:0] in_mv,
  output logic        in_ready,
  input  logic        lim_valid,
  input  logic        lim_zero,
  input  logic [95:0] cfg_thresh,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [31:0] hdr_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int SAMPLES_PER_CYCLE = rfc_params_pkg::SAMPLES_PER_CYCLE;
  localparam int CODE_DELAY        = 40;

  // Reset pin register, then one register for the units, so the units
  // leave reset on the second edge after rst_n rises at the pins
  logic reset_pin_n;
  logic units_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    units_rst_n <= reset_pin_n;
  end

  // Port registers, as in the lane
  logic        in_valid_q;
  logic        in_first_q;
  logic [79:0] in_data_q;
  logic [23:0] in_mv_q;
  logic        lim_valid_q;
  logic        lim_zero_q;
  logic        out_ready_q;
  logic        hdr_ready_q;

  always_ff @(posedge clk) begin
    if (!units_rst_n) begin
      in_valid_q  <= 1'b0;
      in_first_q  <= 1'b0;
      lim_valid_q <= 1'b0;
      out_ready_q <= 1'b0;
      hdr_ready_q <= 1'b0;
    end else begin
      in_valid_q  <= in_valid;
      in_first_q  <= in_valid && in_first;
      lim_valid_q <= lim_valid;
      out_ready_q <= out_ready;
      hdr_ready_q <= hdr_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q  <= in_data;
    in_mv_q    <= in_mv;
    lim_zero_q <= lim_zero;
  end

  int          lane;
  int          beat;
  int          block;
  int          done_blocks;
  int          ready_cycle [$];
  logic [31:0] header_queue [$];
  int          word_queue [$];
  int          words_left;
  logic [63:0] hash;
  logic [1:0]  ready_seen;
  int          units_cycles;

  assign scan_out = scan_in;

  always @(negedge clk) begin
    if (!units_rst_n) begin
      beat        = 0;
      block       = 0;
      done_blocks = 0;
      ready_cycle.delete();
      header_queue.delete();
      word_queue.delete();
      lane_block_count[lane] = 0;
      lane_lim_count[lane]   = 0;
    end else begin
      if (lim_valid_q) begin
        if (lane_lim_count[lane] != block || beat > 32) begin
          $error("lane %0d: limit for block %0d arrived at beat %0d", lane, block, beat);
          lane_errors++;
        end
        lane_block_lim[lane][lane_lim_count[lane]] = lim_zero_q;
        lane_lim_count[lane]++;
        if (read_cycles.size() == 0) begin
          $error("lane %0d: limit with no map read", lane);
          lane_errors++;
        end else begin
          if (cycle - read_cycles[0] > lim_delay_max) begin
            lim_delay_max = cycle - read_cycles[0];
          end
          void'(read_cycles.pop_front());
        end
      end
      if (in_valid_q) begin
        if (in_first_q != (beat == 0)) begin
          $error("lane %0d: in_first on beat %0d", lane, beat);
          lane_errors++;
        end
        if (beat == 0) begin
          hash = '0;
          lane_block_mv[lane][block]    = in_mv_q;
          lane_block_first[lane][block] = cycle;
        end
        hash = hash_step(hash, in_data_q);
        beat++;
        if (beat == 48) begin
          lane_block_hash[lane][block] = hash;
          ready_cycle.push_back(cycle + CODE_DELAY);
          beat = 0;
          block++;
          lane_block_count[lane] = block;
        end
      end
    end
  end

  // Header and payload. mv_x bit 0 selects lossy and bits 3:1 the words.
  logic [23:0] mv;
  logic        lim;

  always @(negedge clk) begin
    if (units_rst_n && ready_cycle.size() > 0 && cycle >= ready_cycle[0]) begin
      mv  = lane_block_mv[lane][done_blocks];
      lim = lane_block_lim[lane][done_blocks];
      header_queue.push_back({1'b1, 14'd0, lim, 2'(SAMPLES_PER_CYCLE / 2), 2'd0, mv[0], 11'(64 * (1 + mv[3:1]))});
      word_queue.push_back(1 + mv[3:1]);
      void'(ready_cycle.pop_front());
      done_blocks++;
    end
  end

  // The lane takes a header or a word from its coder only on the registered
  // ready, and every valid cycle at the pins is a transfer.
  always @(posedge clk) begin
    if (!units_rst_n) begin
      in_ready   <= 1'b0;
      hdr_valid  <= 1'b0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      words_left = 0;
    end else begin
      in_ready  <= (beat == 0) && !in_valid_q && (ready_cycle.size() < 2);
      hdr_valid <= 1'b0;
      out_valid <= 1'b0;
      if (words_left > 0) begin
        if (out_ready_q) begin
          out_valid <= 1'b1;
          out_data  <= {32'(lane), 32'(words_left)};
          out_last  <= (words_left == 1);
          words_left--;
        end else begin
          lane_credit_wait[lane]++;
        end
      end else if (hdr_ready_q && header_queue.size() > 0) begin
        hdr_valid  <= 1'b1;
        hdr_data   <= header_queue.pop_front();
        words_left = word_queue.pop_front();
      end
    end
  end

  // A first beat must follow in_ready seen high two cycles before
  always @(posedge clk) begin
    if (!units_rst_n) begin
      units_cycles = 0;
    end else begin
      if (units_cycles >= 2 && in_valid && in_first && !ready_seen[1]) begin
        $error("lane %0d: first beat without in_ready two cycles before", lane);
        lane_errors++;
      end
      units_cycles++;
    end
    ready_seen <= {ready_seen[0], in_ready};
  end

  // The lane number comes from the instance name, u_lane0 to u_lane3.
  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_lane") begin
        lane = path.getc(index + 6) - "0";
      end
    end
    if (lane < 0 || lane > 3) begin
      $fatal(1, "lane stand-in under an unexpected name %s", path);
    end
  end

endmodule
