# ============================================================================
# spares.tcl : spare cell clusters and REVISION partner ties
# ============================================================================

# Cluster contents, role and master
set spare_roles {
    dff0  DFFHQNx1_ASAP7_75t_L
    dff1  DFFHQNx1_ASAP7_75t_L
    xor0  XOR2x1_ASAP7_75t_R
    aoi0  AOI22x1_ASAP7_75t_R
    oai0  OAI22x1_ASAP7_75t_R
    and0  AND4x1_ASAP7_75t_R
    and1  AND4x1_ASAP7_75t_R
    or0   OR4x1_ASAP7_75t_R
    or1   OR4x1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nor0  NOR2x1_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    inv0  INVx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------------------
# Each row is cut by the macros and their halos. Rows whose free stretches
# are equal and that follow each other merge into one rectangle.
proc macro_keepouts {halo} {
    set keepouts {}
    set margin [dbu $halo]
    foreach inst [[block_of_design] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $keepouts
}

proc free_stretches {x1 x2 y1 y2 keepouts min_width} {
    set stretches [list [list $x1 $x2]]
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$ky2 <= $y1 || $ky1 >= $y2} continue
        set cut {}
        foreach stretch $stretches {
            lassign $stretch sx1 sx2
            if {$kx2 <= $sx1 || $kx1 >= $sx2} {
                lappend cut $stretch
                continue
            }
            if {$kx1 > $sx1} {
                lappend cut [list $sx1 $kx1]
            }
            if {$kx2 < $sx2} {
                lappend cut [list $kx2 $sx2]
            }
        }
        set stretches $cut
    }
    set kept {}
    foreach stretch $stretches {
        if {[lindex $stretch 1] - [lindex $stretch 0] >= $min_width} {
            lappend kept $stretch
        }
    }
    return $kept
}

proc free_rectangles {halo min_width} {
    set keepouts [macro_keepouts $halo]
    set rows {}
    foreach row [[block_of_design] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
    set open {}
    set closed {}
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row y1 y2 x1 x2
        foreach stretch [free_stretches $x1 $x2 $y1 $y2 $keepouts [dbu $min_width]] {
            if {[dict exists $open $stretch] && [lindex [dict get $open $stretch] 1] == $y1} {
                dict set open $stretch [list [lindex [dict get $open $stretch] 0] $y2]
            } else {
                if {[dict exists $open $stretch]} {
                    lappend closed [list {*}$stretch {*}[dict get $open $stretch]]
                }
                dict set open $stretch [list $y1 $y2]
            }
        }
    }
    dict for {stretch span} $open {
        lappend closed [list {*}$stretch {*}$span]
    }
    return [lmap rect $closed {
        lassign $rect x1 x2 y1 y2
        list $x1 $y1 $x2 $y2
    }]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Points within reach (Manhattan) of a node form a diamond, and diamonds
# tile the plane on a checkerboard of pitch reach. Nodes that fall outside
# the free rows move to the nearest free place.
proc nearest_free {x y rectangles} {
    set best {}
    foreach rect $rectangles {
        lassign $rect x1 y1 x2 y2
        set px [expr {min(max($x, $x1), $x2)}]
        set py [expr {min(max($y, $y1), $y2)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

proc grid_nodes {rectangles reach {fine 0}} {
    set core [[block_of_design] getCoreArea]
    set pitch [expr {$fine ? [dbu $reach] / 2 : [dbu $reach]}]
    set columns [expr {int(ceil(double([$core dx]) / $pitch)) + 1}]
    set lines   [expr {int(ceil(double([$core dy]) / $pitch)) + 1}]
    set nodes {}
    for {set m 0} {$m <= $columns} {incr m} {
        for {set n 0} {$n <= $lines} {incr n} {
            if {($m + $n) % 2 && !$fine} continue
            set x [expr {[$core xMin] + $m * $pitch}]
            set y [expr {[$core yMin] + $n * $pitch}]
            lappend nodes [nearest_free $x $y $rectangles]
        }
    }
    return [lsort -unique $nodes]
}

# Candidate nodes on a lattice of the given pitch (um) over a region, kept
# where they fall in a free rectangle, for a greedy cover to choose from
proc lattice_nodes {rectangles pitch region} {
    set pitch [dbu $pitch]
    lassign $region rx1 ry1 rx2 ry2
    set nodes {}
    for {set x [expr {$rx1 + $pitch / 2}]} {$x < $rx2} {incr x $pitch} {
        for {set y [expr {$ry1 + $pitch / 2}]} {$y < $ry2} {incr y $pitch} {
            foreach rect $rectangles {
                lassign $rect x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    lappend nodes [list $x $y]
                    break
                }
            }
        }
    }
    return $nodes
}

# Centre of a unit: of the registers whose names match a pattern and none
# of the patterns excluded, the one with the most of the others within
# reach (Manhattan), ties to the one nearest their mean. A unit spread over
# the die, or split about a macro, has its mean where it has no registers;
# its densest register is where a fix is most likely to land. The spare
# check takes the same centre.
proc register_centre {pattern excluded reach} {
    set centres {}
    foreach inst [[block_of_design] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || ![is_register $inst]} continue
        set skip 0
        foreach exclude $excluded {
            if {[string match $exclude $name]} {
                set skip 1
            }
        }
        if {$skip} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$centres eq ""} {
        error "no registers match $pattern"
    }
    set sx 0
    set sy 0
    foreach centre $centres {
        incr sx [lindex $centre 0]
        incr sy [lindex $centre 1]
    }
    set mx [expr {$sx / [llength $centres]}]
    set my [expr {$sy / [llength $centres]}]
    set reach [dbu $reach]
    set best {}
    foreach centre $centres {
        lassign $centre x y
        set near 0
        foreach other $centres {
            if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= $reach} {
                incr near
            }
        }
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$best eq "" || $near > [lindex $best 0]
                || ($near == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $near $distance $x $y]
        }
    }
    return [list {*}[lrange $best 2 3] [llength $centres]]
}

# Logic cells, by the centre of each, in the given regions or anywhere
proc logic_points {regions} {
    set points {}
    foreach inst [[block_of_design] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [physical_only $master] || [is_spare $inst]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside [expr {$regions eq ""}]
        foreach region $regions {
            lassign $region x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set inside 1
            }
        }
        if {$inside} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# The fewest grid nodes, picked greedily, that bring every logic cell
# within reach of a cluster, the anchored clusters counted first. Cells
# that no node reaches, beside macros, take nodes of a finer grid.
proc covering_nodes {anchors nodes fine reach regions} {
    set reach [dbu $reach]
    set points [logic_points $regions]
    set covers {}
    foreach node [concat $anchors $nodes] {
        lassign $node x y
        set covered {}
        set index 0
        foreach point $points {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} {
                lappend covered $index
            }
            incr index
        }
        lappend covers $covered
    }
    set open [llength $points]
    foreach index [lsearch -all $points *] {
        set waiting($index) 1
    }
    for {set k 0} {$k < [llength $anchors]} {incr k} {
        foreach index [lindex $covers $k] {
            if {[info exists waiting($index)]} {
                unset waiting($index)
                incr open -1
            }
        }
    }
    set chosen {}
    while {$open > 0} {
        set best -1
        set most 0
        for {set k [llength $anchors]} {$k < [llength $covers]} {incr k} {
            set count 0
            foreach index [lindex $covers $k] {
                if {[info exists waiting($index)]} {
                    incr count
                }
            }
            if {$count > $most} {
                set most $count
                set best $k
            }
        }
        if {$best < 0 && $fine eq ""} {
            error "$open logic cells are out of reach of every grid node"
        }
        if {$best < 0} {
            foreach node $fine {
                lassign $node x y
                set covered {}
                set index 0
                foreach point $points {
                    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} {
                        lappend covered $index
                    }
                    incr index
                }
                lappend covers $covered
                lappend nodes $node
            }
            set fine {}
            continue
        }
        foreach index [lindex $covers $best] {
            if {[info exists waiting($index)]} {
                unset waiting($index)
                incr open -1
            }
        }
        lappend chosen [lindex [concat $anchors $nodes] $best]
    }
    return $chosen
}

# A cover that sweeps a narrow region from its south end: the lowest logic
# cell not yet within reach takes, of the candidates that reach it, the one
# after which the lowest open cell lies furthest north, as in the interval
# cover that is optimal in one dimension. Along a strip this places each
# node as far north as the open cells allow, where the plain greedy cover
# leaves slivers that cost a node each. Anchors count as chosen first.
proc sweep_nodes {anchors candidates reach regions} {
    set reach [dbu $reach]
    set points [lsort -integer -index 1 [logic_points $regions]]
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        set waiting($index) 1
    }
    foreach node $anchors {
        lassign $node x y
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] px py
            if {abs($x - $px) + abs($y - $py) <= $reach} {
                unset -nocomplain waiting($index)
            }
        }
    }
    set covers {}
    set k 0
    foreach node $candidates {
        lassign $node x y
        set covered {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] px py
            if {$py > $y + $reach} break
            if {abs($x - $px) + abs($y - $py) <= $reach} {
                lappend covered $index
                lappend reached($index) $k
                set holds($k,$index) 1
            }
        }
        lappend covers $covered
        incr k
    }
    set chosen {}
    set lowest 0
    while 1 {
        while {$lowest < $count && ![info exists waiting($lowest)]} {
            incr lowest
        }
        if {$lowest >= $count} break
        if {![info exists reached($lowest)]} {
            error "logic cell at [lindex $points $lowest] is out of reach of every candidate"
        }
        set best -1
        set frontier -1
        foreach k $reached($lowest) {
            set next $lowest
            while {$next < $count && (![info exists waiting($next)] || [info exists holds($k,$next)])} {
                incr next
            }
            if {$next > $frontier} {
                set frontier $next
                set best $k
            }
        }
        foreach index [lindex $covers $best] {
            unset -nocomplain waiting($index)
        }
        lappend chosen [lindex $candidates $best]
    }
    return $chosen
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every row keeps the sorted stretches that cells, macros and halos hold. A
# cell goes to the free place of its width nearest to its target.
proc build_occupancy {halo} {
    global spare_rows
    set spare_rows {}
    set keepouts [macro_keepouts $halo]
    foreach row [[block_of_design] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $site [$row getOrient] {}]
    }
    set spare_rows [lsort -integer -index 0 $spare_rows]
    set boxes $keepouts
    foreach inst [[block_of_design] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set index 0
    set lows [lmap row $spare_rows {lindex $row 0}]
    foreach row $spare_rows {
        set taken($index) {}
        incr index
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set first [expr {max(0, [lsearch -integer -sorted -bisect $lows [expr {$y1 - 1}]])}]
        while {$first > 0 && [lindex $lows [expr {$first - 1}]] >= $y1 - [dbu 1.0]} {
            incr first -1
        }
        for {set index $first} {$index < [llength $spare_rows]} {incr index} {
            lassign [lindex $spare_rows $index] ry1 ry2 rx1 rx2
            if {$ry1 >= $y2} break
            if {$ry2 <= $y1 || $x2 <= $rx1 || $x1 >= $rx2} continue
            lappend taken($index) [list $x1 $x2]
        }
    }
    for {set index 0} {$index < [llength $spare_rows]} {incr index} {
        lset spare_rows $index 6 [lsort -integer -index 0 $taken($index)]
    }
}

proc free_place {x y width} {
    global spare_rows
    set best {}
    set index 0
    foreach row $spare_rows {
        lassign $row ry1 ry2 rx1 rx2 site orient taken
        set dy [expr {abs(($ry1 + $ry2) / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            incr index
            continue
        }
        set start $rx1
        foreach stretch [concat $taken [list [list $rx2 $rx2]]] {
            lassign $stretch tx1 tx2
            set end [expr {min($tx1, $rx2)}]
            set want [expr {max($start, min($x - $width / 2, $end - $width))}]
            set want [expr {$rx1 + int(ceil(double($want - $rx1) / $site)) * $site}]
            if {$want >= $start && $want + $width <= $end} {
                set cost [expr {$dy + abs($want + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $want $ry1 $orient]
                }
            }
            set start [expr {max($start, $tx2)}]
        }
        incr index
    }
    if {$best eq ""} {
        error "no free place for a spare cell near $x $y"
    }
    return [lrange $best 1 end]
}

proc take_place {index x1 x2} {
    global spare_rows
    set taken [lindex $spare_rows $index 6]
    lappend taken [list $x1 $x2]
    lset spare_rows $index 6 [lsort -integer -index 0 $taken]
}

proc place_spare {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [free_place $x $y $width] index left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    take_place $index $left [expr {$left + $width}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input, flop clocks included, holds the cluster's tie-low. The
# tie-high beside it has no load until a fix takes it.
proc add_cluster {number x y} {
    global spare_roles
    set block [block_of_design]
    set low  [odb::dbNet_create $block spare_c${number}_low]
    set high [odb::dbNet_create $block spare_c${number}_high]
    set cells {}
    foreach {role master_name} $spare_roles {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_c${number}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            } elseif {[$iterm isOutputSignal] && $role eq "tielo"} {
                $iterm connect $low
            } elseif {[$iterm isOutputSignal] && $role eq "tiehi"} {
                $iterm connect $high
            }
        }
        place_spare $inst $x $y
        if {![string match dff* $role]} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $cells
}

# ----------------------------------------------------------------------------
# REVISION ties
# ----------------------------------------------------------------------------
# Each bit's tie and a tie of the other value stand side by side beside the
# read data gate that the bit drives, so that a metal fix can move the gate
# input from one to the other.
proc place_revision_ties {bits} {
    set block [block_of_design]
    set db [ord::get_db]
    set placed 0
    for {set bit 0} {$bit < $bits} {incr bit} {
        set tie "NULL"
        foreach value {low high} {
            set found [$block findInst "u_register_port.u_revision.g_bit\\\[$bit\\\].g_$value.u_tie"]
            if {$found ne "NULL"} {
                set tie $found
                set tie_value $value
            }
        }
        if {$tie eq "NULL"} {
            error "REVISION bit $bit has no tie"
        }
        set net "NULL"
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set gate "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie} {
                set gate [$iterm getInst]
                break
            }
        }
        if {$gate eq "NULL"} {
            error "REVISION bit $bit drives no gate"
        }
        set other [expr {$tie_value eq "low" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set partner [odb::dbInst_create $block [$db findMaster $other] spare_revision_$bit]
        set partner_net [odb::dbNet_create $block spare_revision_${bit}_net]
        foreach iterm [$partner getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $partner_net
            }
        }
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [expr {[[$tie getMaster] getWidth] + [[$partner getMaster] getWidth]}]
        $tie setPlacementStatus UNPLACED
        lassign [free_place $x $y $width] index left bottom orient
        foreach inst [list $tie $partner] {
            $inst setOrient $orient
            $inst setLocation $left $bottom
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set left [expr {$left + [[$inst getMaster] getWidth]}]
        }
        take_place $index [expr {$left - $width}] $left
        $partner_net setDoNotTouch 1
        incr placed
    }
    return $placed
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_spares {file clusters} {
    set block [block_of_design]
    set spare_area 0
    set logic_area 0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [physical_only $master]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[is_spare $inst]} {
            set spare_area [expr {$spare_area + $area}]
            incr count
        } else {
            set logic_area [expr {$logic_area + $area}]
        }
    }
    set handle [open $file w]
    puts $handle [format "clusters        %6d" [llength $clusters]]
    puts $handle [format "spare cells     %6d" $count]
    puts $handle [format "spare area      %9.2f um2" $spare_area]
    puts $handle [format "logic area      %9.2f um2" $logic_area]
    puts $handle [format "share           %9.2f %%" [expr {100.0 * $spare_area / $logic_area}]]
    puts $handle ""
    foreach cluster $clusters {
        lassign $cluster number kind x y
        puts $handle [format "spare_c%-4d %-18s %9.3f %9.3f" $number $kind [microns $x] [microns $y]]
    }
    close $handle
}

# Every cluster and its place, the anchored ones first. Anchors are given
# as a name, a register pattern, the patterns excluded and a cluster count,
# each placed at the unit's centre (register_centre, within anchor_reach).
# The grid serves the logic cells in the regions given, or all of them, and
# its nodes are given or laid as a checkerboard over the core. Fixed places,
# as {name x y}, get a cluster each and count as anchors in the cover. The
# method is greedy (covering_nodes) or sweep (sweep_nodes).
proc insert_spares {anchors anchor_reach halo reach report {regions {}} {nodes {}} {fixed {}} {method greedy}} {
    set rectangles [free_rectangles $halo 2.0]
    set anchored {}
    set places {}
    foreach {name pattern excluded count} $anchors {
        lassign [register_centre $pattern $excluded $anchor_reach] x y
        lappend anchored [list $x $y]
        for {set i 0} {$i < $count} {incr i} {
            lappend places [list $name $x $y]
        }
    }
    foreach place $fixed {
        lassign $place name x y
        lappend anchored [list $x $y]
        lappend places $place
    }
    if {$nodes eq ""} {
        set nodes [grid_nodes $rectangles $reach]
    }
    set fine  [grid_nodes $rectangles $reach 1]
    if {$method eq "sweep"} {
        # One region at a time, since the sweep follows one strip's length
        set chosen {}
        foreach region $regions {
            lappend chosen {*}[sweep_nodes $anchored $nodes $reach [list $region]]
        }
    } else {
        set chosen [covering_nodes $anchored $nodes $fine $reach $regions]
    }
    foreach node $chosen {
        lappend places [list grid {*}$node]
    }
    build_occupancy $halo
    set clusters {}
    set number 0
    foreach place $places {
        lassign $place kind x y
        add_cluster $number $x $y
        lappend clusters [list $number $kind $x $y]
        incr number
    }
    global_connect
    report_spares $report $clusters
    return [llength $clusters]
}
