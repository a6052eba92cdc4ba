// ============================================================================
// lane_control.sv : lane reset pipeline, pass sequencing and input pacing
// ============================================================================

module lane_control (
  input  logic       clk,
  input  logic       rst_n,

  // Unit resets, two registers after the lane pin
  output logic       ports_rst_n,
  output logic       front_rst_n,
  output logic       coder_rst_n,

  // Block arrival
  input  logic       beat_valid,
  input  logic [5:0] beat_index,

  // Step from the edge estimator
  input  logic       step_valid,
  input  logic [1:0] step,
  input  logic       step_limited,
  output logic       step_take,

  // Pass reader and coder
  input  logic       can_start,
  input  logic       pass_open,
  input  logic [8:0] units_left,
  output logic       pass_go,
  output logic [1:0] go_step,
  output logic       go_limited,

  // Pacing, to the in_ready port register
  output logic       ready_next
);

  // in_ready rises this many units before the running pass ends. A first
  // beat that the top sends at once reaches the lane port register four
  // cycles after the decision, the last luma beat 31 cycles later, and the
  // step can start a pass 7 cycles after that, so the new pass follows the
  // running one with no idle cycle and without waiting in the lane.
  localparam int READY_TO_BEAT = 4;
  localparam int LUMA_BEATS    = 32;
  localparam int STEP_DELAY    = 7;
  localparam int READY_LEAD    = READY_TO_BEAT + LUMA_BEATS - 1 + STEP_DELAY;

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  logic reset_pin_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    ports_rst_n <= reset_pin_n;
    front_rst_n <= reset_pin_n;
    coder_rst_n <= reset_pin_n;
  end

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================

  assign pass_go    = step_valid && can_start && !pass_open;
  assign step_take  = pass_go;
  assign go_step    = step;
  assign go_limited = step_limited;

  // ==========================================================================
  // Input pacing
  // ==========================================================================

  // A block is waiting from its first beat until its pass starts. Only one
  // block may wait, so in_ready stays low meanwhile.
  logic block_start;
  logic block_waiting;

  assign block_start = beat_valid && (beat_index == 6'd0);

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      block_waiting <= 1'b0;
    end else if (block_start) begin
      block_waiting <= 1'b1;
    end else if (pass_go) begin
      block_waiting <= 1'b0;
    end
  end

  assign ready_next = can_start
                      && !block_waiting
                      && !block_start
                      && (!pass_open || (units_left <= 9'(READY_LEAD)));

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once front_rst_n has been low on four edges in a row.
  // A gate-level run starts from random register values, the reset's own
  // included, and the other units must have been in reset with this one.
  logic [31:0] front_rst_n_seen;

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      front_rst_n_seen <= {front_rst_n_seen[23:0], 8'hA5};
    end else if (front_rst_n_seen != 32'hA5A5A5A5) begin
      front_rst_n_seen <= '0;
    end
  end

  property pass_for_waiting_block;
    @(posedge clk) disable iff (front_rst_n !== 1'b1 || front_rst_n_seen != 32'hA5A5A5A5)
      pass_go |-> block_waiting;
  endproperty
  assert property (pass_for_waiting_block);

endmodule
