# ============================================================================
# place.tcl : top global placement and design repair
# ============================================================================

source flow/common/flow.tcl
source flow/top/settings.tcl

read_platform $top_srams slow $lane_views
open_stage 4_scan
read_sdc $sdc_func

# The enable stays free in the flow, so that shift paths get hold repair
# once the chains are stitched.
unset_case_analysis [get_ports scan_en]

set_cell_choice
set_wires $signal_layers
run_hook place

# REVISION ties
# Each bit of REVISION has a tie of its own, which a metal fix rewires. The
# placer's tie cleanup would let one tie serve the loads of a neighbour, so
# the ties and their nets are dont_touch from here on.
foreach inst [[block_of_design] getInsts] {
    if {[string match {u_register_port.u_revision.*} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Lane port registers
# ----------------------------------------------------------------------------
# The top's side of a lane pin must stay within the lane's share of the
# period, which the top's own timing does not hold it to. Each register at
# a lane output pin, and the gates between them (at most three deep), is
# moved to the pin before legalization, and so is each register that drives
# a lane input, with the buffers and inverters between them.
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_repeater {inst} {
    return [expr {![is_register $inst] && ![[$inst getMaster] isBlock]
                  && [llength [signal_inputs $inst]] == 1}]
}

proc input_loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver && [$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Cells from a load of the pin up to the registers that it reaches within
# depth gates, buffers not counted, or nothing where it reaches none. A
# buffer after the last gate, which timing-driven placement may insert, is
# passed too.
proc register_cone {cell depth} {
    if {[is_register $cell]} {
        return [list $cell]
    }
    if {[[$cell getMaster] isBlock]} {
        return {}
    }
    if {![string match BUF* [[$cell getMaster] getName]]} {
        if {$depth == 0} {
            return {}
        }
        incr depth -1
    }
    set cone {}
    foreach net [output_nets $cell] {
        foreach next [input_loads $net $cell] {
            lappend cone {*}[register_cone $next $depth]
        }
    }
    if {[llength $cone]} {
        lappend cone $cell
    }
    return $cone
}

# Buffers and inverters between a lane input pin and the register or gate
# that drives it, and that register last. Pins that a top port drives
# (scan, scan enable) are left to the port's own buffer.
proc driver_chain {net} {
    set chain {}
    while {1} {
        if {[llength [$net getBTerms]]} {
            return {}
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[is_register $cell]} {
            lappend chain $cell
            break
        }
        if {![is_repeater $cell]} break
        lappend chain $cell
        set net [[lindex [signal_inputs $cell] 0] getNet]
    }
    return $chain
}

# The gate and the buffers after it, where all that it drives is the
# register, or nothing where it drives anything else
proc register_feed {cell register} {
    set feed {}
    set cells [list $cell]
    while {[llength $cells]} {
        set cells [lassign $cells cell]
        lappend feed $cell
        foreach net [output_nets $cell] {
            if {[llength [$net getBTerms]]} {
                return {}
            }
            foreach load [input_loads $net $cell] {
                if {$load eq $register} continue
                if {![is_repeater $load]} {
                    return {}
                }
                lappend cells $load
            }
        }
    }
    return $feed
}

# What a register drives through buffers and inverters, lane pins aside:
# gates that feed only the register itself (the hold multiplexer of an
# enabled register, with its buffers), and other logic
proc register_loads {register} {
    set own {}
    set other {}
    set cells [list $register]
    while {[llength $cells]} {
        set cells [lassign $cells cell]
        foreach net [output_nets $cell] {
            if {[llength [$net getBTerms]]} {
                lappend other [$net getName]
            }
            foreach load [input_loads $net $cell] {
                if {$load eq $register || [[$load getMaster] getName] eq $::lane_master} continue
                if {[is_repeater $load]} {
                    lappend cells $load
                    continue
                }
                set feed {}
                if {![is_register $load]} {
                    set feed [register_feed $load $register]
                }
                if {[llength $feed]} {
                    lappend own {*}$feed
                } else {
                    lappend other [$load getName]
                }
            }
        }
    }
    return [list [lsort -unique $own] [lsort -unique $other]]
}

# Lane output pins that reach a net within depth gates, buffers and
# inverters not counted, with the gates between them, and whether another
# lane's output register reaches it too. A register that captures one of
# feed_lane's outputs (output_registers, register -> pins) stands for its
# pin. Logic that another lane's register reaches (the input distributor's
# control, shared by the lanes) is left out, as is all that it drives.
proc lane_feed {net depth} {
    global feed_memo feed_lane
    set key [$net getName],$depth,$feed_lane
    if {[info exists feed_memo($key)]} {
        return $feed_memo($key)
    }
    set found {{} {} 0}
    set driver [$net getFirstOutput]
    if {![llength [$net getBTerms]] && $driver ne "NULL"} {
        set found [cell_feed [$driver getInst] $driver $depth]
    }
    set feed_memo($key) $found
    return $found
}

proc cell_feed {cell driver depth} {
    global output_registers feed_lane
    if {[[$cell getMaster] getName] eq $::lane_master} {
        return [list [list $driver] {} 0]
    }
    if {[is_register $cell]} {
        set pins {}
        set foreign 0
        if {[dict exists $output_registers $cell]} {
            foreach pin [dict get $output_registers $cell] {
                if {[$pin getInst] eq $feed_lane} {
                    lappend pins $pin
                } else {
                    set foreign 1
                }
            }
        }
        return [list $pins {} $foreign]
    }
    if {[[$cell getMaster] isBlock]} {
        return {{} {} 0}
    }
    if {![is_repeater $cell]} {
        if {$depth == 0} {
            return {{} {} 0}
        }
        incr depth -1
    }
    set pins {}
    set cells {}
    foreach input [signal_inputs $cell] {
        lassign [lane_feed [$input getNet] $depth] found feed foreign
        if {$foreign} {
            return {{} {} 1}
        }
        if {[llength $found]} {
            lappend pins {*}$found
            lappend cells {*}$feed
        }
    }
    if {[llength $pins]} {
        lappend cells $cell
    }
    return [list [lsort -unique $pins] [lsort -unique $cells] 0]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin centres that each cell is aimed at. A cell aimed at several pins (a
# register that drives more than one lane pin, or one that both captures a
# lane output and drives a lane input) goes to the centre of their bounding
# box, which evens out its wire to each. A register that drives a lane input
# and is itself fed from a lane output (the credit registers, from
# out_valid to out_ready) takes the gates between along, since both ends
# are held to a lane share. That holds also where the path starts at the
# register that captures the output: at two samples a cycle the strip's
# word count gates, between word_stage_valid and lane_out_ready, were left
# among the word buffer's registers 80 um away, and the path crossed that
# distance twice (-130 ps before repair). Eight gates, inverters not
# counted, take in the credit logic of both grades.
set feed_depth 8
set targets {}
set output_cells 0
set input_registers {}
set kept_registers {}
set output_registers {}
set feed_points {}
set feed_registers {}
set lanes {}
foreach lane [[block_of_design] getInsts] {
    if {[[$lane getMaster] getName] eq $lane_master} {
        lappend lanes $lane
    }
}
foreach lane $lanes {
    foreach pin [$lane getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$pin getIoType] eq "INPUT"} continue
        foreach load [input_loads $net $lane] {
            foreach cell [register_cone $load 3] {
                if {[is_register $cell]} {
                    dict lappend output_registers $cell $pin
                }
            }
        }
    }
}
foreach lane $lanes {
    foreach pin [$lane getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set point [pin_centre $pin]
        if {[$pin getIoType] eq "INPUT"} {
            set cells [driver_chain $net]
            set register [lindex $cells end]
            if {$register ne "" && [is_register $register]} {
                lassign [register_loads $register] own other
                if {[llength $other]} {
                    set cells [lrange $cells 0 end-1]
                    lappend kept_registers [$register getName]
                } else {
                    lappend cells {*}$own
                    lappend input_registers $register
                    set feed_lane $lane
                    foreach input [signal_inputs $register] {
                        lassign [lane_feed [$input getNet] $feed_depth] found feed
                        foreach source $found {
                            dict lappend targets $register [pin_centre $source]
                            foreach cell $feed {
                                dict set feed_points $lane $cell [pin_centre $source] 1
                            }
                        }
                        if {[llength $found]} {
                            dict set feed_registers $lane $register $point
                            foreach cell $feed {
                                dict set feed_points $lane $cell $point 1
                            }
                        }
                    }
                }
            }
        } else {
            set cells {}
            foreach load [input_loads $net $lane] {
                lappend cells {*}[register_cone $load 3]
            }
            incr output_cells [llength $cells]
        }
        foreach cell [lsort -unique $cells] {
            dict lappend targets $cell $point
        }
    }
}

# Credit logic. The gates between a lane's outputs and a register that
# drives one of its inputs go to that lane's pins. A gate that also serves
# other logic (the word count decode, which enables the word buffer's
# registers in the spine) is copied: the copy serves the lane's register at
# the pins and the original the rest where the placer put it, so that
# neither path crosses the strip twice. A gate that drives a copied gate is
# copied too. Logic that another lane's register reaches is not in the
# cone (lane_feed) and stays in place.
proc copy_gate {original index} {
    set block [block_of_design]
    set copy [odb::dbInst_create $block [$original getMaster] credit_copy_$index]
    foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output [odb::dbNet_create $block credit_copy_${index}_$pin]
            [$copy findITerm $pin] connect $output
        } else {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    $copy setPlacementStatus PLACED
    return $copy
}

proc gate_loads {cell} {
    set loads {}
    foreach net [output_nets $cell] {
        lappend loads {*}[input_loads $net $cell]
    }
    return $loads
}

# The copy's net in place of the original's, for an input driven by a
# copied gate
proc follow_copy {iterm copy_of} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $copy_of [$driver getInst]]} return
    set copy [dict get $copy_of [$driver getInst]]
    set source [[$copy findITerm [[$driver getMTerm] getName]] getNet]
    $iterm disconnect
    $iterm connect $source
}

set copied_gates 0
set moved_gates 0
dict for {lane cells} $feed_points {
    set members [dict keys $cells]
    set cone [concat $members [dict keys [dict get $feed_registers $lane]]]
    set copied {}
    foreach cell $members {
        foreach load [gate_loads $cell] {
            if {$load ni $cone} {
                dict set copied $cell 1
                break
            }
        }
    }
    set growing 1
    while {$growing} {
        set growing 0
        foreach cell $members {
            if {[dict exists $copied $cell]} continue
            foreach load [gate_loads $cell] {
                if {[dict exists $copied $load]} {
                    dict set copied $cell 1
                    set growing 1
                    break
                }
            }
        }
    }

    # The copies take their inputs from the copies upstream, and the
    # lane's cone moves from each copied original onto its copy.
    set copy_of {}
    foreach cell [dict keys $copied] {
        dict set copy_of $cell [copy_gate $cell [incr copied_gates]]
    }
    foreach cell [dict keys $copied] {
        set copy [dict get $copy_of $cell]
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                follow_copy $iterm $copy_of
            }
        }
    }
    set kept [dict keys [dict get $feed_registers $lane]]
    foreach member $members {
        if {![dict exists $copied $member]} {
            lappend kept $member
        }
    }
    foreach cell $kept {
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                follow_copy $iterm $copy_of
            }
        }
    }

    dict for {cell points} $cells {
        set placed [expr {[dict exists $copy_of $cell] ? [dict get $copy_of $cell] : $cell}]
        if {![dict exists $copy_of $cell]} {
            incr moved_gates
        }
        foreach point [dict keys $points] {
            dict lappend targets $placed $point
        }
    }
}
puts "credit gates moved to lane pins: $moved_gates, copied: $copied_gates"

dict for {cell points} $targets {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    $cell setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
        [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
}

# A register that also drives other logic of the top stays where the
# placer put it, between its loads, and is named here.
set input_registers [lsort -unique $input_registers]
set kept_registers [lsort -unique $kept_registers]
puts "cells moved to lane pins: [dict size $targets], registers at lane inputs\
      [llength $input_registers], left in place [llength $kept_registers]"
foreach name $kept_registers {
    puts "lane input register left in place: $name"
}
if {$output_cells == 0} {
    error "no register found at a lane output pin"
}
if {![llength $input_registers]} {
    error "no register found at a lane input pin"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_stage 5_place
save_stage 5_place
