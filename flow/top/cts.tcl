# ============================================================================
# cts.tcl : top clock trunk, branch trees, balance and repair
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/top/clock.tcl
source flow/top/timing.tcl
source flow/top/settings.tcl

read_platform $top_srams {slow fast} $lane_views
open_stage 6_stitch
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers
set_wire_rc -clock -layer $clock_estimate_layer
run_hook place

set block [block_of_design]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every pin on the clock port's net is sorted into a group: a lane's clock
# pin, the strip registers facing that lane (with their clock gate), the
# spine SRAMs, and the rest of the spine.
set clock_net [[$block findBTerm $clock_port] getNet]
set lanes [find_instances $lane_master]
array set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} {
        set group lane[lsearch $lanes $inst]
    } elseif {[regexp $strip_pattern $name -> index]} {
        set group strip$index
    } elseif {[$master isBlock]} {
        set group sram
    } else {
        set group spine
    }
    if {[string match ICG* [$master getName]]} {
        lappend gates [list $iterm $group]
    } else {
        lappend sinks($group) $iterm
    }
}
foreach group [lsort [array names sinks]] {
    puts [format "clock group %-8s %5d pins" $group [llength $sinks($group)]]
}
puts "clock gates: [llength $gates]"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root stands under the clock port. The trunk runs south in the centre
# channel to the height midway between the lane clock pins, where it splits
# west and east into the strips. Each strip buffer feeds a north and a south
# branch buffer beside its lanes' clock pins.
lassign [pin_centre [[$block findBTerm $clock_port] getBBox]] port_x port_y
set core [$block getCoreArea]

set pin_y {}
foreach lane $lanes {
    lappend pin_y [lindex [pin_centre [[$lane findITerm $clock_port] getBBox]] 1]
}
set middle_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]

set root_net  [clock_buffer clock_root   $trunk_cell $clock_net $port_x [expr {[microns [$core yMax]] - 1.0}]]
set centre    [clock_buffer clock_centre $trunk_cell $root_net  $port_x $middle_y]

set west_x [expr {[tcl::mathfunc::min {*}[lmap lane $lanes {microns [[$lane getBBox] xMax]}]] + $strip_width / 2}]
set east_x [expr {[tcl::mathfunc::max {*}[lmap lane $lanes {microns [[$lane getBBox] xMin]}]] - $strip_width / 2}]
set side(west) [clock_buffer clock_west $trunk_cell $centre $west_x $middle_y]
set side(east) [clock_buffer clock_east $trunk_cell $centre $east_x $middle_y]

# Branch points, one a lane, just inside the strip beside its clock pin
foreach lane $lanes {
    set index [lsearch $lanes $lane]
    lassign [pin_centre [[$lane findITerm $clock_port] getBBox]] x y
    set lane_box [$lane getBBox]
    if {abs($x - [microns [$lane_box xMax]]) < abs($x - [microns [$lane_box xMin]])} {
        set x [expr {$x + $branch_inset}]
        set strip west
    } else {
        set x [expr {$x - $branch_inset}]
        set strip east
    }
    set branch($index) [clock_buffer clock_branch$index $branch_cell $side($strip) $x $y]
    move_sinks $sinks(strip$index) $branch($index)
}

# The spine registers and the spine SRAMs each get a branch at the centre.
set spine_branch [clock_buffer clock_spine $branch_cell $centre $port_x $middle_y]
set sram_branch  [clock_buffer clock_sram  $branch_cell $centre $port_x $middle_y]
move_sinks $sinks(spine) $spine_branch
move_sinks $sinks(sram)  $sram_branch

# The lane clock pins and the clock gates stay off the nets until the trees
# stand. The tree builder would balance a lane pin as a register, and it
# builds a gate's own tree apart from the one that feeds the gate, so each
# is balanced below as a group of its own.
foreach index [array names branch] {
    foreach iterm $sinks(lane$index) {
        $iterm disconnect
    }
}
set branch_of(spine) $spine_branch
foreach index [array names branch] {
    set branch_of(strip$index) $branch($index)
}
foreach gate $gates {
    [lindex $gate 0] disconnect
}

# Each clock gate moves between the centre of its registers and the driver
# of its enable, kept inside the registers' bounding box. Placement leaves
# the gates by the register port that enables them, up to 150 um from
# their registers, and the gate's own tree would then set the latest group.
# At the registers' centre alone, the register port's program gate stood
# 44 um from its enable's driver at the reg_addr pins, and that wire was
# part of the top's worst path.
foreach gate $gates {
    set inst [[lindex $gate 0] getInst]
    set registers [sinks_below [net_loads [clock_output $inst]]]
    set xs {}
    set ys {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] register_x register_y
        lappend xs $register_x
        lappend ys $register_y
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set enable_x $centre_x
    set enable_y $centre_y
    set enable [[[$inst findITerm ENA] getNet] getFirstOutput]
    if {$enable ne "NULL"} {
        lassign [[$enable getInst] getLocation] enable_x enable_y
    }
    set x [expr {min(max(($centre_x + $enable_x) / 2.0, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max(($centre_y + $enable_y) / 2.0, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Branch trees
# ----------------------------------------------------------------------------
# The tree builder buffers each branch net and each clock gate's output.
# Nets above the branches stay as the trunk built them.
set tree_nets [list $spine_branch $sram_branch]
foreach index [lsort -integer [array names branch]] {
    lappend tree_nets $branch($index)
}
foreach gate $gates {
    lappend tree_nets [clock_output [[lindex $gate 0] getInst]]
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $tree_cells -root_buf $branch_cell -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter

# Each lane's clock pin joins its branch net through a driver of its own
# beside the strip tree, and each gate the branch of its registers' group.
foreach index [array names branch] {
    set lane_pin [lindex $sinks(lane$index) 0]
    lassign [pin_centre [$lane_pin getBBox]] x y
    set x [expr {$x + ($x < $port_x ? 1 : -1) * $branch_inset / 2}]
    set lane_net [clock_buffer clock_lane$index $lane_driver_cell $branch($index) $x $y]
    $lane_pin connect $lane_net
}
foreach gate $gates {
    lassign $gate iterm parent
    $iterm connect $branch_of($parent)
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each group is delayed to the latest one. A lane counts from its clock pin
# plus the latency inside it, so its registers and the strip registers
# facing it are clocked together. The spine SRAMs are compared sram_lead
# late, so that they end up that much early: their typical-only hold of
# 50 ps applies at FF too.
set adjust [group_adjust $lanes $::env(LANE_VIEW)]
balance_groups $lanes $adjust $balance_fast_weight $delay_cell $balance_tolerance
detailed_placement
estimate_parasitics -placement
report_clock_groups $lanes $adjust $balance_fast_weight $reports/7_cts.clock

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own chains are stitched again by clock group, so that
# neighbours on a chain share a clock buffer and few shift paths need hold
# buffers. The lanes' chains pass through the top as the RTL wires them.
set flops [scan_flops]
set ordered [order_by_clock_group $flops [scan_band $flops]]
set handle [open $reports/7_cts.scan_chains w]
foreach members [split_chains $ordered [llength $top_chain_bits]] bit $top_chain_bits {
    stitch_chain $members scan_in\[$bit\] scan_out\[$bit\]
    puts $handle [format "chain %2d  %-12s %-12s %5d flops" $bit scan_in\[$bit\] scan_out\[$bit\] [llength $members]]
}
close $handle
puts "buffers left without load: [remove_unloaded]"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# After the chains, whose ends sit on the scan ports' own nets
puts "ports given a buffer: [buffer_bare_ports $port_buffer_cell [list $clock_port]]"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The port budgets follow the tree, so the constraints are read again now
# that it stands.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_groups $lanes $adjust $balance_fast_weight $reports/7_cts.clock_repaired

check_branch_points $lanes $strip_pattern $reports/7_cts.branches
report_stage 7_cts
report_corners 7_cts
save_stage 7_cts
