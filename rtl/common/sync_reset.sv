// ============================================================================
// sync_reset.sv : reset synchronizer, asynchronous assert
// ============================================================================

module sync_reset (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage;

  // The only asynchronous reset in the design. Assertion must reach the
  // outputs without a clock, release waits for two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage      <= 1'b1;
      sync_rst_n <= stage;
    end
  end

endmodule
