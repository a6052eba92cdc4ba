# ============================================================================
# route.tcl : lane detailed route
# ============================================================================

source flow/common/flow.tcl
source flow/lane/settings.tcl

read_platform $lane_srams {slow fast typical}
open_stage 8_grt
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
run_hook route

# The guides of the global route are not kept in the database, so the
# router gets them afresh.
global_route
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/9_route.drc -bottom_routing_layer $bottom -top_routing_layer $top

set antennas [check_antennas -report_file $reports/9_route.antenna]
puts "antenna violations: $antennas"

save_stage 9_route
