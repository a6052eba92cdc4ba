// ============================================================================
// header_ram.sv : header SRAM wrapper with registered pins
// ============================================================================

module header_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic        pin_enable;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [31:0] pin_data;
  logic [31:0] sram_data;
  logic        read_pending;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else begin
      pin_enable <= request;
      pin_write  <= request && write;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      pin_addr <= addr;
    end
    if (request && write) begin
      pin_data <= write_data;
    end
  end

  fakeram7_256x32 u_sram (
    .clk     (clk),
    .ce_in   (pin_enable),
    .we_in   (pin_write),
    .addr_in (pin_addr),
    .wd_in   (pin_data),
    .rd_out  (sram_data)
  );

  // Read data register
  // A read returns three cycles after its request, and read_data then holds
  // until the next read returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= pin_enable && !pin_write;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_data;
    end
  end

endmodule
