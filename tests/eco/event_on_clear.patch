# ============================================================================
# event_on_clear.patch : an event on the clearing write's edge is counted
# ============================================================================

--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -308,7 +308,7 @@
         blocks_lossy <= blocks_lossy + 32'd1;
       end
       if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
-        axi_errors <= '0;
+        axi_errors <= 32'(event_axi_error);
       end else if (event_axi_error) begin
         axi_errors <= axi_errors + 32'd1;
       end
