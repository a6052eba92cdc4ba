// ============================================================================
// sample_ram.sv : sample register file with registered pins
// ============================================================================

module sample_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Write port
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [59:0] write_data,

  // Read port, data three cycles after the request
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic        read_valid,
  output logic [59:0] read_data
);

  logic        write_en_q;
  logic [6:0]  write_addr_q;
  logic [59:0] write_data_q;
  logic        read_en_q;
  logic [6:0]  read_addr_q;
  logic        read_return;
  // Bits 63:60 of the read data are never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_clk;
  logic        data_clk;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en_q  <= 1'b0;
      read_en_q   <= 1'b0;
      read_return <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_en_q  <= write_en;
      read_en_q   <= read_en;
      read_return <= read_en_q;
      read_valid  <= read_return;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= write_addr;
    read_addr_q  <= read_addr;
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .en        (write_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Bits 63:60 are written as zero and never read.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_en_q),
    .waddr_in  (write_addr_q),
    .wdata_in  ({4'b0, write_data_q}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_en_q),
    .raddr_in  (read_addr_q),
    .rdata_out (macro_rdata)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  clock_gate u_data_gate (
    .clk       (clk),
    .en        (read_return),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_rdata[59:0];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once rst_n has been low on four edges in a row. A
  // gate-level run starts from random register values, the reset's own included,
  // and the other units must have been in reset with this one.
  logic [31:0] rst_n_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_seen <= {rst_n_seen[23:0], 8'hA5};
    end else if (rst_n_seen != 32'hA5A5A5A5) begin
      rst_n_seen <= '0;
    end
  end

  // The register file defines no result for a read and a write of one word
  // at the same edge.
  property no_read_write_collision;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      !(write_en_q && read_en_q && (write_addr_q == read_addr_q));
  endproperty
  assert property (no_read_write_collision);

endmodule
