# ============================================================================
# edit.tcl : ECO 1 counter cones and read data terms
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl
source flow/eco1/merge.tcl
source flow/top/timing.tcl
source $::env(ECO_CONES)

# The released routes, extracted, give the setup slack by which each read
# data term is placed.
read_platform $top_srams slow $lane_views
open_stage 1_start
set block [block_of_design]
set_wires $signal_layers
set_wire_rc -clock -layer $clock_estimate_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_timed_sdc

# Inputs of the copied cones are taken from the buffered copy nearest to
# the new cells' box.
lassign $eco_box box_x1 box_y1 box_x2 box_y2
set eco_at [list [dbu [expr {($box_x1 + $box_x2) / 2}]] [dbu [expr {($box_y1 + $box_y2) / 2}]]]
lassign $eco_at at_x at_y
set added {}

# ----------------------------------------------------------------------------
# Merge points
# ----------------------------------------------------------------------------
# Chosen for every read data bit on the released timing, before any cell
# is added.
# The decode is ready about 165 ps after the latest of its port inputs: an
# input buffer, NOR3, two AND3 and the decode's buffer.
set port_arrivals {}
foreach port {reg_addr[2] reg_addr[3] reg_addr[4] reg_addr[5] reg_addr[6] reg_addr[7] reg_req reg_write} {
    set buffer [driver_iterm [lindex [buffered_copies [port_net $port]] 1]]
    lappend port_arrivals [arrival_time [$buffer getInst] [[$buffer getMTerm] getName]]
}
set merge_select_arrival [expr {[tcl::mathfunc::max {*}$port_arrivals] + 165.0}]
set read_plans {}
for {set bit 0} {$bit < 32} {incr bit} {
    set register [$block findInst [format $read_format $bit]]
    lappend read_plans [plan_pin [$register findITerm D] or 0]
}

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# Every port signal that the new cells read passes one buffer of its own,
# placed at its driver, so that the released reg_addr paths gain one short
# load a net. Of the released copies that no hold buffer delays, it takes
# the one with the most setup slack, up to input_slack (ps), and of those
# the earliest. These few buffers stand by the port buffers, under the
# crowded pins, since a long wire there would slow the top's worst paths.
set input_slack 40.0

proc behind_hold {net} {
    while {[set driver [driver_iterm $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match hold* [$inst getName]]} {
            return 1
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc eco_input {port} {
    global eco_prefix at_x at_y input_buffers added
    if {[info exists input_buffers($port)]} {
        return $input_buffers($port)
    }
    set best ""
    foreach copy [lrange [buffered_copies [port_net $port]] 1 end] {
        set driver [driver_iterm $copy]
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[behind_hold $copy]} continue
        set key [list [expr {min([setup_slack $inst $pin], $::input_slack)}] [expr {-[arrival_time $inst $pin]}]]
        if {$best eq "" || [lindex $key 0] > [lindex $best 1 0] ||
            ([lindex $key 0] == [lindex $best 1 0] && [lindex $key 1] > [lindex $best 1 1])} {
            set best [list $copy $key]
        }
    }
    set name ${eco_prefix}input_[regsub -all {[][]} $port _]
    set net [new_net $name]
    set inst [new_cell $name BUFx4_ASAP7_75t_L [list A [lindex $best 0] Y $net]]
    $inst setLocation {*}[[[driver_iterm [lindex $best 0]] getInst] getLocation]
    $inst setPlacementStatus PLACED
    lappend added $name
    set input_buffers($port) $net
    return $net
}

# ----------------------------------------------------------------------------
# Counter registers
# ----------------------------------------------------------------------------
# Scan twins of the synthesized flops, under their RTL names. Clock, scan
# enable and scan input are joined by the clock and scan stages.
array set nets {}
foreach entry $cone_registers {
    lassign $entry name master pins
    set twin [scan_twin [[ord::get_db] findMaster $master]]
    set output [new_net ${eco_prefix}[string map {_ ""} [dict get $pins QN]]]
    set nets([dict get $pins QN]) $output
    set name [string map {[ \\[ ] \\]} $name]
    set inst [new_cell $name [$twin getName] [list QN $output]]
    lappend added $name
}

# ----------------------------------------------------------------------------
# Cone inputs
# ----------------------------------------------------------------------------
foreach entry $cone_inputs {
    lassign $entry net kind name pin
    switch $kind {
        port {
            set nets($net) [eco_input $name]
        }
        register {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "register $name of the cones is not in the released top"
            }
            set source [[$inst findITerm $pin] getNet]
            if {$source eq "NULL"} {
                error "$name/$pin drives nothing in the released top"
            }
            set nets($net) [nearest_copy $source $at_x $at_y]
        }
        new {
            if {![info exists nets($net)]} {
                error "no new register drives $net"
            }
        }
        macro {
            set source [[[$block findInst $name] findITerm $pin] getNet]
            set nets($net) [nearest_copy $source $at_x $at_y]
        }
    }
}

# ----------------------------------------------------------------------------
# Cone gates
# ----------------------------------------------------------------------------
foreach entry $cone_gates {
    lassign $entry name master pins
    foreach {pin net} $pins {
        if {![info exists nets($net)]} {
            set nets($net) [new_net ${eco_prefix}[string map {_ ""} $net]]
        }
    }
}
foreach entry $cone_gates {
    lassign $entry name master pins
    set connections {}
    foreach {pin net} $pins {
        lappend connections $pin $nets($net)
    }
    set cell ${eco_prefix}cone[string map {_ ""} $name]
    new_cell $cell $master $connections
    lappend added $cell
}
foreach entry $cone_registers {
    lassign $entry name master pins
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm D] connect $nets([dict get $pins D])
}

# ----------------------------------------------------------------------------
# Shared decode of the counter's address
# ----------------------------------------------------------------------------
# A read request to index 0x10, taken this cycle: the released multiplexer
# reads 0 there. It is decoded from the ports and registers that make the
# register port's accept, not from accept itself, which comes late on the
# reg_addr paths.
proc register_output {name} {
    global at_x at_y
    set inst [[block_of_design] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name in the released top"
    }
    return [nearest_copy [[$inst findITerm QN] getNet] $at_x $at_y]
}
set must_be_high {}
set must_be_low {}
foreach {name value} $request_registers {
    # QN of a register that must hold 1 must be 0, and the other way round
    if {$value} {
        lappend must_be_high [register_output $name]
    } else {
        lappend must_be_low [register_output $name]
    }
}
if {[llength $must_be_high] != 3 || [llength $must_be_low] != 2} {
    error "the request decode is drawn for three registers at 1 and two at 0"
}
set high_zero    [new_net ${eco_prefix}decode_high]
set low_zero     [new_net ${eco_prefix}decode_low]
set address      [new_net ${eco_prefix}decode_address]
set state_zero   [new_net ${eco_prefix}decode_state_zero]
set state        [new_net ${eco_prefix}decode_state]
set decode       [new_net ${eco_prefix}decode]
set selected_net [new_net ${eco_prefix}decode_buffered]
foreach {cell master connections} [list \
    ${eco_prefix}decode_high NOR3x1_ASAP7_75t_L [list A [eco_input reg_addr\[7\]] B [eco_input reg_addr\[5\]] \
                                                      C [eco_input reg_addr\[4\]] Y $high_zero] \
    ${eco_prefix}decode_low  NOR3x1_ASAP7_75t_L [list A [eco_input reg_addr\[3\]] B [eco_input reg_addr\[2\]] \
                                                      C [eco_input reg_write] Y $low_zero] \
    ${eco_prefix}decode_address AND3x1_ASAP7_75t_L [list A $high_zero B $low_zero C [eco_input reg_addr\[6\]] Y $address] \
    ${eco_prefix}decode_state_zero NOR3x1_ASAP7_75t_L [list A [lindex $must_be_high 0] B [lindex $must_be_high 1] \
                                                      C [lindex $must_be_high 2] Y $state_zero] \
    ${eco_prefix}decode_state AND3x1_ASAP7_75t_L [list A $state_zero B [lindex $must_be_low 0] C [lindex $must_be_low 1] Y $state] \
    ${eco_prefix}decode      AND3x1_ASAP7_75t_L [list A $address B [eco_input reg_req] C $state Y $decode] \
    ${eco_prefix}decode_buffer BUFx12f_ASAP7_75t_L [list A $decode Y $selected_net]] {
    new_cell $cell $master $connections
    lappend added $cell
}
if {$counter_index != 0x10} {
    error "the decode is drawn for index 0x10"
}

# ----------------------------------------------------------------------------
# Read data terms
# ----------------------------------------------------------------------------
set merge_terms(select) $selected_net
for {set bit 0} {$bit < 32} {incr bit} {
    set counter [$block findInst [format $counter_format $bit]]
    set inverted [[$counter findITerm QN] getNet]
    set true_net ""
    foreach iterm [load_iterms $inverted] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set true_net [[[$iterm getInst] findITerm Y] getNet]
            break
        }
    }
    if {$true_net eq ""} {
        set true_net [new_net ${eco_prefix}count_$bit]
        new_cell ${eco_prefix}count_$bit INVx1_ASAP7_75t_L [list A $inverted Y $true_net]
        lappend added ${eco_prefix}count_$bit
    }
    set merge_terms($bit,count) $true_net
    set register [$block findInst [format $read_format $bit]]
    lassign [lindex $read_plans $bit] value cells plan
    lappend merge_log [format "bit %2d  setup slack after the merge, estimated %.1f ps, %d cells besides the term" \
                           $bit $value $cells]
    apply_plan [$register findITerm D] or $plan $bit
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Gates whose outputs lost every load in the merge
set swept {}
for {set index 0} {$index < [llength $merge_freed]} {incr index} {
    set net [lindex $merge_freed $index]
    if {[llength [load_iterms $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ${eco_prefix}* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend merge_freed [$iterm getNet]
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $reports/2_edit.txt w]
puts $handle [format "%-30s %6d" "counter registers" [llength $cone_registers]]
puts $handle [format "%-30s %6d" "cone gates" [llength $cone_gates]]
puts $handle [format "%-30s %6d" "other added cells" [expr {[llength $added] - [llength $cone_registers] - [llength $cone_gates] + [llength $merge_added]}]]
puts $handle [format "%-30s %6d" "replaced gates" [llength $merge_removed]]
puts $handle [format "%-30s %6d" "swept gates" [llength $swept]]
puts $handle [format "%-30s %6d" "stages added at pins" $merge_stages]
puts $handle "\nMerged read data terms:"
foreach line $merge_log {
    puts $handle $line
}
puts $handle "\nReplaced:"
foreach name $merge_removed {
    puts $handle "  $name"
}
puts $handle "\nSwept:"
foreach name $swept {
    puts $handle "  $name"
}
close $handle

global_connect
save_stage 2_edit
