# ============================================================================
# final.tcl : ECO 1 antennas, fill and views
# ============================================================================

source flow/common/flow.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl
source flow/top/timing.tcl

open_timed_stage 7_repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit has no diode, so nets are mended by metal bridges and routed
# again.
set antennas [check_antennas -report_file $reports/final.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/final.drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $reports/final.antenna.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations left after repair"
    }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $netlist_removed $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
report_corners final

# ----------------------------------------------------------------------------
# Size of the edit
# ----------------------------------------------------------------------------
# Against the start's cells and nets: cells added and removed, start cells
# moved, and nets routed again
set block [block_of_design]
set start_cells [read_start_cells $build/start_cells.txt]
array set is_start {}
foreach name $start_cells {
    set is_start($name) 1
}
set added 0
array set now {}
foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} continue
    set now([$inst getName]) 1
    if {![info exists is_start([$inst getName])]} {
        incr added
    }
}
set removed 0
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    }
}
set handle [open $reports/final.edit w]
puts $handle [format "%-20s %6d" cells_added $added]
puts $handle [format "%-20s %6d" cells_removed $removed]
puts $handle [format "%-20s %6d" nets_changed [llength [changed_nets $build/start_nets.txt]]]
close $handle
