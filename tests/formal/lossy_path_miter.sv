// ============================================================================
// lossy_path_miter.sv : lane coder against its mutant, s2_valid reset lost
// ============================================================================

// The lossy path is compared inside the lane coder, which orders its units
// and whose packer reads its outputs. The mutant coder differs only in its
// lossy path.
module lossy_path_miter
  import coder_pkg::*;
#(
  localparam int SPC = rfc_params_pkg::SAMPLES_PER_CYCLE
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pass_start,
  input  logic [1:0]        pass_step,
  input  logic              pass_limited,
  input  logic              unit_valid,
  input  logic [SPC*10-1:0] unit_samples,
  input  logic              hdr_ready,
  input  logic              out_ready
);

  typedef struct packed {
    logic        can_start;
    logic        hdr_valid;
    logic [31:0] hdr_data;
    logic        out_valid;
    logic [63:0] out_data;
    logic        out_last;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  lane_coder #(
    .SAMPLES_PER_CYCLE (SPC)
  ) gold (
    .clk, .rst_n, .pass_start, .pass_step, .pass_limited, .unit_valid, .unit_samples,
    .hdr_ready, .out_ready,
    .scan_en   (1'b0),
    .can_start (gold_out.can_start),
    .hdr_valid (gold_out.hdr_valid),
    .hdr_data  (gold_out.hdr_data),
    .out_valid (gold_out.out_valid),
    .out_data  (gold_out.out_data),
    .out_last  (gold_out.out_last)
  );

  lane_coder_mutant #(
    .SAMPLES_PER_CYCLE (SPC)
  ) gate (
    .clk, .rst_n, .pass_start, .pass_step, .pass_limited, .unit_valid, .unit_samples,
    .hdr_ready, .out_ready,
    .scan_en   (1'b0),
    .can_start (gate_out.can_start),
    .hdr_valid (gate_out.hdr_valid),
    .hdr_data  (gate_out.hdr_data),
    .out_valid (gate_out.out_valid),
    .out_data  (gate_out.out_data),
    .out_last  (gate_out.out_last)
  );

  // Reset two steps back and one step back, taken as high before the start
  logic rst_n_past  = 1'b1;
  logic rst_n_past2 = 1'b1;

  always_ff @(posedge clk) begin
    rst_n_past  <= rst_n;
    rst_n_past2 <= rst_n_past;
  end

  // Every lane reset lasts two edges or more
  logic assume_reset_length;
  assign assume_reset_length = !(rst_n_past2 && !rst_n_past && rst_n);

  logic check_outputs;
  assign check_outputs = gold_out == gate_out;

  // ==========================================================================
  // Lemmas
  // ==========================================================================

  // The script proves every register the same in both designs except those
  // that its proof entry lists. The mutant's s2_valid can differ on the edge
  // after a reset falls, and its history can then take one more sample. The
  // lemmas say that every later valid unit reads only history written since
  // that reset, so the two histories agree wherever they are read. They hold
  // for one sample a cycle, which the lane is built for.
  localparam int HISTORY = 33;

  if (SPC != 1) begin : g_one_sample
    $error("the lemmas assume one sample a cycle");
  end

  typedef struct packed {
    logic       chroma;
    logic [3:0] row;
    logic [3:0] column;
  } position_t;

  // Samples of its own component before a unit
  function automatic logic [8:0] depth_of(input position_t position);
    depth_of = position.chroma ? 9'({position.row, 3'd0}) + 9'(position.column)
                               : 9'({position.row, 4'd0}) + 9'(position.column);
  endfunction

  // Farthest history tap of a stage-2 value, for luma or chroma
  function automatic logic [5:0] reach_of(input logic chroma, input logic [5:0] luma,
                                          input logic [5:0] chroma_reach);
    reach_of = chroma ? chroma_reach : luma;
  endfunction

  logic       reset_seen = 1'b0;
  logic [8:0] written;
  position_t  position_s1;
  position_t  position_s2;
  position_t  position_s0;
  position_t  position_next;

  assign position_s0   = '{gold.s0_chroma, gold.s0_row, gold.s0_column};
  assign position_next = '{gold.component != 2'd0, gold.row, gold.column};

  always_ff @(posedge clk) begin
    position_s1 <= position_s0;
    position_s2 <= position_s1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      written    <= '0;
    end else if (gold.u_lossy_path.s2_valid && (written != '1)) begin
      written <= written + 9'd1;
    end
  end

  logic       s0_valid;
  logic       s1_valid;
  logic       s2_valid;
  logic [8:0] depth_s1;
  logic [8:0] depth_s2;

  assign s0_valid = gold.s0_valid;
  assign s1_valid = gold.u_lossy_path.s1_valid;
  assign s2_valid = gold.u_lossy_path.s2_valid;
  assign depth_s1 = depth_of(position_s1);
  assign depth_s2 = depth_of(position_s2);

  // A valid unit's stage flags follow its position
  logic check_lemma_flags;
  assign check_lemma_flags = (!reset_seen || !s1_valid
    || ((gold.u_lossy_path.s1_chroma == position_s1.chroma)
        && (gold.u_lossy_path.s1_mid == ((position_s1.row == 4'd0) && (position_s1.column == 4'd0)))
        && (gold.u_lossy_path.s1_force_vertical == (position_s1.column == 4'd0))
        && (gold.u_lossy_path.s1_force_left == ((position_s1.row == 4'd0) && (position_s1.column != 4'd0)))
        && (gold.u_lossy_path.s1_left_exists == ((position_s1.row != 4'd0) && (position_s1.column >= 4'd2)))
        && (gold.u_lossy_path.s1_top_exists == (position_s1.row >= 4'd2))
        && (gold.u_lossy_path.s1_top_shift
            == (position_s1.column == (position_s1.chroma ? 4'd7 : 4'd15)))
        && (gold.u_lossy_path.s1_last_column[0]
            == (position_s1.column == (position_s1.chroma ? 4'd7 : 4'd15)))))
    && (!reset_seen || !s2_valid
        || ((gold.u_lossy_path.s2_force_vertical == (position_s2.column == 4'd0))
            && (gold.u_lossy_path.s2_force_left == ((position_s2.row == 4'd0) && (position_s2.column != 4'd0)))
            && (gold.u_lossy_path.s2_left_exists == ((position_s2.row != 4'd0) && (position_s2.column >= 4'd2)))
            && (gold.u_lossy_path.s2_top_exists == (position_s2.row >= 4'd2))));

  // Every unit of a component since the reset is in the history or on its way
  logic check_lemma_written;
  assign check_lemma_written = !reset_seen
    || ((!s2_valid || (10'(written) >= 10'(depth_s2)))
        && (!s1_valid || (10'(written) + 10'(s2_valid) >= 10'(depth_s1)))
        && (!s0_valid || (10'(written) + 10'(s2_valid) + 10'(s1_valid) >= 10'(depth_of(position_s0))))
        && (10'(written) + 10'(s2_valid) + 10'(s1_valid) + 10'(s0_valid) >= 10'(depth_of(position_next))));

  // Positions lie inside their component
  function automatic logic in_component(input position_t position);
    in_component = !position.chroma || ((position.row <= 4'd7) && (position.column <= 4'd7));
  endfunction

  logic check_lemma_positions;
  assign check_lemma_positions = !reset_seen
    || (in_component(position_next) && (!s0_valid || in_component(position_s0))
        && (!s1_valid || in_component(position_s1)) && (!s2_valid || in_component(position_s2)));

  // A reset edge empties the gold pipeline and restarts the position
  logic check_lemma_reset;
  assign check_lemma_reset = rst_n_past
    || (!gold.s0_valid && !s1_valid && !s2_valid && !gold.u_lossy_path.out_valid
        && !gold.u_lossy_packer.c1_valid && !gold.u_lossy_packer.c2_valid
        && (gold.component == 2'd0) && (gold.row == 4'd0) && (gold.column == 4'd0));

  // The gold s2_valid is low after a reset edge, and the mutant's differs
  // only on the edge after a reset falls
  logic check_lemma_valid;
  assign check_lemma_valid = (rst_n_past || !s2_valid)
    && ((gold.u_lossy_path.s2_valid == gate.u_lossy_path.s2_valid) || (!rst_n_past && rst_n_past2));

  // History written since the reset is the same
  logic check_lemma_history;
  always_comb begin
    check_lemma_history = 1'b1;
    for (int i = 0; i < HISTORY; i++) begin
      if (!reset_seen || (9'(i) < written)) begin
        check_lemma_history &= gold.u_lossy_path.history[i] == gate.u_lossy_path.history[i];
      end
    end
  end

  // A valid unit's stage-2 values agree where their taps lie in its own
  // component's samples
  logic       chroma_s2;
  logic       reads_b;
  logic       reads_c;
  logic       reads_d;
  logic       reads_left;
  logic       reads_block;

  assign chroma_s2   = position_s2.chroma;
  assign reads_b     = (position_s2.row == 4'd0 && position_s2.column == 4'd0)
                    || (10'(reach_of(chroma_s2, 6'd15, 6'd7)) < 10'(depth_s2));
  assign reads_c     = 10'(reach_of(chroma_s2, 6'd16, 6'd8)) < 10'(depth_s2);
  assign reads_d     = (position_s2.column == (chroma_s2 ? 4'd7 : 4'd15)) ? reads_b
                     : (10'(reach_of(chroma_s2, 6'd14, 6'd6)) < 10'(depth_s2));
  assign reads_left  = 10'(reach_of(chroma_s2, 6'd17, 6'd9)) < 10'(depth_s2);
  assign reads_block = (position_s2.column == (chroma_s2 ? 4'd7 : 4'd15))
                     ? (10'(reach_of(chroma_s2, 6'd32, 6'd16)) < 10'(depth_s2))
                     : (10'(reach_of(chroma_s2, 6'd31, 6'd15)) < 10'(depth_s2));

  logic check_lemma_stage2;
  assign check_lemma_stage2 = !reset_seen || !s2_valid
    || ((!reads_d || (gold.u_lossy_path.s2_candidate[0][DIR_45] == gate.u_lossy_path.s2_candidate[0][DIR_45]))
        && (!(reads_b && reads_d)
            || (gold.u_lossy_path.s2_candidate[0][DIR_67] == gate.u_lossy_path.s2_candidate[0][DIR_67]))
        && (!reads_b || (gold.u_lossy_path.s2_candidate[0][DIR_90] == gate.u_lossy_path.s2_candidate[0][DIR_90]))
        && (!(reads_b && reads_c)
            || (gold.u_lossy_path.s2_candidate[0][DIR_112] == gate.u_lossy_path.s2_candidate[0][DIR_112]))
        && (!reads_c || (gold.u_lossy_path.s2_candidate[0][DIR_135] == gate.u_lossy_path.s2_candidate[0][DIR_135]))
        && (!reads_c || ((gold.u_lossy_path.s2_top_c[0] == gate.u_lossy_path.s2_top_c[0])
                         && (gold.u_lossy_path.s2_average_positive[0] == gate.u_lossy_path.s2_average_positive[0])
                         && (gold.u_lossy_path.s2_average_negative[0] == gate.u_lossy_path.s2_average_negative[0])))
        && (!reads_left || ((gold.u_lossy_path.s2_left_difference == gate.u_lossy_path.s2_left_difference)
                            && (gold.u_lossy_path.s2_left_sum == gate.u_lossy_path.s2_left_sum)))
        && (!reads_block || ((gold.u_lossy_path.s2_top_direction == gate.u_lossy_path.s2_top_direction)
                             && (gold.u_lossy_path.s2_top_strength == gate.u_lossy_path.s2_top_strength))));

  // Coded units and packer stages agree whenever they are valid
  logic check_lemma_coded;
  assign check_lemma_coded = !reset_seen
    || ((!gold.u_lossy_path.out_valid
         || ((gold.u_lossy_path.out_magnitude == gate.u_lossy_path.out_magnitude)
             && (gold.u_lossy_path.out_negative == gate.u_lossy_path.out_negative)))
        && (!gold.u_lossy_packer.c1_valid
            || ((gold.u_lossy_packer.c1_word[0] == gate.u_lossy_packer.c1_word[0])
                && (gold.u_lossy_packer.c1_length[0] == gate.u_lossy_packer.c1_length[0])))
        && (!gold.u_lossy_packer.c2_valid
            || ((gold.u_lossy_packer.c2_bits == gate.u_lossy_packer.c2_bits)
                && (gold.u_lossy_packer.c2_length == gate.u_lossy_packer.c2_length))));

  // Before the first reset both designs run alike
  logic check_lemma_before_reset;
  assign check_lemma_before_reset = reset_seen
    || ((gold.u_lossy_path.s2_valid == gate.u_lossy_path.s2_valid)
        && (gold.u_lossy_path.s2_candidate[0] == gate.u_lossy_path.s2_candidate[0])
        && (gold.u_lossy_path.s2_top_c[0] == gate.u_lossy_path.s2_top_c[0])
        && (gold.u_lossy_path.s2_average_positive[0] == gate.u_lossy_path.s2_average_positive[0])
        && (gold.u_lossy_path.s2_average_negative[0] == gate.u_lossy_path.s2_average_negative[0])
        && (gold.u_lossy_path.s2_left_difference == gate.u_lossy_path.s2_left_difference)
        && (gold.u_lossy_path.s2_left_sum == gate.u_lossy_path.s2_left_sum)
        && (gold.u_lossy_path.s2_top_direction == gate.u_lossy_path.s2_top_direction)
        && (gold.u_lossy_path.s2_top_strength == gate.u_lossy_path.s2_top_strength)
        && (gold.u_lossy_path.out_magnitude == gate.u_lossy_path.out_magnitude)
        && (gold.u_lossy_path.out_negative == gate.u_lossy_path.out_negative)
        && (gold.u_lossy_packer.c1_word[0] == gate.u_lossy_packer.c1_word[0])
        && (gold.u_lossy_packer.c1_length[0] == gate.u_lossy_packer.c1_length[0])
        && (gold.u_lossy_packer.c2_bits == gate.u_lossy_packer.c2_bits)
        && (gold.u_lossy_packer.c2_length == gate.u_lossy_packer.c2_length));

endmodule
