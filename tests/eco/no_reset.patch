# ============================================================================
# no_reset.patch : the count has no reset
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
