# ============================================================================
# no_clear.patch : a write does not clear the count
# ============================================================================

--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -307,9 +307,7 @@
       end else if (event_lossy) begin
         blocks_lossy <= blocks_lossy + 32'd1;
       end
-      if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
-        axi_errors <= '0;
-      end else if (event_axi_error) begin
+      if (event_axi_error) begin
         axi_errors <= axi_errors + 32'd1;
       end
     end
