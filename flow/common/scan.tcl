# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================
# Scan replacement does not serve this kit, so both steps edit the database.
# SDFH flops have only QN, so each chain inverts at every stage.

# The scan twin of a rising-edge flop (DFFHQNxN to SDFHxN, same threshold),
# or "" for any other master
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    return $twin
}

proc port_net {name} {
    set bterm [[block_of_design] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# The database swaps masters only between cells with the same pins, so the
# flop is made anew under its name, with its connections.
proc replace_master {inst twin} {
    set block [block_of_design]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    return $scan
}

# The net that drives this one through repair buffers, if any
proc source_net {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Flops whose D pin an input reaches through logic alone, within a few
# gates
proc flops_fed_by {net {depth 4}} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# The two stages of each synchronizer on an asynchronous input. A chain
# through them would end on a synchronizer's first stage.
proc synchronizer_flops {ports} {
    set stages {}
    foreach port $ports {
        foreach first [flops_fed_by [port_net $port]] {
            lappend stages $first
            lappend stages {*}[flops_fed_by [[$first findITerm QN] getNet]]
        }
    }
    return [lsort -unique $stages]
}

# Swaps every rising-edge flop for its scan twin and ties SE to scan_en.
# Flops with an asynchronous reset (the reset synchronizer) have no twin,
# and the excluded ones keep their master. Both stay off the chains.
proc swap_scan_flops {enable_port {excluded {}}} {
    set enable [port_net $enable_port]
    set swapped 0
    set kept {}
    foreach inst [[block_of_design] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {[is_spare $inst]} {
            continue
        } elseif {$twin ne "" && $inst ni $excluded} {
            set scan [replace_master $inst $twin]
            [$scan findITerm SE] connect $enable
            incr swapped
        } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend kept [list [$inst getName] [$master getName]]
        }
    }
    return [list $swapped $kept]
}

# Ties the test enable of every clock gate to scan_en, so that the
# registers behind it shift. Synthesis ties the SE pins of the gates that it
# infers low.
proc tie_gate_enables {enable_port} {
    set enable [port_net $enable_port]
    set tied 0
    foreach inst [[block_of_design] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set se [$inst findITerm SE]
        if {[$se getNet] eq $enable} continue
        if {[$se getNet] ne "NULL"} {
            $se disconnect
        }
        $se connect $enable
        incr tied
    }
    return $tied
}

proc scan_flops {} {
    set found {}
    foreach inst [[block_of_design] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# Orders the scan flops along a serpentine of horizontal bands, then cuts
# the order into chains of nearly equal length. Each chain is one stretch of
# the serpentine, so its stages are neighbours.
proc order_by_location {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int([microns $y] / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# The clock net that sets a register's arrival: its own, or the one ahead
# of the clock gate (and of a buffer behind that gate) that drives it.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver findITerm CLK] getNet]
        }
        if {![string match BUF* $master]} break
        set above [[$driver findITerm A] getNet]
        set gate ""
        foreach iterm [$above getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} break
        return [[$gate findITerm CLK] getNet]
    }
    return $net
}

# Orders the scan flops along a serpentine of their clock groups' centres,
# and each group's flops along a serpentine of their own. Neighbours on a
# chain then share a clock buffer, so few shift paths need hold buffers.
proc order_by_clock_group {flops band_height} {
    set members {}
    foreach inst $flops {
        dict lappend members [clock_group $inst] $inst
    }
    set keyed {}
    dict for {net group} $members {
        set x 0.0
        set y 0.0
        foreach inst $group {
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set band [expr {int([microns $y] / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        set index 0
        foreach inst [order_by_location $group $band_height] {
            lappend keyed [list $band $along [$net getName] $index $inst]
            incr index
        }
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 [lsort -index 3 -integer $keyed]]]] {
        lappend ordered [lindex $entry 4]
    }
    return $ordered
}

# Buffers and inverters left with no load once their nets lost their
# readers, removed with their own drivers in turn
proc remove_unloaded {} {
    set block [block_of_design]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend names [$inst getName]
        }
    }
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        remove_dangling $inst
        incr removed
    }
    return $removed
}

proc split_chains {ordered count} {
    set total [llength $ordered]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $chains
}

# Removes a buffer or tie cell whose output drives nothing any more, and
# then its own driver in turn.
proc remove_dangling {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE|INV)} $master]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_dangling [$iterm getInst]
            }
        }
    }
}

# Every scan port switches in the shift mode, so each gets a buffer of its
# own (sign-off wants one between port and logic), placed at the port and
# legalized later.
set scan_port_buffer BUFx2_ASAP7_75t_L

proc port_buffer_name {port} {
    return "[regsub -all {[][]} $port _]buffer"
}

proc place_at_port {inst bterm} {
    set box [$bterm getBBox]
    set core [[block_of_design] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The buffer of a scan port, made the first time
proc scan_port_buffer {port} {
    global scan_port_buffer
    set block [block_of_design]
    set name [port_buffer_name $port]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
    place_at_port $inst [$block findBTerm $port]
    global_connect
    return $inst
}

# Drives an output port from a net through the port's buffer, and removes
# what drove the port before (the RTL ties scan outputs low).
proc move_output_port {name net} {
    set block [block_of_design]
    set bterm [$block findBTerm $name]
    set buffer [scan_port_buffer $name]
    set output [$buffer findITerm Y]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    set old [$bterm getNet]
    if {$old ne "NULL" && $old eq [$output getNet]} return
    $bterm disconnect
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [port_buffer_name $name]_net]
    }
    $bterm connect [$output getNet]
    if {$old eq "NULL"} return
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {![llength [$old getITerms]] || [llength $drivers] == [llength [$old getITerms]]} {
        foreach driver $drivers {
            remove_dangling $driver
        }
    }
}

# The net behind an input port's buffer
proc input_port_buffered {name} {
    set buffer [scan_port_buffer $name]
    set input [$buffer findITerm A]
    if {[$input getNet] eq "NULL"} {
        $input connect [input_port_net $name]
    }
    set output [$buffer findITerm Y]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [block_of_design] [port_buffer_name $name]_net]
    }
    return [$output getNet]
}

# The net on an input port, made if the RTL left the port unread
proc input_port_net {name} {
    set bterm [[block_of_design] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block_of_design] $name]
        $bterm connect $net
    }
    return $net
}

# Connects one chain: port scan_in to SI of the first stage, the QN of each
# stage to SI of the next, and the last QN to port scan_out.
proc stitch_chain {flops in_port out_port} {
    set block [block_of_design]
    set previous [input_port_buffered $in_port]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
    }
    move_output_port $out_port $previous
    return [llength $flops]
}

# Band height of the serpentines, about three flop pitches
proc scan_band {flops} {
    set core [[block_of_design] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [expr {3.0 * sqrt($core_area / [llength $flops])}]
}

# Cuts an order into chains scan_in[n] to scan_out[n] and lists them in a
# report
proc stitch_chains {ordered count report} {
    set handle [open $report w]
    set chain 0
    foreach members [split_chains $ordered $count] {
        stitch_chain $members scan_in\[$chain\] scan_out\[$chain\]
        puts $handle [format "chain %d  %-12s %-12s %5d flops" $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]]
        incr chain
    }
    close $handle
}
