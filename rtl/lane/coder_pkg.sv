// ============================================================================
// coder_pkg.sv : coding constants, code words and edge direction
// ============================================================================

package coder_pkg;

  // Slot and code parameters
  localparam int SLOT_BITS     = 1920;
  localparam int SLOT_WORDS    = SLOT_BITS / 64;
  localparam int SUBBLOCK_BITS = 80;
  localparam int K_START       = 2;
  localparam int K_MAX         = 7;
  localparam int MID           = 512;
  localparam int CODE_BITS     = 23;

  typedef enum logic [2:0] {
    DIR_45  = 3'd0,
    DIR_67  = 3'd1,
    DIR_90  = 3'd2,
    DIR_112 = 3'd3,
    DIR_135 = 3'd4,
    DIR_157 = 3'd5,
    DIR_180 = 3'd6
  } direction_t;

  // Quotient field length
  function automatic logic [4:0] prefix_length(input logic [9:0] quotient);
    logic [9:0] offset;
    logic [3:0] top_bit;
    if (quotient < 10'd3) begin
      prefix_length = {3'b000, quotient[1:0]} + 5'd1;
    end else begin
      offset  = quotient - 10'd2;
      top_bit = 4'd0;
      for (int i = 1; i < 10; i++) begin
        if (offset[i]) begin
          top_bit = 4'(i);
        end
      end
      prefix_length = {top_bit, 1'b0} + 5'd4;
    end
  endfunction

  // Length of a code word, LEN(x, k)
  function automatic logic [4:0] code_length(input logic [9:0] value, input logic [2:0] order);
    logic [9:0] quotient;
    quotient    = value >> order;
    code_length = prefix_length(quotient) + {2'b00, order} + {4'd0, value != 10'd0};
  endfunction

  // Code word right-aligned, sign bit last
  function automatic logic [CODE_BITS-1:0] code_word(input logic [9:0] value,
                                                     input logic [2:0] order,
                                                     input logic       negative);
    logic [9:0]           quotient;
    logic [9:0]           offset;
    logic [3:0]           top_bit;
    logic [CODE_BITS-1:0] body;
    logic [CODE_BITS-1:0] remainder;
    logic [CODE_BITS-1:0] prefix;
    quotient  = value >> order;
    remainder = CODE_BITS'(value) & ((CODE_BITS'(1) << order) - CODE_BITS'(1));
    if (quotient < 10'd3) begin
      prefix = (CODE_BITS'(1) << (quotient[1:0] + 2'd1)) - CODE_BITS'(2);
      body   = (prefix << order) | remainder;
    end else begin
      offset  = quotient - 10'd2;
      top_bit = 4'd0;
      for (int i = 1; i < 10; i++) begin
        if (offset[i]) begin
          top_bit = 4'(i);
        end
      end
      // 111, n zeros and v + 1 in n + 1 bits, then the remainder
      body = (CODE_BITS'(7) << ({top_bit, 1'b0} + 5'd1 + {2'b00, order}))
           | (CODE_BITS'(value) - (CODE_BITS'(2) << order));
    end
    if (value != 10'd0) begin
      code_word = {body[CODE_BITS-2:0], negative};
    end else begin
      code_word = body;
    end
  endfunction

  // Largest coded value for a step
  function automatic logic [9:0] largest_value(input logic [1:0] step);
    case (step)
      2'd0:    largest_value = 10'd1023;
      2'd1:    largest_value = 10'd512;
      2'd2:    largest_value = 10'd256;
      default: largest_value = 10'd128;
    endcase
  endfunction

  // Cap bound LMAX = LEN(XMAX(l), k)
  function automatic logic [4:0] longest_code(input logic [1:0] step, input logic [2:0] order);
    longest_code = code_length(largest_value(step), order);
  endfunction

  // Order after a unit, spec rule for k
  function automatic logic [2:0] next_order(input logic [2:0] order,
                                            input logic       rise,
                                            input logic       fall);
    if (rise && order != 3'(K_MAX)) begin
      next_order = order + 3'd1;
    end else if (fall && order != 3'd0) begin
      next_order = order - 3'd1;
    end else begin
      next_order = order;
    end
  endfunction

  // Value reaches 2^(k+1)
  function automatic logic order_rise(input logic [9:0] value, input logic [2:0] order);
    order_rise = (value >> order) >= 10'd2;
  endfunction

  // Twice the value stays below 2^k
  function automatic logic order_fall(input logic [9:0] value, input logic [2:0] order);
    order_fall = ({value, 1'b0} >> order) == 11'd0;
  endfunction

  // Direction from an edge vector, rules 1 to 11
  function automatic direction_t edge_direction(input logic [10:0] a,
                                                input logic [10:0] b,
                                                input logic        negative);
    logic [12:0] a_wide;
    logic [12:0] b_wide;
    a_wide = {2'b00, a};
    b_wide = {2'b00, b};
    if (b == 11'd0 && a == 11'd0) begin
      edge_direction = DIR_180;
    end else if (b == 11'd0) begin
      edge_direction = DIR_90;
    end else if (a == 11'd0) begin
      edge_direction = DIR_180;
    end else if (a_wide > (b_wide << 2)) begin
      edge_direction = DIR_90;
    end else if (!negative && a_wide > (b_wide << 1)) begin
      edge_direction = DIR_67;
    end else if (!negative && (a_wide << 1) > b_wide) begin
      edge_direction = DIR_45;
    end else if (!negative) begin
      edge_direction = DIR_180;
    end else if (a_wide >= (b_wide << 1)) begin
      edge_direction = DIR_112;
    end else if (a_wide >= b_wide) begin
      edge_direction = DIR_135;
    end else if ((a_wide << 2) >= b_wide) begin
      edge_direction = DIR_157;
    end else begin
      edge_direction = DIR_180;
    end
  endfunction

  // Source sample prepared for the step, T = S + h
  typedef struct packed {
    logic [10:0] t;          // T
    logic [12:0] t_minus;    // T - 2^l + 1, signed
    logic [12:0] t2;         // 2T
    logic [12:0] t2_minus;   // 2T - 2^(l+1) + 1, signed
    logic [2:0]  t_low;      // T mod 2^l
    logic [9:0]  r_high;     // T with the low l bits cleared, clamped to 1023
    logic [9:0]  r_low;      // the same less 2^l
    logic        low_zero;   // T < 2^l, so the lower choice clamps to 0
  } prepared_t;

  // One prediction candidate of a sample
  typedef struct packed {
    logic [9:0] predict;
    logic [9:0] recon;
    logic [9:0] magnitude;
    logic       negative;
  } candidate_t;

  function automatic logic [2:0] step_mask(input logic [1:0] step);
    step_mask = 3'((4'd1 << step) - 4'd1);
  endfunction

  function automatic prepared_t prepare(input logic [9:0] sample, input logic [1:0] step);
    logic [10:0] half;
    logic [10:0] t;
    logic [9:0]  cleared;
    half = (step == 2'd0) ? 11'd0 : (11'd1 << (step - 2'd1));
    t    = {1'b0, sample} + half;
    cleared            = t[9:0] & ~{7'd0, step_mask(step)};
    prepare.t          = t;
    prepare.t_minus    = {2'b00, t} - (13'd1 << step) + 13'd1;
    prepare.t2         = {1'b0, t, 1'b0};
    prepare.t2_minus   = {1'b0, t, 1'b0} - (13'd2 << step) + 13'd1;
    prepare.t_low      = t[2:0] & step_mask(step);
    prepare.r_high     = t[10] ? 10'd1023 : cleared;
    prepare.r_low      = cleared - (10'd1 << step);
    prepare.low_zero   = (t >> step) == 11'd0;
  endfunction

  // R = T - ((T - P) mod 2^l), clamped, from the low l bits of P alone
  function automatic logic [9:0] reconstruct(input logic [2:0] predict_low,
                                             input logic [2:0] t_low,
                                             input logic [9:0] r_high,
                                             input logic [9:0] r_low,
                                             input logic       low_zero);
    if (t_low >= predict_low) begin
      reconstruct = r_high | {7'd0, predict_low};
    end else if (low_zero) begin
      reconstruct = 10'd0;
    end else begin
      reconstruct = r_low | {7'd0, predict_low};
    end
  endfunction

  // |q| and sign from T' - P' and P' - (T' - 2^s + 1)
  function automatic logic [9:0] quotient_magnitude(input logic [12:0] positive,
                                                    input logic [12:0] negative,
                                                    input logic [1:0]  shift);
    logic [12:0] chosen;
    chosen             = positive[12] ? negative : positive;
    quotient_magnitude = 10'(chosen >> shift);
  endfunction

  // Each candidate kind reads its own half of the prepared sample, so the
  // unused-bit lint is waived for these two functions.
  /* verilator lint_off UNUSEDSIGNAL */

  // Candidate predicted by one neighbour
  function automatic candidate_t single_candidate(input logic [9:0] predict,
                                                  input prepared_t prep,
                                                  input logic [1:0] step);
    logic [12:0] positive;
    logic [12:0] negative;
    logic [2:0]  predict_low;
    positive    = {2'b00, prep.t} - {3'd0, predict};
    negative    = {3'd0, predict} - prep.t_minus;
    predict_low = predict[2:0] & step_mask(step);
    single_candidate.predict   = predict;
    single_candidate.recon     = reconstruct(predict_low, prep.t_low, prep.r_high, prep.r_low, prep.low_zero);
    single_candidate.magnitude = quotient_magnitude(positive, negative, step);
    single_candidate.negative  = positive[12];
  endfunction

  // Candidate predicted by (x + y + 1) >> 1, with q = (2T - x - y) >> (l + 1)
  function automatic candidate_t average_candidate(input logic [9:0] x,
                                                   input logic [9:0] y,
                                                   input prepared_t prep,
                                                   input logic [1:0] step);
    logic [9:0]  average;
    logic [12:0] positive;
    logic [12:0] negative;
    logic [2:0]  predict_low;
    average     = 10'(({1'b0, x} + {1'b0, y} + 11'd1) >> 1);
    positive    = prep.t2 - {3'd0, x} - {3'd0, y};
    negative    = {3'd0, x} + {3'd0, y} - prep.t2_minus;
    predict_low = average[2:0] & step_mask(step);
    average_candidate.predict   = average;
    average_candidate.recon     = reconstruct(predict_low, prep.t_low, prep.r_high, prep.r_low, prep.low_zero);
    average_candidate.magnitude = 10'(((positive[12] ? negative : positive) >> step) >> 1);
    average_candidate.negative  = positive[12];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
