# ============================================================================
# global_route.tcl : lane global route and repair on its wires
# ============================================================================

source flow/common/flow.tcl
source flow/lane/settings.tcl

read_platform $lane_srams {slow fast typical}
open_stage 7_spares
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
run_hook global_route

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold buffers go only where the margin is missed. Otherwise the repair
# pads every end that meets hold narrowly on the routes' new estimates.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only \
    -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement
estimate_parasitics -global_routing

check_antennas -report_file $reports/8_grt.antenna
report_stage 8_grt
report_hold 8_grt
save_stage 8_grt
