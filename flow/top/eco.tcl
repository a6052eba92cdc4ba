# ============================================================================
# eco.tcl : top timing repair on extracted parasitics, rerouted in place
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl
source flow/top/timing.tcl
source flow/top/clock.tcl

open_timed_stage 9_route

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's own extraction when ECO_PARASITICS names its folder (SS.spef
# and FF.spef), else an extraction of this session
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
read_timed_sdc
report_corners 10_eco_before

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# The groups are balanced again on these parasitics, since the tree stage
# balanced them on placement estimates. Delay cells are added or taken off.
set ::clock_routed 1
set lanes [find_instances $lane_master]
set adjust [group_adjust $lanes $::env(LANE_VIEW)]
report_clock_groups $lanes $adjust $balance_fast_weight $reports/10_eco_before.clock

set before [cell_masters]
global_route -start_incremental
balance_groups $lanes $adjust $balance_fast_weight $delay_cell $balance_tolerance
report_clock_groups $lanes $adjust $balance_fast_weight $reports/10_eco.clock

# ----------------------------------------------------------------------------
# Edits and repair
# ----------------------------------------------------------------------------
# Edits by hand, when a round needs them, stand in eco_edits.tcl beside
# this script and run ahead of the repair.
set edits [file join [file dirname [info script]] eco_edits.tcl]
if {[file exists $edits]} {
    source $edits
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Cells that repair moved leave wires behind that the router cannot clear
# around them, so every signal wire is taken off and routed again along the
# guides, which the incremental route kept. The top routes in well under a
# minute, so this costs little.
if {[cell_masters] ne $before} {
    foreach net [[block_of_design] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/10_eco.drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_iterations -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    puts "eco: no cell changed, the routes stand"
    file delete $reports/10_eco.drc.rpt
}

report_stage 10_eco
report_corners 10_eco
save_stage 10_eco
report_markers $reports/10_eco.drc.rpt $reports/10_eco.markers
