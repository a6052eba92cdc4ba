# ============================================================================
# scan_stitch.tcl : top scan chains by location
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

read_platform $top_srams slow $lane_views
open_stage 5_place

# ----------------------------------------------------------------------------
# Lane chains
# ----------------------------------------------------------------------------
# The RTL wires lane n's four chains to scan_in and scan_out [4n+3:4n].
set block [block_of_design]
set handle [open $reports/scan_chains.txt w]
set index 0
foreach lane [find_instances $lane_master] {
    for {set chain 0} {$chain < 4} {incr chain} {
        set lane_in  [source_net [[$lane findITerm scan_in\[$chain\]] getNet]]
        set lane_out [[$lane findITerm scan_out\[$chain\]] getNet]
        if {$lane_in ne [port_net scan_in\[$index\]] || $lane_out ne [source_net [port_net scan_out\[$index\]]]} {
            error "[$lane getName] chain $chain is not on scan_in and scan_out \[$index\]"
        }
        puts $handle [format "chain %2d  %-12s %-12s %s chain %d" $index scan_in\[$index\] \
            scan_out\[$index\] [$lane getName] $chain]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------
set flops [scan_flops]
set core [$block getCoreArea]
set band [expr {3.0 * sqrt([microns [$core dx]] * [microns [$core dy]] / [llength $flops])}]
set ordered [order_by_location $flops $band]

foreach members [split_chains $ordered [llength $top_chain_bits]] bit $top_chain_bits {
    stitch_chain $members scan_in\[$bit\] scan_out\[$bit\]
    puts $handle [format "chain %2d  %-12s %-12s %5d flops" $bit scan_in\[$bit\] scan_out\[$bit\] [llength $members]]
}
close $handle

# ----------------------------------------------------------------------------
# Repair and timing
# ----------------------------------------------------------------------------
read_sdc $sdc_func
set_cell_choice
set_wires $signal_layers
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

report_stage 6_stitch
save_stage 6_stitch
