# ============================================================================
# por_reset_only.patch : the count is reset by por_n alone
# ============================================================================

--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -290,7 +290,6 @@
       blocks_in       <= '0;
       blocks_lossless <= '0;
       blocks_lossy    <= '0;
-      axi_errors      <= '0;
     end else begin
       if (write_valid && (write_idx == BLOCKS_IN_IDX)) begin
         blocks_in <= '0;
@@ -307,11 +306,16 @@
       end else if (event_lossy) begin
         blocks_lossy <= blocks_lossy + 32'd1;
       end
-      if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
-        axi_errors <= '0;
-      end else if (event_axi_error) begin
-        axi_errors <= axi_errors + 32'd1;
-      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!por_rst_n) begin
+      axi_errors <= '0;
+    end else if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
+      axi_errors <= '0;
+    end else if (event_axi_error) begin
+      axi_errors <= axi_errors + 32'd1;
     end
   end
 
