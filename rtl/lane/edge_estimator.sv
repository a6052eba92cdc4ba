// ============================================================================
// edge_estimator.sv : luma edge energy, motion weights and lossy step
// ============================================================================

module edge_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registered beats from the lane port
  input  logic        beat_valid,
  input  logic [5:0]  beat_index,
  input  logic [79:0] beat_data,
  input  logic [23:0] block_mv,

  // Configuration and map limit
  input  logic [95:0] thresholds,
  input  logic        lim_valid,
  input  logic        lim_zero,

  // Step of the next pass, held until taken
  output logic        step_valid,
  output logic [1:0]  step,
  output logic        step_limited,
  input  logic        step_take
);

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic block_start;
  logic luma_beat;
  logic odd_row;
  logic right_half;
  logic last_luma;

  assign block_start = beat_valid && (beat_index == 6'd0);
  assign luma_beat   = beat_valid && !beat_index[5];
  assign odd_row     = beat_index[1];
  assign right_half  = beat_index[0];
  assign last_luma   = (beat_index == 6'd31);

  // ==========================================================================
  // Even rows
  // ==========================================================================

  // Two registers in a line: after an even row, even_first holds its left
  // half and even_second its right half. The odd row's left beat then moves
  // the right half forward, so an odd beat always pairs with even_first.
  logic [79:0] even_first;
  logic [79:0] even_second;
  logic        even_first_clk;
  logic        even_second_clk;

  clock_gate u_even_first_gate (
    .clk       (clk),
    .en        (luma_beat && !(odd_row && right_half)),
    .scan_en   (scan_en),
    .gated_clk (even_first_clk)
  );

  clock_gate u_even_second_gate (
    .clk       (clk),
    .en        (luma_beat && !odd_row),
    .scan_en   (scan_en),
    .gated_clk (even_second_clk)
  );

  always_ff @(posedge even_first_clk) begin
    even_first <= even_second;
  end

  always_ff @(posedge even_second_clk) begin
    even_second <= beat_data;
  end

  // ==========================================================================
  // Stage A: edge vectors of four 2x2 groups
  // ==========================================================================

  // gx is the sum and gy the difference of the two diagonals p00 - p11 and
  // p10 - p01. At the first beat, which is an even row, the stage takes the
  // motion vector instead, so that the squarers also form the motion weights
  // (the square of a signed field is that of its magnitude, 2048 included).
  logic              group_valid;
  logic              group_motion;
  logic              group_last;
  logic signed [11:0] group_gx [4];
  logic signed [11:0] group_gy [4];
  logic signed [11:0] next_gx  [4];
  logic signed [11:0] next_gy  [4];
  logic              group_clk;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [10:0] diagonal;
      logic [10:0] antidiagonal;
      diagonal       = 11'(even_first[20*group +: 10]) - 11'(beat_data[20*group+10 +: 10]);
      antidiagonal   = 11'(beat_data[20*group +: 10]) - 11'(even_first[20*group+10 +: 10]);
      next_gx[group] = 12'({diagonal[10], diagonal} + {antidiagonal[10], antidiagonal});
      next_gy[group] = 12'({diagonal[10], diagonal} - {antidiagonal[10], antidiagonal});
    end
    if (block_start) begin
      next_gx    = '{default: '0};
      next_gy    = '{default: '0};
      next_gx[0] = block_mv[11:0];
      next_gy[0] = block_mv[23:12];
    end
  end

  clock_gate u_group_gate (
    .clk       (clk),
    .en        (block_start || (luma_beat && odd_row)),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_gx   <= next_gx;
    group_gy   <= next_gy;
    group_last <= last_luma;
  end

  // ==========================================================================
  // Stage B: squares, summed in pairs
  // ==========================================================================

  logic        square_valid;
  logic        square_motion;
  logic        square_last;
  logic [22:0] square_x [2];
  logic [22:0] square_y [2];
  logic        square_clk;

  clock_gate u_square_gate (
    .clk       (clk),
    .en        (group_valid || group_motion),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      square_x[pair] <= 23'(group_gx[2*pair] * group_gx[2*pair]) + 23'(group_gx[2*pair+1] * group_gx[2*pair+1]);
      square_y[pair] <= 23'(group_gy[2*pair] * group_gy[2*pair]) + 23'(group_gy[2*pair+1] * group_gy[2*pair+1]);
    end
    square_last <= group_last;
  end

  // ==========================================================================
  // Stage C: sums over the 64 groups
  // ==========================================================================

  logic [27:0] sum_x;
  logic [27:0] sum_y;
  logic        sums_done;
  logic        sum_clk;

  clock_gate u_sum_gate (
    .clk       (clk),
    .en        (square_valid || block_start),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (block_start) begin
      sum_x <= '0;
      sum_y <= '0;
    end else begin
      sum_x <= sum_x + 28'(square_x[0]) + 28'(square_x[1]);
      sum_y <= sum_y + 28'(square_y[0]) + 28'(square_y[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid   <= 1'b0;
      group_motion  <= 1'b0;
      square_valid  <= 1'b0;
      square_motion <= 1'b0;
      sums_done     <= 1'b0;
    end else begin
      group_valid   <= luma_beat && odd_row;
      group_motion  <= block_start;
      square_valid  <= group_valid;
      square_motion <= group_motion;
      if (square_valid && square_last) begin
        sums_done <= 1'b1;
      end else if (block_start) begin
        sums_done <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Motion weights
  // ==========================================================================

  // WX = mx^2, doubled where mx > 8
  logic        double_x;
  logic        double_y;
  logic [23:0] weight_x;
  logic [23:0] weight_y;
  logic [23:0] next_weight_x;
  logic [23:0] next_weight_y;
  logic        motion_clk;
  logic        weight_clk;

  clock_gate u_motion_gate (
    .clk       (clk),
    .en        (block_start),
    .scan_en   (scan_en),
    .gated_clk (motion_clk)
  );

  always_ff @(posedge motion_clk) begin
    double_x <= ($signed(block_mv[11:0]) > 12'sd8) || ($signed(block_mv[11:0]) < -12'sd8);
    double_y <= ($signed(block_mv[23:12]) > 12'sd8) || ($signed(block_mv[23:12]) < -12'sd8);
  end

  assign next_weight_x = double_x ? {square_x[0], 1'b0} : {1'b0, square_x[0]};
  assign next_weight_y = double_y ? {square_y[0], 1'b0} : {1'b0, square_y[0]};

  // ==========================================================================
  // Product engine
  // ==========================================================================

  // EX * WX + EY * WY in three digits of eight weight bits, least significant
  // first. A digit's two products are formed in one cycle and added to the
  // shifted accumulator in the next, so the multiply and the accumulation
  // overlap. The accumulator keeps only the low bits that the energy needs.
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_MULTIPLY,
    ENGINE_DRAIN,
    ENGINE_COMPARE
  } engine_state_t;

  engine_state_t engine_state;
  logic          digit;
  logic          multiply_now;
  logic          products_valid;
  logic [35:0]   product_x;
  logic [35:0]   product_y;
  logic [28:0]   product_high;
  logic [23:10]  product_low;
  logic [36:0]   accumulate;
  logic          stage_clk;
  logic          product_clk;

  // The first digit is multiplied in the cycle the sums are complete.
  assign multiply_now = (engine_state == ENGINE_MULTIPLY)
                        || ((engine_state == ENGINE_WAIT) && sums_done);

  clock_gate u_weight_gate (
    .clk       (clk),
    .en        (square_motion || multiply_now),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (square_motion) begin
      weight_x <= next_weight_x;
      weight_y <= next_weight_y;
    end else begin
      weight_x <= weight_x >> 8;
      weight_y <= weight_y >> 8;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .en        (multiply_now),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    product_x <= 36'(sum_x) * 36'(weight_x[7:0]);
    product_y <= 36'(sum_y) * 36'(weight_y[7:0]);
  end

  assign accumulate = 37'(product_high) + 37'(product_x) + 37'(product_y);

  clock_gate u_product_gate (
    .clk       (clk),
    .en        (products_valid || block_start),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (block_start) begin
      product_high <= '0;
      product_low  <= '0;
    end else begin
      product_high <= accumulate[36:8];
      product_low  <= {accumulate[7:0], product_low[23:18]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_IDLE;
      digit          <= 1'b0;
      products_valid <= 1'b0;
    end else begin
      products_valid <= multiply_now;
      if (block_start) begin
        engine_state <= ENGINE_WAIT;
      end else begin
        case (engine_state)
          ENGINE_WAIT: begin
            if (sums_done) begin
              engine_state <= ENGINE_MULTIPLY;
              digit        <= 1'b0;
            end
          end
          ENGINE_MULTIPLY: begin
            digit <= 1'b1;
            if (digit) begin
              engine_state <= ENGINE_DRAIN;
            end
          end
          ENGINE_DRAIN: begin
            engine_state <= ENGINE_COMPARE;
          end
          ENGINE_COMPARE: begin
            engine_state <= ENGINE_IDLE;
          end
          default: begin
            engine_state <= ENGINE_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Energy and step
  // ==========================================================================

  // E = min(raw >> 10, 2^32 - 1), and E >= T exactly where raw >> 10 >= T.
  logic [31:0] energy;
  logic [1:0]  level;
  logic [1:0]  level_held;
  logic        level_valid;
  logic        limit_seen;
  logic        limit_zero;

  assign energy = (product_high[28:18] != '0) ? '1 : {product_high[17:0], product_low[23:10]};
  assign level  = 2'(energy >= thresholds[31:0])
                  + 2'(energy >= thresholds[63:32])
                  + 2'(energy >= thresholds[95:64]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else if (step_take) begin
      level_valid <= 1'b0;
    end else if (engine_state == ENGINE_COMPARE) begin
      level_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_COMPARE) begin
      level_held <= level;
    end
  end

  // A map limit belongs to the next pass to start. It may arrive before the
  // block's first beat, but never before the previous pass has started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_seen <= 1'b0;
      limit_zero <= 1'b0;
    end else if (lim_valid) begin
      limit_seen <= 1'b1;
      limit_zero <= lim_zero;
    end else if (step_take) begin
      limit_seen <= 1'b0;
      limit_zero <= 1'b0;
    end
  end

  assign step_valid   = limit_seen && ((engine_state == ENGINE_COMPARE) || level_valid);
  assign step_limited = limit_zero;
  assign step         = limit_zero ? 2'd0
                        : (engine_state == ENGINE_COMPARE) ? level
                        : level_held;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once rst_n has been low on four edges in a row. A
  // gate-level run starts from random register values, the reset's own included,
  // and the other units must have been in reset with this one.
  logic [31:0] rst_n_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_seen <= {rst_n_seen[23:0], 8'hA5};
    end else if (rst_n_seen != 32'hA5A5A5A5) begin
      rst_n_seen <= '0;
    end
  end

  // The map limit arrives no later than the last luma beat.
  property limit_before_last_luma;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      (luma_beat && last_luma) |-> (limit_seen || lim_valid);
  endproperty
  assert property (limit_before_last_luma);

  property one_limit_a_pass;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      lim_valid |-> (!limit_seen || step_take);
  endproperty
  assert property (one_limit_a_pass);

  property step_taken_before_next_block;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      block_start |-> !level_valid && ((engine_state == ENGINE_IDLE) || step_take);
  endproperty
  assert property (step_taken_before_next_block);

  property take_only_valid_step;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      step_take |-> step_valid;
  endproperty
  assert property (take_only_valid_step);

endmodule
