# ============================================================================
# repair.tcl : ECO 1 setup and hold repair on the extracted routes
# ============================================================================
# Start cells and clock nets are kept as they are: repair sizes and buffers
# only what the ECO added, and may buffer a net of the released top at its
# new loads. Start cells stay locked through the repair, whose own
# legalization would otherwise shift a neighbour of a new cell.

source flow/common/flow.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl
source flow/top/timing.tcl

open_timed_stage 6_route
set block [block_of_design]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_timed_sdc
report_corners 7_repair_before
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/7_repair_before.paths

set start_cells [read_start_cells $build/start_cells.txt]
array set before {}
foreach net [signal_nets] {
    set before([$net getName]) [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set kept {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
    }
}
set ::eco_hold_flags {}
run_eco_hook repair
set_start_status $start_cells LOCKED
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_flags
foreach object $kept {
    $object setDoNotTouch 0
}
detailed_placement
set_start_status $start_cells PLACED
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set changed {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
        lappend changed $net
    }
}
if {[llength $changed] > 0} {
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/7_repair.drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_iterations -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_timed_sdc
} else {
    file delete $reports/7_repair.drc.rpt
}
set handle [open $reports/7_repair.nets w]
foreach net $changed {
    puts $handle [$net getName]
}
close $handle
puts "repair: [llength $changed] nets changed"

report_stage 7_repair
report_corners 7_repair
save_stage 7_repair
report_markers $reports/7_repair.drc.rpt $reports/7_repair.markers
