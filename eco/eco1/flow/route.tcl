# ============================================================================
# route.tcl : ECO 1 route of the changed nets
# ============================================================================

source flow/common/flow.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl

read_platform $top_srams slow $lane_views
open_stage 5_scan

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Only nets that are new, or whose pins changed, lose their wires. The
# others keep the released routes.
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set changed [changed_nets $build/start_nets.txt]
global_route -start_incremental
mark_for_routing $changed
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/6_route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -verbose 1

set handle [open $reports/6_route.nets w]
foreach net $changed {
    puts $handle [$net getName]
}
close $handle
puts "route: [llength $changed] nets routed again"

save_stage 6_route
