// ============================================================================
// pass_reader_miter.sv : pass reader against its mutant, units_left load lost
// ============================================================================

module pass_reader_miter #(
  localparam int SPC = rfc_params_pkg::SAMPLES_PER_CYCLE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  write_pointer,
  input  logic        read_valid,
  input  logic [59:0] read_data,
  input  logic        pass_go,
  input  logic [1:0]  go_step,
  input  logic        go_limited
);

  typedef struct packed {
    logic [7:0]        read_pointer;
    logic              read_en;
    logic [6:0]        read_addr;
    logic              pass_open;
    logic [8:0]        units_left;
    logic              pass_start;
    logic [1:0]        pass_step;
    logic              pass_limited;
    logic              unit_valid;
    logic [SPC*10-1:0] unit_samples;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  pass_reader #(
    .SAMPLES_PER_CYCLE (SPC)
  ) gold (
    .clk, .rst_n, .write_pointer, .read_valid, .read_data, .pass_go, .go_step, .go_limited,
    .scan_en      (1'b0),
    .read_pointer (gold_out.read_pointer),
    .read_en      (gold_out.read_en),
    .read_addr    (gold_out.read_addr),
    .pass_open    (gold_out.pass_open),
    .units_left   (gold_out.units_left),
    .pass_start   (gold_out.pass_start),
    .pass_step    (gold_out.pass_step),
    .pass_limited (gold_out.pass_limited),
    .unit_valid   (gold_out.unit_valid),
    .unit_samples (gold_out.unit_samples)
  );

  pass_reader_mutant #(
    .SAMPLES_PER_CYCLE (SPC)
  ) gate (
    .clk, .rst_n, .write_pointer, .read_valid, .read_data, .pass_go, .go_step, .go_limited,
    .scan_en      (1'b0),
    .read_pointer (gate_out.read_pointer),
    .read_en      (gate_out.read_en),
    .read_addr    (gate_out.read_addr),
    .pass_open    (gate_out.pass_open),
    .units_left   (gate_out.units_left),
    .pass_start   (gate_out.pass_start),
    .pass_step    (gate_out.pass_step),
    .pass_limited (gate_out.pass_limited),
    .unit_valid   (gate_out.unit_valid),
    .unit_samples (gate_out.unit_samples)
  );

  // A pass starts with its first unit ready in the word buffer, as the
  // assertion first_unit_at_go states outside reset
  logic assume_first_unit_at_go;
  assign assume_first_unit_at_go = !rst_n || !pass_go || gold.unit_ready;

  logic check_outputs;
  assign check_outputs = gold_out == gate_out;

endmodule
