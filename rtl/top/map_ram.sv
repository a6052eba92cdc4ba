// ============================================================================
// map_ram.sv : map SRAM wrapper with registered pins
// ============================================================================

module map_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [10:0] req_addr,
  input  logic [38:0] req_data,
  output logic [38:0] read_data
);

  logic        pin_clk;
  logic        pin_enable;
  logic        pin_write;
  logic [10:0] pin_addr;
  logic [38:0] pin_data;
  logic [38:0] sram_data;
  logic        read_pending;

  // Pin registers
  // The map is accessed a few times a block, so the pin registers only see a
  // clock while a request is presented or the last one is being retired.
  clock_gate u_pin_gate (
    .clk       (clk),
    .en        (req_valid || pin_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
    end else begin
      pin_enable <= req_valid;
      pin_write  <= req_valid && req_write;
    end
  end

  always_ff @(posedge pin_clk) begin
    pin_addr <= req_addr;
    pin_data <= req_data;
  end

  fakeram7_2048x39 u_sram (
    .clk     (clk),
    .ce_in   (pin_enable),
    .we_in   (pin_write),
    .addr_in (pin_addr),
    .wd_in   (pin_data),
    .rd_out  (sram_data)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= pin_enable && !pin_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_data;
    end
  end

endmodule
