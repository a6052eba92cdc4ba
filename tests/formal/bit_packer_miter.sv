// ============================================================================
// bit_packer_miter.sv : lossy packer against its mutant, c1_valid reset lost
// ============================================================================

module bit_packer_miter
#(
  localparam int SPC   = rfc_params_pkg::SAMPLES_PER_CYCLE,
  localparam int PORTS = (SPC == 4) ? 2 : 1
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic [SPC*10-1:0] in_magnitude,
  input  logic [SPC-1:0] in_negative,
  input  logic [SPC-1:0] in_coded,
  input  logic [2:0]     in_order,
  input  logic           in_last,
  input  logic           in_pair,
  input  logic [3:0]     in_info
);

  logic [PORTS-1:0]       gold_push_valid;
  logic [PORTS-1:0][1:0]  gold_push_region;
  logic [PORTS-1:0][63:0] gold_push_data;
  logic                   gold_done_valid;
  logic [13:0]            gold_done_length;
  logic [3:0]             gold_done_info;
  logic [PORTS-1:0]       gate_push_valid;
  logic [PORTS-1:0][1:0]  gate_push_region;
  logic [PORTS-1:0][63:0] gate_push_data;
  logic                   gate_done_valid;
  logic [13:0]            gate_done_length;
  logic [3:0]             gate_done_info;

  bit_packer #(
    .SAMPLES_PER_CYCLE (SPC),
    .CANDIDATE         (1'b1),
    .PORTS             (PORTS),
    .INFO_BITS         (4)
  ) gold (
    .clk, .rst_n, .in_valid, .in_magnitude, .in_negative, .in_coded, .in_order, .in_last,
    .in_pair, .in_info,
    .push_valid  (gold_push_valid),
    .push_region (gold_push_region),
    .push_data   (gold_push_data),
    .done_valid  (gold_done_valid),
    .done_length (gold_done_length),
    .done_info   (gold_done_info)
  );

  bit_packer_mutant #(
    .SAMPLES_PER_CYCLE (SPC),
    .CANDIDATE         (1'b1),
    .PORTS             (PORTS),
    .INFO_BITS         (4)
  ) gate (
    .clk, .rst_n, .in_valid, .in_magnitude, .in_negative, .in_coded, .in_order, .in_last,
    .in_pair, .in_info,
    .push_valid  (gate_push_valid),
    .push_region (gate_push_region),
    .push_data   (gate_push_data),
    .done_valid  (gate_done_valid),
    .done_length (gate_done_length),
    .done_info   (gate_done_info)
  );

  // --------------------------------------------------------------------------
  // Conditions
  // --------------------------------------------------------------------------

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

  // The coding path's valid is a register cleared by the same reset
  logic assume_valid_after_reset;
  assign assume_valid_after_reset = rst_n_past || !in_valid;

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  logic check_outputs;
  assign check_outputs = (gold_push_valid == gate_push_valid)
                      && (gold_push_region == gate_push_region)
                      && (gold_push_data == gate_push_data)
                      && (gold_done_valid == gate_done_valid)
                      && (gold_done_length == gate_done_length)
                      && (gold_done_info == gate_done_info);

endmodule
