# ============================================================================
# cts.tcl : lane clock tree and timing repair at both corners
# ============================================================================

source flow/common/flow.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_platform $lane_srams {slow fast typical}
open_stage 6_stitch
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
run_hook cts

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
# The tree builds these latencies as skew. The SRAM clock pins come early to
# cover the SRAMs' 50 ps hold, which applies unchanged at FF. The top
# guarantees only 10 ps of hold at the lane's inputs from the mean arrival,
# so the input registers come a little early too, and hold repair pads the
# rest of each input path inside the lane.
set inputs {}
foreach bterm [[block_of_design] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en}} {
        lappend inputs [$bterm getName]
    }
}
set input_clocks [input_register_clocks $inputs]
set sram_clocks  [macro_clock_pins]
set_clock_latency [expr {-$input_register_early}] $input_clocks
set_clock_latency [expr {-$sram_early}] $sram_clocks

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root -max_slew $tree_slew \
    -latency_as_skew
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains are stitched again by clock group, so that neighbours on a
# chain share a clock buffer and few shift paths need hold buffers.
set flops [scan_flops]
stitch_chains [order_by_clock_group $flops [scan_band $flops]] $scan_chains $reports/scan_chains.txt
puts "buffers left without load: [remove_unloaded]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival from here on. Setup comes
# first, then hold at every corner.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set handle [open $reports/clock_tree.txt w]
foreach corner {slow typical fast} {
    lassign [register_latency clk $corner] mean first last count
    puts $handle [format "%-8s registers %5d  mean %6.1f  first %6.1f  last %6.1f  spread %5.1f" \
                      $corner $count $mean $first $last [expr {$last - $first}]]
    foreach {name pins} [list sram $sram_clocks inputs $input_clocks] {
        set times [lmap pin $pins {pin_latency $pin $corner}]
        puts $handle [format "%-8s %-9s %5d  mean %6.1f  first %6.1f  last %6.1f" $corner $name \
                          [llength $pins] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
close $handle

report_clock_skew -corner slow > $reports/7_cts.skew
report_clock_skew -corner fast -hold >> $reports/7_cts.skew
report_stage 7_cts
report_hold 7_cts
save_stage 7_cts
