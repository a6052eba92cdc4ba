// ============================================================================
// lossy_path.sv : closed-loop prediction, LSB drop and sub-block cap
// ============================================================================

module lossy_path
  import coder_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 2,
  parameter int TAG_BITS          = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  logic [SAMPLES_PER_CYCLE*10-1:0]   in_samples,
  input  logic                              in_chroma,
  input  logic [3:0]                        in_row,
  input  logic [3:0]                        in_column,
  input  logic                              in_first,
  input  logic [1:0]                        in_step,
  input  logic [TAG_BITS-1:0]               in_tag,

  output logic                              out_valid,
  output logic [SAMPLES_PER_CYCLE*10-1:0]   out_magnitude,
  output logic [SAMPLES_PER_CYCLE-1:0]      out_negative,
  output logic [SAMPLES_PER_CYCLE-1:0]      out_coded,
  output logic [2:0]                        out_order,
  output logic [TAG_BITS-1:0]               out_tag
);

  localparam int SPC          = SAMPLES_PER_CYCLE;
  localparam int HISTORY      = 33;
  localparam int CANDIDATES   = 5;
  localparam int SUBBLOCKS    = 4;

  // --------------------------------------------------------------------------
  // Stage 1: T = S + h and position flags
  // --------------------------------------------------------------------------

  logic                s1_valid;
  prepared_t           s1_prep [SPC];
  logic                s1_chroma;
  logic                s1_mid;
  logic                s1_force_vertical;
  logic                s1_force_left;
  logic                s1_left_exists;
  logic                s1_top_exists;
  logic                s1_top_shift;
  logic [SPC-1:0]      s1_last_column;
  logic                s1_first;
  logic                s1_same_subblock;
  logic [1:0]          s1_subblock;
  logic                s1_subblock_row_start;
  logic [1:0]          s1_step;
  logic [TAG_BITS-1:0] s1_tag;

  logic [3:0]          in_last_column;

  assign in_last_column = in_chroma ? 4'd7 : 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      s1_prep[j]        <= prepare(in_samples[10*j +: 10], in_step);
      s1_last_column[j] <= (in_column + 4'(j)) == in_last_column;
    end
    s1_chroma             <= in_chroma;
    s1_mid                <= (in_row == 4'd0) && (in_column == 4'd0);
    s1_force_vertical     <= in_column == 4'd0;
    s1_force_left         <= (in_row == 4'd0) && (in_column != 4'd0);
    s1_left_exists        <= (in_row != 4'd0) && (in_column >= 4'd2);
    s1_top_exists         <= in_row >= 4'd2;
    s1_top_shift          <= in_column == in_last_column;
    s1_first              <= in_first;
    s1_same_subblock      <= (SPC < 4) && (in_column[1:0] != 2'd0);
    s1_subblock           <= in_column[3:2];
    s1_subblock_row_start <= in_row[1:0] == 2'd0;
    s1_step               <= in_step;
    s1_tag                <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Reconstruction history, newest sample at index 0
  // --------------------------------------------------------------------------

  logic [9:0] history [HISTORY];
  logic [9:0] recon [SPC];
  logic       s2_valid;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int i = 0; i < HISTORY; i++) begin
        if (i < SPC) begin
          history[i] <= recon[SPC-1-i];
        end else begin
          history[i] <= history[i-SPC];
        end
      end
    end
  end

  // Neighbours for stage 2. While the previous unit is still in stage 3 its
  // samples are not yet in the history, so every tap sits SPC places nearer.
  function automatic int tap_index(input int offset);
    tap_index = (offset < SPC) ? 0 : offset - SPC;
  endfunction

  function automatic logic [9:0] history_tap(input logic [5:0] offset_luma,
                                             input logic [5:0] offset_chroma,
                                             input logic chroma,
                                             input logic previous_pending);
    logic [9:0] luma_value;
    logic [9:0] chroma_value;
    luma_value   = previous_pending ? history[tap_index(int'(offset_luma))] : history[offset_luma];
    chroma_value = previous_pending ? history[tap_index(int'(offset_chroma))] : history[offset_chroma];
    history_tap  = chroma ? chroma_value : luma_value;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 2: candidates that do not depend on the previous unit
  // --------------------------------------------------------------------------

  logic [9:0]  top_b [SPC];
  logic [9:0]  top_c [SPC];
  logic [9:0]  top_d [SPC];
  logic [9:0]  left_top_outer;
  logic [9:0]  left_top_inner;
  logic [9:0]  block_top_left;
  logic [9:0]  block_top_right;
  logic [9:0]  block_bottom_left;
  logic [9:0]  block_bottom_right;

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      top_b[j] = history_tap(6'(15 - j), 6'(7 - j), s1_chroma, s2_valid);
      top_c[j] = history_tap(6'(16 - j), 6'(8 - j), s1_chroma, s2_valid);
      top_d[j] = history_tap(6'(14 - j), 6'(6 - j), s1_chroma, s2_valid);
      if (s1_mid) begin
        top_b[j] = 10'(MID);
      end
      if (s1_last_column[j]) begin
        top_d[j] = top_b[j];
      end
    end
    left_top_outer = history_tap(6'(17), 6'(9), s1_chroma, s2_valid);
    left_top_inner = history_tap(6'(16), 6'(8), s1_chroma, s2_valid);
    if (s1_top_shift) begin
      block_top_left     = history_tap(6'(32), 6'(16), s1_chroma, s2_valid);
      block_top_right    = history_tap(6'(31), 6'(15), s1_chroma, s2_valid);
      block_bottom_left  = history_tap(6'(16), 6'(8), s1_chroma, s2_valid);
      block_bottom_right = history_tap(6'(15), 6'(7), s1_chroma, s2_valid);
    end else begin
      block_top_left     = history_tap(6'(31), 6'(15), s1_chroma, s2_valid);
      block_top_right    = history_tap(6'(30), 6'(14), s1_chroma, s2_valid);
      block_bottom_left  = history_tap(6'(15), 6'(7), s1_chroma, s2_valid);
      block_bottom_right = history_tap(6'(14), 6'(6), s1_chroma, s2_valid);
    end
  end

  // Top block direction and strength
  logic [12:0] top_gx;
  logic [12:0] top_gy;
  logic [10:0] top_a;
  logic [10:0] top_b_abs;
  logic        top_negative;

  always_comb begin
    top_gx = ({3'd0, block_top_left} + {3'd0, block_bottom_left})
           - ({3'd0, block_top_right} + {3'd0, block_bottom_right});
    top_gy = ({3'd0, block_top_left} + {3'd0, block_top_right})
           - ({3'd0, block_bottom_left} + {3'd0, block_bottom_right});
    top_a        = top_gx[12] ? 11'(-top_gx) : top_gx[10:0];
    top_b_abs    = top_gy[12] ? 11'(-top_gy) : top_gy[10:0];
    top_negative = (top_gx != 13'd0) && (top_gy != 13'd0) && (top_gx[12] != top_gy[12]);
  end

  candidate_t          s2_candidate [SPC][CANDIDATES];
  prepared_t           s2_prep [SPC];
  logic [12:0]         s2_average_positive [SPC];
  logic [12:0]         s2_average_negative [SPC];
  logic [9:0]          s2_top_c [SPC];
  logic [12:0]         s2_left_difference;
  logic [12:0]         s2_left_sum;
  direction_t          s2_top_direction;
  logic [11:0]         s2_top_strength;
  logic                s2_top_exists;
  logic                s2_left_exists;
  logic                s2_force_vertical;
  logic                s2_force_left;
  logic                s2_first;
  logic                s2_same_subblock;
  logic [1:0]          s2_subblock;
  logic                s2_subblock_row_start;
  logic [1:0]          s2_step;
  logic [TAG_BITS-1:0] s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      s2_candidate[j][DIR_45]  <= single_candidate(top_d[j], s1_prep[j], s1_step);
      s2_candidate[j][DIR_67]  <= average_candidate(top_b[j], top_d[j], s1_prep[j], s1_step);
      s2_candidate[j][DIR_90]  <= single_candidate(top_b[j], s1_prep[j], s1_step);
      s2_candidate[j][DIR_112] <= average_candidate(top_b[j], top_c[j], s1_prep[j], s1_step);
      s2_candidate[j][DIR_135] <= single_candidate(top_c[j], s1_prep[j], s1_step);
      s2_prep[j]               <= s1_prep[j];
      s2_average_positive[j]   <= s1_prep[j].t2 - {3'd0, top_c[j]};
      s2_average_negative[j]   <= s1_prep[j].t2_minus - {3'd0, top_c[j]};
      s2_top_c[j]              <= top_c[j];
    end
    s2_left_difference    <= {3'd0, left_top_outer} - {3'd0, left_top_inner};
    s2_left_sum           <= {3'd0, left_top_outer} + {3'd0, left_top_inner};
    s2_top_direction      <= edge_direction(top_a, top_b_abs, top_negative);
    s2_top_strength       <= {1'b0, top_a} + {1'b0, top_b_abs};
    s2_top_exists         <= s1_top_exists;
    s2_left_exists        <= s1_left_exists;
    s2_force_vertical     <= s1_force_vertical;
    s2_force_left         <= s1_force_left;
    s2_first              <= s1_first;
    s2_same_subblock      <= s1_same_subblock;
    s2_subblock           <= s1_subblock;
    s2_subblock_row_start <= s1_subblock_row_start;
    s2_step               <= s1_step;
    s2_tag                <= s1_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 3: the loop on the previous unit's reconstruction
  // --------------------------------------------------------------------------

  logic [9:0]  left_value;
  logic [9:0]  left_outer_value;
  logic [12:0] left_gx;
  logic [12:0] left_gy;
  logic [10:0] left_a;
  logic [10:0] left_b;
  logic        left_negative;
  direction_t  left_direction;
  logic [11:0] left_strength;
  direction_t  direction;

  assign left_value       = history[0];
  assign left_outer_value = history[1];

  // Left block edge vector from its registered top row. Both signs of gx and
  // gy are formed side by side, so no negation follows the adders in the loop.
  logic [10:0] left_gx_negated;
  logic [10:0] left_gy_negated;

  always_comb begin
    left_gx         = s2_left_difference + {3'd0, left_outer_value} - {3'd0, left_value};
    left_gx_negated = 11'({3'd0, left_value} - {3'd0, left_outer_value} - s2_left_difference);
    left_gy         = s2_left_sum - {3'd0, left_outer_value} - {3'd0, left_value};
    left_gy_negated = 11'({3'd0, left_outer_value} + {3'd0, left_value} - s2_left_sum);
    left_a          = left_gx[12] ? left_gx_negated : left_gx[10:0];
    left_b          = left_gy[12] ? left_gy_negated : left_gy[10:0];
    left_negative   = (left_gx != 13'd0) && (left_gy != 13'd0) && (left_gx[12] != left_gy[12]);
    left_direction  = edge_direction(left_a, left_b, left_negative);
    left_strength   = {1'b0, left_a} + {1'b0, left_b};
  end

  // Direction of the unit
  always_comb begin
    if (s2_force_vertical) begin
      direction = DIR_90;
    end else if (s2_force_left) begin
      direction = DIR_180;
    end else if (s2_top_exists && (!s2_left_exists || s2_top_strength >= left_strength)) begin
      direction = s2_top_direction;
    end else if (s2_left_exists) begin
      direction = left_direction;
    end else begin
      direction = DIR_180;
    end
  end

  // Order and cap from the previous unit
  logic [9:0]          previous_magnitude [SPC];
  logic [SPC-1:0]      previous_coded;
  logic [2:0]          previous_order;
  logic [6:0]          previous_used;
  logic [1:0]          previous_subblock;
  logic [6:0]          subblock_used [SUBBLOCKS];

  logic [6:0]          previous_length;
  logic [6:0]          used_after;
  logic                order_up;
  logic                order_down;
  logic [2:0]          order;
  logic [6:0]          used;
  logic [4:0]          cap_length;
  logic [SPC-1:0]      coded;

  always_comb begin
    previous_length = 7'd0;
    order_up        = 1'b0;
    order_down      = 1'b1;
    for (int j = 0; j < SPC; j++) begin
      if (previous_coded[j]) begin
        previous_length = previous_length + {2'b00, code_length(previous_magnitude[j], previous_order)};
        order_up        = order_up | order_rise(previous_magnitude[j], previous_order);
        order_down      = order_down & order_fall(previous_magnitude[j], previous_order);
      end
    end
    used_after = previous_used + previous_length;

    if (s2_first) begin
      order = 3'(K_START);
    end else if (previous_coded != '0) begin
      order = next_order(previous_order, order_up, order_down);
    end else begin
      order = previous_order;
    end

    if (s2_same_subblock) begin
      used = used_after;
    end else if (s2_subblock_row_start) begin
      used = 7'd0;
    end else begin
      used = subblock_used[s2_subblock];
    end

    cap_length = longest_code(s2_step, order);
    for (int j = 0; j < SPC; j++) begin
      coded[j] = ({1'b0, used} + 8'(j + 1) * {3'd0, cap_length}) <= 8'(SUBBLOCK_BITS);
    end
  end

  // Candidates that need the left neighbour, then the choice
  candidate_t left_candidate [SPC];
  candidate_t diagonal_candidate [SPC];
  candidate_t chosen [SPC];

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      logic [9:0]  diagonal_average;
      logic [12:0] diagonal_positive;
      logic [12:0] diagonal_negative;
      logic [2:0]  diagonal_low;

      left_candidate[j] = single_candidate(left_value, s2_prep[j], s2_step);

      diagonal_average  = 10'(({1'b0, left_value} + {1'b0, s2_top_c[j]} + 11'd1) >> 1);
      diagonal_positive = s2_average_positive[j] - {3'd0, left_value};
      diagonal_negative = {3'd0, left_value} - s2_average_negative[j];
      diagonal_low      = diagonal_average[2:0] & step_mask(s2_step);
      diagonal_candidate[j].predict   = diagonal_average;
      diagonal_candidate[j].recon     = reconstruct(diagonal_low, s2_prep[j].t_low, s2_prep[j].r_high,
                                                    s2_prep[j].r_low, s2_prep[j].low_zero);
      diagonal_candidate[j].magnitude = 10'(((diagonal_positive[12] ? diagonal_negative : diagonal_positive)
                                             >> s2_step) >> 1);
      diagonal_candidate[j].negative  = diagonal_positive[12];

      case (direction)
        DIR_45:  chosen[j] = s2_candidate[j][DIR_45];
        DIR_67:  chosen[j] = s2_candidate[j][DIR_67];
        DIR_90:  chosen[j] = s2_candidate[j][DIR_90];
        DIR_112: chosen[j] = s2_candidate[j][DIR_112];
        DIR_135: chosen[j] = s2_candidate[j][DIR_135];
        DIR_157: chosen[j] = diagonal_candidate[j];
        default: chosen[j] = left_candidate[j];
      endcase

      recon[j] = coded[j] ? chosen[j].recon : chosen[j].predict;
    end
  end

  // Loop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_coded    <= '0;
      previous_order    <= 3'(K_START);
      previous_used     <= 7'd0;
      previous_subblock <= 2'd0;
      for (int i = 0; i < SUBBLOCKS; i++) begin
        subblock_used[i] <= 7'd0;
      end
    end else if (s2_valid) begin
      subblock_used[previous_subblock] <= used_after;
      for (int j = 0; j < SPC; j++) begin
        previous_magnitude[j] <= chosen[j].magnitude;
      end
      previous_coded    <= coded;
      previous_order    <= order;
      previous_used     <= used;
      previous_subblock <= s2_subblock;
    end
  end

  // --------------------------------------------------------------------------
  // Coded unit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      out_magnitude[10*j +: 10] <= coded[j] ? chosen[j].magnitude : 10'd0;
      out_negative[j]           <= coded[j] & chosen[j].negative;
    end
    out_coded <= coded;
    out_order <= order;
    out_tag   <= s2_tag;
  end

endmodule
