# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one corner a session
# ============================================================================

source [file dirname [info script]]/targets/flat_design.tcl

array set corner_tag {slow SS fast FF}
set limit 0.0

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# One corner and one mode a session, as sign-off times each level
if {[catch {
    set corner [input_value CORNER]
    set mode   [input_value MODE]
} message]} {
    fail_check flat_timing $message $limit
}
set name flat_timing_${mode}_$corner

set reports build/checks/flat_timing
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set reports $::env(REPORT_DIR)
}

if {[catch {
    if {![info exists corner_tag($corner)]} {
        error "CORNER must be slow or fast, not $corner"
    }
    file mkdir $reports

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------
    read_flat_netlists $corner_tag($corner)
    read_flat_constraints [input_file SDC_FILE]
    read_flat_parasitics

    # Lane SRAMs keep the doubled derate of the lane constraints, which the
    # top constraints do not name.
    set lane_srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
    if {[llength $lane_srams]} {
        set_timing_derate -cell_delay -early 0.90 $lane_srams
        set_timing_derate -cell_delay -late  1.10 $lane_srams
    }

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set hold_tns  [total_negative_slack -min]
    foreach figure [list $setup_wns $hold_wns] {
        if {![string is double -strict $figure] || abs($figure) > 1e6} {
            error "no constrained path was timed"
        }
    }

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------
    set stem $reports/${mode}_$corner
    set summary [open $stem.summary w]
    puts $summary [format "%-22s %s" mode $mode]
    puts $summary [format "%-22s %s" corner $corner]
    puts $summary [format "%-22s %10.1f" setup_wns_ps $setup_wns]
    puts $summary [format "%-22s %10.1f" setup_tns_ps $setup_tns]
    puts $summary [format "%-22s %10.1f" hold_wns_ps $hold_wns]
    puts $summary [format "%-22s %10.1f" hold_tns_ps $hold_tns]
    close $summary

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $stem.setup
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $stem.hold
    puts stderr [format "setup %8.1f ps  tns %10.1f ps" $setup_wns $setup_tns]
    puts stderr [format "hold  %8.1f ps  tns %10.1f ps" $hold_wns $hold_tns]
} message]} {
    fail_check $name $message $limit
}

set worst [expr {min($setup_wns, $hold_wns)}]
finish_check $name [expr {$worst >= $limit}] [format %.1f $worst] $limit
