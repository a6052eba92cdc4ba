# ============================================================================
# route.tcl : top detailed route
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl
source flow/top/timing.tcl

open_timed_stage 8_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/9_route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -verbose 1

save_stage 9_route
report_markers $reports/9_route.drc.rpt $reports/9_route.markers
