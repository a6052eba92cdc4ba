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
    set signoff_sdc [optional_files TOP_REFERENCE_SDC]
    if {[llength $signoff_sdc]} {
        set ::top_reference [list [signoff_reference $signoff_sdc] ""]
        trace add variable ::outside write use_top_reference
    }
    read_sdc $sdc
    if {[llength $signoff_sdc]} {
        trace remove variable ::outside write use_top_reference
        lassign $::top_reference name outcome
        if {$outcome ne "placed"} {
            error "the port budgets of $sdc do not count from $name: [expr {$outcome eq "" ? "no budget reference was set" : $outcome}]"
        }
    }
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# Flat, at_mean_arrival would take its mean over the lanes' registers too,
# and before the parasitics are read. The port budgets count instead from
# the register that the top's own sign-off took, read from the constraints
# that the sign-off wrote out for the same mode and corner.
proc signoff_reference {sdc} {
    set handle [open $sdc r]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction pin]} {
            dict set pins $pin 1
        }
    }
    close $handle
    if {[dict size $pins] != 1} {
        error "$sdc names [dict size $pins] budget reference pins, not one"
    }
    return [lindex [dict keys $pins] 0]
}

# Swaps the reference pin into the words that the SDC keeps in outside.
# The outcome is kept for read_flat_constraints, which also fails when the
# SDC never sets outside.
proc use_top_reference {args} {
    set name [lindex $::top_reference 0]
    set at [lsearch -exact $::outside -reference_pin]
    set pin [get_pins -quiet $name]
    if {$at < 0} {
        lset ::top_reference 1 "the SDC names no reference pin"
    } elseif {$pin eq ""} {
        lset ::top_reference 1 "the flat design has no pin $name"
    } else {
        lset ::outside [expr {$at + 1}] $pin
        lset ::top_reference 1 placed
    }
}

# Spare cells and REVISION partners, named spare_ at either level. They
# hold no function, have tied inputs and unloaded outputs, and stay out of
# every measure.
proc is_spare {path} {
    return [string match spare_* [lindex [split $path /] end]]
}

# Leaf cells of the kit's standard-cell library (names *_ASAP7_75t_*) with
# their Liberty area. The SRAM views carry no macro flag, so they are told
# apart by name. Taps, fill and decap have no Liberty view and do not count,
# nor do spares.
proc standard_cells {} {
    set areas {}
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical] || [is_spare [get_full_name $cell]]} {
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
# they belong to the tree and are no sinks. Spare flops have their clock
# tied low and are no sinks either.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_spare [get_full_name $cell]]} {
            continue
        }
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
