# ============================================================================
# channel_width.tcl : channel between the two lanes on each side
# ============================================================================

source [file dirname [info script]]/check.tcl

set name  channel_width
set limit 10.0

# Lane pairs that face each other across a channel, west then east
set sides {
    west {u_lane0 u_lane2}
    east {u_lane1 u_lane3}
}

# The gap between two boxes that share a span along one axis; lanes that
# overlap, or that touch only at a corner, have no channel.
proc channel_gap {first second} {
    lassign $first  ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap < 0 && $y_gap >= 0} {
        return $y_gap
    }
    if {$y_gap < 0 && $x_gap >= 0} {
        return $x_gap
    }
    error "the lanes overlap or meet only at a corner"
}

if {[catch {
    read_kit_lefs [input_files MACRO_LEFS]
    read_def [input_file TOP_DEF]

    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]

    set widest 0.0
    foreach {side lanes} $sides {
        set boxes {}
        foreach lane $lanes {
            set inst [$block findInst $lane]
            if {$inst eq "NULL" || $inst eq ""} {
                error "the top DEF has no instance $lane"
            }
            if {![$inst isPlaced]} {
                error "$lane is not placed"
            }
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / $dbu}
            }]
        }
        if {[catch {channel_gap {*}$boxes} gap]} {
            error "$side side: $gap"
        }
        puts stderr [format "%-5s %-16s %8.3f um" $side [join $lanes /] $gap]
        set widest [expr {max($widest, $gap)}]
    }
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$widest <= $limit}] [format %.3f $widest] $limit
