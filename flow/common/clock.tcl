# ============================================================================
# clock.tcl : clock tree figures and early sinks
# ============================================================================

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# The rising-edge arrival at a pin, midway between early and late, at one
# corner, as sign-off's port budgets count it
proc pin_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean, first and last latency of the rising-edge registers at one corner,
# clock gates and macros left out
proc register_latency {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
        error "no propagated latency of $clock at $corner"
    }
    set macros {}
    foreach inst [[block_of_design] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set times {}
    dict for {pin time} [dict get $found $corner] {
        if {[get_full_name [$pin instance]] ni $macros} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The clock pins of every macro
proc macro_clock_pins {} {
    set found {}
    foreach inst [[block_of_design] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_clock]} {
                lappend found $pin
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Input port registers
# ----------------------------------------------------------------------------
# Registers whose D or SI pin an input port reaches through a few gates
proc registers_fed_by_port {port {depth 4}} {
    set found {}
    set nets [list [[[block_of_design] findBTerm $port] getNet]]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^(DFF|SDF)} [$master getName]]} {
                    if {[[$iterm getMTerm] getName] in {D SI}} {
                        lappend found $inst
                    }
                    continue
                }
                if {[string match ICG* [$master getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# True where a register's output reaches an output port directly or through
# buffers and inverters
proc drives_output_port {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} {
                return 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Clock pins of the registers that capture an input port, leaving out
# those that also launch an output port, whose hold would suffer if they
# were clocked early
proc input_register_clocks {ports} {
    set registers {}
    foreach port $ports {
        lappend registers {*}[registers_fed_by_port $port]
    }
    set pins {}
    foreach inst [lsort -unique $registers] {
        if {![drives_output_port $inst]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}
