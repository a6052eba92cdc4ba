# ============================================================================
# scan_stitch.tcl : lane scan chains by location
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_platform $lane_srams
open_stage 5_place

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Bands of about three flop pitches make each chain a compact serpentine.
set flops [scan_flops]
set core [[block_of_design] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set band [expr {3.0 * sqrt($core_area / [llength $flops])}]
set ordered [order_by_location $flops $band]

set handle [open $reports/scan_chains.txt w]
set chain 0
foreach members [split_chains $ordered $scan_chains] {
    stitch_chain $members scan_in\[$chain\] scan_out\[$chain\]
    puts $handle [format "chain %d  %-12s %-12s %5d flops" $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]]
    incr chain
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
