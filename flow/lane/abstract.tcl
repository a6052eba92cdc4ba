# ============================================================================
# abstract.tcl : lane LEF, one corner's timing view and latency
# ============================================================================
# Run once a corner (ABSTRACT_CORNER), each in a session of its own: with
# several corners loaded, every view would take the slow clock-to-output.

source flow/common/flow.tcl
source flow/common/clock.tcl
source flow/lane/settings.tcl

set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)

read_platform $lane_srams $corner
open_stage $stage

# The view is written without the port drivers of the SDC, whose delay the
# model would count into every arc, and with the tree's own latency.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_wires $signal_layers $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Latency from the clock pin
# ----------------------------------------------------------------------------
# The top balances its own sinks to the registers' mean.
lassign [register_latency clk $corner] mean first last count
set sram_times [lmap pin [macro_clock_pins] {pin_latency $pin $corner}]
set handle [open $reports/clock_latency_$corner.txt w]
puts $handle [format "%-8s %9.1f %9.1f %9.1f %9.1f %9d" $corner $mean $first $last \
                  [tcl::mathfunc::min {*}$sram_times] $count]
close $handle

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
