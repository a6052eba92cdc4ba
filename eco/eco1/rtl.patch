--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -77,6 +77,7 @@
   localparam logic [5:0] BLOCKS_LOSSLESS_IDX = 6'h0D;
   localparam logic [5:0] BLOCKS_LOSSY_IDX    = 6'h0E;
   localparam logic [5:0] ECC_INJECT_IDX      = 6'h0F;
+  localparam logic [5:0] AXI_ERRORS_IDX      = 6'h10;
 
   localparam logic [31:0] ID_VALUE         = 32'h4252_4643;
   localparam logic [31:0] PARAMS_VALUE     = {24'd0, 4'd4, 4'(SAMPLES_PER_CYCLE)};
@@ -282,12 +283,14 @@
   logic [31:0] blocks_in;
   logic [31:0] blocks_lossless;
   logic [31:0] blocks_lossy;
+  logic [31:0] axi_errors;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       blocks_in       <= '0;
       blocks_lossless <= '0;
       blocks_lossy    <= '0;
+      axi_errors      <= '0;
     end else begin
       if (write_valid && (write_idx == BLOCKS_IN_IDX)) begin
         blocks_in <= '0;
@@ -304,6 +307,11 @@
       end else if (event_lossy) begin
         blocks_lossy <= blocks_lossy + 32'd1;
       end
+      if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
+        axi_errors <= '0;
+      end else if (event_axi_error) begin
+        axi_errors <= axi_errors + 32'd1;
+      end
     end
   end
 
@@ -333,6 +341,7 @@
       BLOCKS_LOSSLESS_IDX: read_value = blocks_lossless;
       BLOCKS_LOSSY_IDX:    read_value = blocks_lossy;
       ECC_INJECT_IDX:      read_value = {inject_arm, 17'd0, inject_second, 2'd0, inject_first};
+      AXI_ERRORS_IDX:      read_value = axi_errors;
       default:             read_value = '0;
     endcase
   end
