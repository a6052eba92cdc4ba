# ============================================================================
# flat_design.tcl : top and lane netlists linked as one design
# ============================================================================

source [file dirname [info script]]/check.tcl

proc top_design {} {
    if {[info exists ::env(TOP_DESIGN)] && $::env(TOP_DESIGN) ne ""} {
        return $::env(TOP_DESIGN)
    }
    return breda_rfc
}

proc lane_instances {} {
    if {[info exists ::env(LANE_INSTANCES)] && $::env(LANE_INSTANCES) ne ""} {
        return $::env(LANE_INSTANCES)
    }
    return {u_lane0 u_lane1 u_lane2 u_lane3}
}

# The lane's own netlist replaces its abstract, so the lane's Liberty view
# must not be read here.
proc read_flat_netlists {tag} {
    read_kit_liberty $tag [input_files MACRO_LIBS]
    read_verilog [input_file TOP_NETLIST]
    foreach netlist [input_files LANE_NETLIST] {
        read_verilog $netlist
    }
    link_design [top_design]

    foreach lane [lane_instances] {
        set cell [get_cells -quiet $lane]
        if {$cell eq ""} {
            error "the top has no instance $lane"
        }
        if {![get_property $cell is_hierarchical]} {
            error "$lane is linked as a leaf cell, not from the lane netlist"
        }
    }
}

# One SPEF serves every lane instance, or one is given for each, in the
# order of the instances. The lanes' parasitics are read before the top's.
proc read_flat_parasitics {} {
    set lanes [lane_instances]
    set spefs [input_files LANE_SPEF]
    if {[llength $spefs] == 1} {
        set spefs [lrepeat [llength $lanes] [lindex $spefs 0]]
    }
    if {[llength $spefs] != [llength $lanes]} {
        error "LANE_SPEF names [llength $spefs] files for [llength $lanes] lanes"
    }
    foreach lane $lanes spef $spefs {
        read_spef -path $lane $spef
    }
    read_spef [input_file TOP_SPEF]

    set missing [unannotated_loaded_drivers]
    if {[llength $missing]} {
        error "[llength $missing] loaded nets have no parasitics, first the one driven by [lindex $missing 0]"
    }
}

# Clocks are propagated through the built trees. The SDC places its port
# budgets at the mean arrival once it sees clock_tree_built. It must be read
# ahead of the parasitics, because a load set after them is timed wrongly
# until they are read again.
proc read_flat_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Leaf cells of the kit's standard-cell library (names *_ASAP7_75t_*) with
# their Liberty area. The SRAM views carry no macro flag, so they are told
# apart by name. Taps, fill and decap have no Liberty view and do not count.
proc standard_cells {} {
    set areas {}
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_* $master]
            || [string match {TAPCELL*} $master]
            || [string match {FILLER*} $master]
            || [string match {DECAP*} $master]} {
            continue
        }
        if {![dict exists $areas $master]} {
            set library_cell [get_lib_cells -quiet */$master]
            if {$library_cell eq ""} {
                error "[get_full_name $cell] ($master) has no Liberty view"
            }
            dict set areas $master [get_property [lindex $library_cell 0] area]
        }
        lappend cells [list [get_full_name $cell] $master [dict get $areas $master]]
    }
    if {![llength $cells]} {
        error "the flat design holds no standard cells"
    }
    return $cells
}

# Clock pins of flops, latches and SRAMs. Clock gates pass the clock on, so
# they belong to the tree and are no sinks.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        error "no register clock pin is found"
    }
    return $sinks
}

# Latest arrival of the rising clock edge at each sink, in the SDC's unit
proc sink_arrivals {sinks} {
    set arrivals {}
    set missing {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend missing [get_full_name $pin]
            continue
        }
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
    if {[llength $missing]} {
        error "[llength $missing] clock pins see no clock, first [lindex $missing 0]"
    }
    return $arrivals
}

# Drivers whose nets reach another pin but carry no parasitics. Drivers of
# unconnected outputs have no load and are left out. Nets that cross a lane
# boundary are annotated in two files, which sta counts as partial, so only
# the drivers without any parasitics are listed.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "the parasitic annotation report cannot be read"
    }
    set found {}
    foreach line [split $text \n] {
        set pin_name [string trim $line]
        if {[string match {Found * partially*} $pin_name]} {
            break
        }
        if {$pin_name eq "" || [string match Found* $pin_name]} {
            continue
        }
        # An input port drives the top net of its own name.
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $pin_name] ne ""} {
            set net [get_nets -quiet $pin_name]
        } else {
            lappend found $pin_name
            continue
        }
        if {$net eq ""} {
            continue
        }
        set reached [expr {[llength [get_pins -quiet -of_objects $net]]
                           + [llength [get_ports -quiet -of_objects $net]]}]
        if {$reached > 1} {
            lappend found $pin_name
        }
    }
    return $found
}
