// ============================================================================
// sync_2ff.sv : two-flop data synchronizer
// ============================================================================

module sync_2ff #(
  parameter int         WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage    <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage    <= data_in;
      data_out <= stage;
    end
  end

endmodule
