# ============================================================================
# procs.tcl : procedures shared by the ECO 1 stages
# ============================================================================

# ----------------------------------------------------------------------------
# Nets and cells
# ----------------------------------------------------------------------------
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry the same signal through repair buffers, from the root
proc buffered_copies {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [load_iterms [lindex $found $index]] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $found} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}

# The copy whose driver stands nearest to a point (dbu). A port's own net
# counts from the port.
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    foreach copy [buffered_copies $net] {
        set driver [driver_iterm $copy]
        if {$driver eq ""} {
            set bterm [lindex [$copy getBTerms] 0]
            if {$bterm eq ""} continue
            set box [$bterm getBBox]
            set at [list [$box xMin] [$box yMin]]
        } else {
            set at [inst_center [$driver getInst]]
        }
        set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# Nets take a suffix, since the netlist cannot give a net and a cell one
# name.
proc new_net {name} {
    set block [block_of_design]
    set name ${name}_net
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists"
    }
    return [odb::dbNet_create $block $name]
}

# $connections: pin net pin net ...
proc new_cell {name master_name connections} {
    set block [block_of_design]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect $net
    }
    return $inst
}

proc vt_of {master_name} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
    return $vt
}

# Tool settings of an ECO stage, kept apart from the flow in the folder that
# ECO_HOOKS names
proc run_eco_hook {name} {
    if {![info exists ::env(ECO_HOOKS)]} return
    set hook $::env(ECO_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Start cells and nets
# ----------------------------------------------------------------------------
# The start stage lists its cells and, for every signal net, its pins with
# their cells' masters and places. Later stages compare against the lists.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[block_of_design] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc write_start_lists {cells_file nets_file} {
    set handle [open $cells_file w]
    foreach inst [[block_of_design] getInsts] {
        puts $handle [$inst getName]
    }
    close $handle
    set handle [open $nets_file w]
    foreach net [signal_nets] {
        puts $handle [list [$net getName] [net_signature $net]]
    }
    close $handle
}

proc read_start_cells {cells_file} {
    set handle [open $cells_file r]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# Signal nets that are new or whose pins, or their cells, differ from the
# start
proc changed_nets {nets_file} {
    set handle [open $nets_file r]
    array set start {}
    while {[gets $handle line] >= 0} {
        set start([lindex $line 0]) [lindex $line 1]
    }
    close $handle
    set changed {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {![info exists start($name)] || $start($name) ne [net_signature $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# Start cells LOCKED while new cells are legalized, PLACED again after
proc set_start_status {names status} {
    set block [block_of_design]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst isPlaced]} {
            $inst setPlacementStatus $status
        }
    }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The incremental global route takes the nets that change after it starts,
# so each changed net loses its wires and has its pins joined again.
proc mark_for_routing {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
    }
}
