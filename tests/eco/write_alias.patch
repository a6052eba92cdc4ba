# ============================================================================
# write_alias.patch : a write to 0x44 clears the count too
# ============================================================================

--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -307,7 +307,7 @@
       end else if (event_lossy) begin
         blocks_lossy <= blocks_lossy + 32'd1;
       end
-      if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
+      if (write_valid && (write_idx[5:1] == AXI_ERRORS_IDX[5:1])) begin
         axi_errors <= '0;
       end else if (event_axi_error) begin
         axi_errors <= axi_errors + 32'd1;
