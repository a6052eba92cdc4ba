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

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Lane output registers
# ----------------------------------------------------------------------------
# The top's side of a lane output must stay within the lane's share of the
# period, which the top's own timing does not hold it to. Each register at
# a lane output pin, and the gates between them (at most three deep), is
# moved to the pin before legalization, and so are the buffers and
# inverters ahead of each lane input.
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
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

# Cells from a load of the pin up to the registers that it reaches within
# depth gates, buffers not counted, or nothing where it reaches none
proc register_cone {cell depth} {
    if {[is_register $cell]} {
        return [list $cell]
    }
    if {$depth == 0 || [[$cell getMaster] isBlock]} {
        return {}
    }
    if {![string match BUF* [[$cell getMaster] getName]]} {
        incr depth -1
    }
    set cone {}
    foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [input_loads [$output getNet] $cell] {
            lappend cone {*}[register_cone $next $depth]
        }
    }
    if {[llength $cone]} {
        lappend cone $cell
    }
    return $cone
}

# Buffers and inverters between a lane input pin and the register or gate
# that drives it. Pins that a top port drives (scan, scan enable) are left
# to the port's own buffer.
proc driver_chain {net} {
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {[llength [$net getBTerms]]} {
            return {}
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[is_register $cell] || [[$cell getMaster] isBlock]} break
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} break
        lappend chain $cell
        set net [[lindex $inputs 0] getNet]
    }
    return $chain
}

set moved 0
foreach lane [[block_of_design] getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} continue
    foreach pin [$lane getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$pin getIoType] eq "INPUT"} {
            set cells [driver_chain $net]
        } else {
            set cells {}
            foreach load [input_loads $net $lane] {
                lappend cells {*}[register_cone $load 3]
            }
        }
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach cell [lsort -unique $cells] {
            $cell setLocation $x $y
            incr moved
        }
    }
}
puts "cells moved to lane output pins: $moved"
if {$moved == 0} {
    error "no register found at a lane output pin"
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
