# ============================================================================
# grt.tcl : top global route and repair on its estimates
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl
source flow/top/timing.tcl

open_timed_stage 7_spares

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A route with overflow stops the stage here.
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations $grt_iterations \
    -congestion_report_file $reports/8_grt.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corners 8_grt_before

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $late_hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 8_grt
report_corners 8_grt
save_stage 8_grt
