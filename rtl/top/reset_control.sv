// ============================================================================
// reset_control.sv : reset synchronizers, drain and reset pipeline
// ============================================================================

module reset_control (
  input  logic clk,

  // Reset pins, both asynchronous to clk
  input  logic por_n,
  input  logic rst_n,

  // Block writer drain
  output logic drain_req,
  input  logic drain_done,

  // Resets and enables
  output logic por_rst_n,
  output logic reset_stage_n,
  output logic unit_rst_n,
  output logic accept_en,
  output logic reset_start
);

  logic por_sync_n;
  logic por_stage_n;
  logic warm_sync_n;
  logic reset_hold;
  logic [2:0] unit_stage_n;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  sync_reset u_por_sync (
    .clk        (clk),
    .rst_n      (por_n),
    .sync_rst_n (por_sync_n)
  );

  always_ff @(posedge clk) begin
    por_stage_n <= por_sync_n;
    por_rst_n   <= por_stage_n;
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_warm_sync (
    .clk      (clk),
    .rst_n    (por_stage_n),
    .data_in  (rst_n),
    .data_out (warm_sync_n)
  );

  // ==========================================================================
  // Drain and release
  // ==========================================================================

  // The writer is asked to drain from the first edge after the synchronized
  // assertion. Release waits for rst_n, for the drain and for this reset's
  // low to have reached every unit, which is when every stage of the reset
  // pipeline is low. An earlier reset can still hold unit_rst_n low while a
  // new low is on its way, so its level alone is not enough.
  always_ff @(posedge clk) begin
    if (!por_stage_n) begin
      reset_hold  <= 1'b1;
      reset_start <= 1'b0;
    end else begin
      reset_start <= !warm_sync_n && !reset_hold;
      if (!warm_sync_n) begin
        reset_hold <= 1'b1;
      end else if (drain_done && unit_stage_n == '0) begin
        reset_hold <= 1'b0;
      end
    end
  end

  // A power-on reset closes the ports one edge ahead of the units' reset, so
  // that no transfer completes into a unit that is already in reset.
  assign drain_req = reset_hold;
  assign accept_en = warm_sync_n && !reset_hold && por_stage_n;

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  // Four stages to every unit: reset_stage_n here, then one register in each
  // lane's strip and two inside the lane, against three more here for the top
  // units, so that all of them leave reset on the same edge.
  always_ff @(posedge clk) begin
    if (!por_stage_n) begin
      reset_stage_n <= 1'b0;
      unit_stage_n  <= '0;
    end else begin
      reset_stage_n <= accept_en;
      unit_stage_n  <= {unit_stage_n[1:0], reset_stage_n};
    end
  end

  assign unit_rst_n = unit_stage_n[2];

endmodule
