# ============================================================================
# read_alias.patch : a read of 0x44 returns the count too
# ============================================================================

--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -342,6 +342,7 @@
       BLOCKS_LOSSY_IDX:    read_value = blocks_lossy;
       ECC_INJECT_IDX:      read_value = {inject_arm, 17'd0, inject_second, 2'd0, inject_first};
       AXI_ERRORS_IDX:      read_value = axi_errors;
+      6'h11:               read_value = axi_errors;
       default:             read_value = '0;
     endcase
   end
