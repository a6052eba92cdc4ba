// ============================================================================
// lossless_path.sv : directional prediction on source samples
// ============================================================================

module lossless_path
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
  input  logic [TAG_BITS-1:0]               in_tag,

  output logic                              out_valid,
  output logic [SAMPLES_PER_CYCLE*10-1:0]   out_magnitude,
  output logic [SAMPLES_PER_CYCLE-1:0]      out_negative,
  output logic [SAMPLES_PER_CYCLE-1:0]      out_coded,
  output logic [2:0]                        out_order,
  output logic [TAG_BITS-1:0]               out_tag
);

  localparam int SPC     = SAMPLES_PER_CYCLE;
  localparam int HISTORY = 33;

  // --------------------------------------------------------------------------
  // Source history, newest sample at index 0
  // --------------------------------------------------------------------------

  logic [9:0] history [HISTORY];
  logic [9:0] sample [SPC];

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      sample[j] = in_samples[10*j +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < HISTORY; i++) begin
        if (i < SPC) begin
          history[i] <= sample[SPC-1-i];
        end else begin
          history[i] <= history[i-SPC];
        end
      end
    end
  end

  function automatic logic [9:0] history_tap(input logic [5:0] offset_luma,
                                             input logic [5:0] offset_chroma,
                                             input logic chroma);
    history_tap = chroma ? history[offset_chroma] : history[offset_luma];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: neighbours and edge vectors
  // --------------------------------------------------------------------------

  logic [3:0]  last_column;
  logic [9:0]  top_b [SPC];
  logic [9:0]  top_c [SPC];
  logic [9:0]  top_d [SPC];
  logic [9:0]  left_value;
  logic [9:0]  left_block [4];
  logic [9:0]  top_block [4];

  assign last_column = in_chroma ? 4'd7 : 4'd15;

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      top_b[j] = history_tap(6'(15 - j), 6'(7 - j), in_chroma);
      top_c[j] = history_tap(6'(16 - j), 6'(8 - j), in_chroma);
      top_d[j] = history_tap(6'(14 - j), 6'(6 - j), in_chroma);
      if (in_row == 4'd0) begin
        top_b[j] = 10'(MID);
      end
      if ((in_column + 4'(j)) == last_column) begin
        top_d[j] = top_b[j];
      end
    end
    left_value    = history[0];
    left_block[0] = history_tap(6'(17), 6'(9), in_chroma);
    left_block[1] = history_tap(6'(16), 6'(8), in_chroma);
    left_block[2] = history[1];
    left_block[3] = history[0];
    if (in_column == last_column) begin
      top_block[0] = history_tap(6'(32), 6'(16), in_chroma);
      top_block[1] = history_tap(6'(31), 6'(15), in_chroma);
      top_block[2] = history_tap(6'(16), 6'(8), in_chroma);
      top_block[3] = history_tap(6'(15), 6'(7), in_chroma);
    end else begin
      top_block[0] = history_tap(6'(31), 6'(15), in_chroma);
      top_block[1] = history_tap(6'(30), 6'(14), in_chroma);
      top_block[2] = history_tap(6'(15), 6'(7), in_chroma);
      top_block[3] = history_tap(6'(14), 6'(6), in_chroma);
    end
  end

  // |gx|, |gy| and the sign test of a 2x2 block
  typedef struct packed {
    logic [10:0] a;
    logic [10:0] b;
    logic        negative;
  } edge_t;

  function automatic edge_t edge_vector(input logic [9:0] top_left,
                                        input logic [9:0] top_right,
                                        input logic [9:0] bottom_left,
                                        input logic [9:0] bottom_right);
    logic [12:0] gx;
    logic [12:0] gy;
    gx = ({3'd0, top_left} + {3'd0, bottom_left}) - ({3'd0, top_right} + {3'd0, bottom_right});
    gy = ({3'd0, top_left} + {3'd0, top_right}) - ({3'd0, bottom_left} + {3'd0, bottom_right});
    edge_vector.a        = gx[12] ? 11'(-gx) : gx[10:0];
    edge_vector.b        = gy[12] ? 11'(-gy) : gy[10:0];
    edge_vector.negative = (gx != 13'd0) && (gy != 13'd0) && (gx[12] != gy[12]);
  endfunction

  logic                l1_valid;
  logic [9:0]          l1_sample [SPC];
  logic [9:0]          l1_top_b [SPC];
  logic [9:0]          l1_top_c [SPC];
  logic [9:0]          l1_top_d [SPC];
  logic [9:0]          l1_left_value;
  edge_t               l1_left_edge;
  edge_t               l1_top_edge;
  logic                l1_left_exists;
  logic                l1_top_exists;
  logic                l1_force_vertical;
  logic                l1_force_left;
  logic                l1_first;
  logic [TAG_BITS-1:0] l1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      l1_sample[j] <= sample[j];
      l1_top_b[j]  <= top_b[j];
      l1_top_c[j]  <= top_c[j];
      l1_top_d[j]  <= top_d[j];
    end
    l1_left_value     <= left_value;
    l1_left_edge      <= edge_vector(left_block[0], left_block[1], left_block[2], left_block[3]);
    l1_top_edge       <= edge_vector(top_block[0], top_block[1], top_block[2], top_block[3]);
    l1_left_exists    <= (in_row != 4'd0) && (in_column >= 4'd2);
    l1_top_exists     <= in_row >= 4'd2;
    l1_force_vertical <= in_column == 4'd0;
    l1_force_left     <= (in_row == 4'd0) && (in_column != 4'd0);
    l1_first          <= in_first;
    l1_tag            <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 2: direction and prediction
  // --------------------------------------------------------------------------

  direction_t  direction;
  logic [11:0] left_strength;
  logic [11:0] top_strength;
  logic [9:0]  predict [SPC];

  always_comb begin
    left_strength = {1'b0, l1_left_edge.a} + {1'b0, l1_left_edge.b};
    top_strength  = {1'b0, l1_top_edge.a} + {1'b0, l1_top_edge.b};
    if (l1_force_vertical) begin
      direction = DIR_90;
    end else if (l1_force_left) begin
      direction = DIR_180;
    end else if (l1_top_exists && (!l1_left_exists || top_strength >= left_strength)) begin
      direction = edge_direction(l1_top_edge.a, l1_top_edge.b, l1_top_edge.negative);
    end else if (l1_left_exists) begin
      direction = edge_direction(l1_left_edge.a, l1_left_edge.b, l1_left_edge.negative);
    end else begin
      direction = DIR_180;
    end
  end

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      logic [9:0] average_bd;
      logic [9:0] average_bc;
      logic [9:0] average_ac;
      average_bd = 10'(({1'b0, l1_top_b[j]} + {1'b0, l1_top_d[j]} + 11'd1) >> 1);
      average_bc = 10'(({1'b0, l1_top_b[j]} + {1'b0, l1_top_c[j]} + 11'd1) >> 1);
      average_ac = 10'(({1'b0, l1_left_value} + {1'b0, l1_top_c[j]} + 11'd1) >> 1);
      case (direction)
        DIR_45:  predict[j] = l1_top_d[j];
        DIR_67:  predict[j] = average_bd;
        DIR_90:  predict[j] = l1_top_b[j];
        DIR_112: predict[j] = average_bc;
        DIR_135: predict[j] = l1_top_c[j];
        DIR_157: predict[j] = average_ac;
        default: predict[j] = l1_left_value;
      endcase
    end
  end

  logic                l2_valid;
  logic [9:0]          l2_sample [SPC];
  logic [9:0]          l2_predict [SPC];
  logic                l2_first;
  logic [TAG_BITS-1:0] l2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      l2_sample[j]  <= l1_sample[j];
      l2_predict[j] <= predict[j];
    end
    l2_first <= l1_first;
    l2_tag   <= l1_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 3: residual and order
  // --------------------------------------------------------------------------

  logic [9:0] magnitude [SPC];
  logic       negative [SPC];
  logic       order_up;
  logic       order_down;
  logic [2:0] order;

  always_comb begin
    for (int j = 0; j < SPC; j++) begin
      negative[j]  = l2_predict[j] > l2_sample[j];
      magnitude[j] = negative[j] ? (l2_predict[j] - l2_sample[j]) : (l2_sample[j] - l2_predict[j]);
    end
    order_up   = 1'b0;
    order_down = 1'b1;
    for (int j = 0; j < SPC; j++) begin
      order_up   = order_up | order_rise(out_magnitude[10*j +: 10], out_order);
      order_down = order_down & order_fall(out_magnitude[10*j +: 10], out_order);
    end
    order = l2_first ? 3'(K_START) : next_order(out_order, order_up, order_down);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_order <= 3'(K_START);
    end else if (l2_valid) begin
      out_order <= order;
    end
  end

  // The magnitudes are also the previous unit's values for the order
  always_ff @(posedge clk) begin
    if (l2_valid) begin
      for (int j = 0; j < SPC; j++) begin
        out_magnitude[10*j +: 10] <= magnitude[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      out_negative[j] <= negative[j];
    end
    out_tag <= l2_tag;
  end

  assign out_coded = '1;

endmodule
