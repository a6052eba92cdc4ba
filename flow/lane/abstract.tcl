# ============================================================================
# abstract.tcl : lane LEF and one corner's timing view
# ============================================================================
# Run once a corner (ABSTRACT_CORNER), each in a session of its own: with
# several corners loaded, every view would take the slow clock-to-output.

source flow/common/flow.tcl
source flow/lane/settings.tcl

set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)

read_platform $lane_srams $corner
open_stage $stage

# The view is written without the port drivers of the SDC, whose delay the
# model would count into every arc.
set ::sdc_for_views 1
read_sdc $sdc_func
set_wires $signal_layers
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
