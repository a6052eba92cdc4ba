# ============================================================================
# final.tcl : top antennas, fill and hand-off views
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl
source flow/top/timing.tcl
source flow/top/clock.tcl

open_timed_stage 10_eco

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
check_branch_points [find_instances $lane_master] $strip_pattern $reports/final.branches
