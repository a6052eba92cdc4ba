# ============================================================================
# placed_timing.tcl : setup at SS of a placed stage, one mode
# ============================================================================

source flow/common/flow.tcl
set level $::env(TIMING_LEVEL)
set mode  $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
source flow/$level/settings.tcl

if {$level eq "lane"} {
    read_platform $lane_srams slow
} else {
    read_platform $top_srams slow $lane_views
}
open_stage $stage
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_wires $signal_layers
estimate_parasitics -placement

# Summary and worst paths
set out $::env(TIMING_OUT)
set handle [open $out.summary w]
puts $handle [format "%-10s %s" level $level]
puts $handle [format "%-10s %s" stage $stage]
puts $handle [format "%-10s %s" mode $mode]
puts $handle [format "%-10s %10.1f" wns_ps [expr {min(0.0, [worst_slack -max])}]]
puts $handle [format "%-10s %10.1f" tns_ps [total_negative_slack -max]]
puts $handle [format "%-10s %10.1f" worst_ps [worst_slack -max]]
puts $handle [format "%-10s %10d" failing [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]]
close $handle
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out.paths
