# ============================================================================
# eco.tcl : lane timing repair on the routed database
# ============================================================================

source flow/common/flow.tcl
source flow/lane/settings.tcl

read_platform $lane_srams {slow fast typical}
open_stage 9_route
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
run_hook eco

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
report_stage 10_eco_before_repair
report_hold 10_eco_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each round repairs the paths that miss, routes the touched nets again and
# extracts them. Nothing changes where every corner meets, and hold buffers
# go only where the margin is missed.
lassign [split $signal_layers -] bottom top
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args -hold_missed_only \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top] \
    -extract_args -for_timing

set antennas [check_antennas -report_file $reports/10_eco.antenna]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $reports/10_eco.drc

report_stage 10_eco
report_hold 10_eco
save_stage 10_eco
