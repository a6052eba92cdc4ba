# ============================================================================
# timing.tcl : timed session of a stage after the clock tree
# ============================================================================

# Both corners, the constraints read as they are once the tree stands, and
# the enable left free so that shift paths keep their hold repair. The port
# budgets count from the register nearest the tree's mean arrival, which
# the constraints pick as they are read, so the wires are estimated first.
# Read without parasitics, they took an SRAM clock pin 47 ps earlier than
# the register that sign-off takes, and the top's reg_addr paths read
# +14.2 ps in the flow against -23.9 ps in sign-off.
proc open_timed_stage {name} {
    global top_srams lane_views sdc_func signal_layers clock_estimate_layer
    read_platform $top_srams {slow fast} $lane_views
    open_stage $name
    set_cell_choice
    set_wires $signal_layers
    set_wire_rc -clock -layer $clock_estimate_layer
    run_hook place
    estimate_parasitics -placement
    read_timed_sdc
}

# The constraints again, after the parasitics changed
proc read_timed_sdc {} {
    global sdc_func
    set ::clock_tree_built 1
    read_sdc $sdc_func
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# Slack at each corner with the hold buffers (report_hold), and the worst
# hold paths at the fast corner
proc report_corners {name} {
    global reports
    report_hold $name
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/$name.hold_paths
}

# Markers left in a router's report, by rule, for the run table
proc report_markers {drc_report summary} {
    set counts [dict create]
    if {[file exists $drc_report]} {
        set handle [open $drc_report r]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> rule]} {
                dict incr counts $rule
            }
        }
        close $handle
    }
    set handle [open $summary w]
    puts $handle [format "%-30s %6d" total [tcl::mathop::+ 0 {*}[dict values $counts]]]
    dict for {rule count} $counts {
        puts $handle [format "%-30s %6d" $rule $count]
    }
    close $handle
}

# Every instance with its master, sorted, to tell whether a step changed
# cells
proc cell_masters {} {
    set found {}
    foreach inst [[block_of_design] getInsts] {
        lappend found "[$inst getName] [[$inst getMaster] getName]"
    }
    return [lsort $found]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that reaches a logic cell with no buffer between gets one of
# its own at the port, kept by dont_touch so that repair leaves it. Ports
# that reach only buffers or a lane's pins are left as they are, and so is
# the clock. The nets of ports that meet only buffers are dont_touch too:
# later setup repair restructures logic onto any net that it may change,
# and in one build it hung two logic cells on a port net beside its buffer.

# Kind of each cell on a net: block, buffer or logic
proc net_cell_kinds {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend kinds block
        } elseif {[string match BUF* [$master getName]]} {
            lappend kinds buffer
        } else {
            lappend kinds logic
        }
    }
    return $kinds
}

proc buffer_bare_ports {cell skip} {
    set block [block_of_design]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} continue
        set direction [$bterm getIoType]
        if {$direction ni {INPUT OUTPUT}} continue
        set kinds [lsort -unique [net_cell_kinds $net]]
        if {"logic" ni $kinds} {
            if {$kinds eq "buffer"} {
                $net setDoNotTouch 1
            }
            continue
        }

        set name port_buffer_$added
        set buffer [odb::dbInst_create $block $master $name]
        set inner [odb::dbNet_create $block ${name}_net]
        if {$direction eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            # The port keeps its own net, so that netlist and parasitics
            # name it alike, and its driver moves behind the buffer.
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        incr added
    }
    return $added
}
