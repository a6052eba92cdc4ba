// ============================================================================
// candidate_ram.sv : candidate stream SRAM wrapper
// ============================================================================

module candidate_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [63:0] request_data,

  output logic        read_valid,
  output logic [63:0] read_data
);

  // Macro input registers
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [63:0] write_data;
  logic [63:0] macro_data;
  logic        read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      write      <= request_write;
      addr       <= request_addr;
      write_data <= request_data;
    end
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= enable && !write;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
