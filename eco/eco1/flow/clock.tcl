# ============================================================================
# clock.tcl : ECO 1 leaf clock buffer of the counter registers
# ============================================================================

source flow/common/flow.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl

read_platform $top_srams slow $lane_views
open_stage 3_place
set block [block_of_design]

# ----------------------------------------------------------------------------
# Leaf
# ----------------------------------------------------------------------------
# A copy of the BLOCKS_LOSSY counter's leaf on the same parent net, so that
# the counters' own leaves keep their loads.
set model [$block findInst $leaf_model]
set model_net [[$model findITerm CLK] getNet]
set model_leaf [[driver_iterm $model_net] getInst]
set parent [[$model_leaf findITerm A] getNet]

set leaf_net [new_net ${eco_prefix}clock_leaf]
$leaf_net setSigType CLOCK
if {[$model_net getNonDefaultRule] ne "NULL"} {
    $leaf_net setNonDefaultRule [$model_net getNonDefaultRule]
}
set leaf [new_cell ${eco_prefix}clock_leaf [[$model_leaf getMaster] getName] [list A $parent Y $leaf_net]]

set sum_x 0
set sum_y 0
set count 0
for {set bit 0} {$bit < 32} {incr bit} {
    set inst [$block findInst [format $counter_format $bit]]
    [$inst findITerm CLK] connect $leaf_net
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
if {$count != 32} {
    error "found $count counter registers, expected 32"
}
$leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$leaf setPlacementStatus PLACED
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set start_cells [read_start_cells $build/start_cells.txt]
array set is_start {}
foreach name $start_cells {
    set is_start($name) 1
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists is_start([$inst getName])]} {
        lappend new_cells [$inst getName]
    }
}
set_start_status $start_cells LOCKED
set_start_status $new_cells LOCKED
$leaf setPlacementStatus PLACED
detailed_placement
set_start_status $start_cells PLACED
set_start_status $new_cells PLACED
check_placement

set handle [open $reports/4_clock.txt w]
puts $handle [format "%-14s %s" model_leaf "[$model_leaf getName] [[$model_leaf getMaster] getName]"]
puts $handle [format "%-14s %s" parent [$parent getName]]
puts $handle [format "%-14s %s at %.2f %.2f" leaf [$leaf getName] {*}[lmap v [$leaf getLocation] {microns $v}]]
puts $handle [format "%-14s %d" sinks $count]
puts $handle [format "%-14s %d" parent_sinks [llength [load_iterms $parent]]]
close $handle

save_stage 4_clock
