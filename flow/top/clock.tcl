# ============================================================================
# clock.tcl : trunk buffers, sink groups and their balance
# ============================================================================

# ----------------------------------------------------------------------------
# Lane latency
# ----------------------------------------------------------------------------
# The mean latency from the lane's clock pin to its registers, in ps, at
# the slow and the fast corner, as the lane publishes it beside its views
# (a line a corner: corner, mean, first, last, earliest SRAM, registers).
# Without that file, each view's own max_clock_tree_path stands in, which a
# view written before the lane's tree was built states as 0.
proc lane_clock_latency {view} {
    set latency {}
    set published [file join [file dirname $view] clock_latency.txt]
    if {[file exists $published]} {
        set handle [open $published r]
        set lines [split [read $handle] \n]
        close $handle
        foreach line $lines {
            set corner [lindex $line 0]
            if {$corner in {slow fast} && [string is double -strict [lindex $line 1]]} {
                dict set latency $corner [lindex $line 1]
            }
        }
        set source $published
    } else {
        foreach corner {slow fast} {
            set handle [open ${view}_$corner.lib r]
            set text [read $handle]
            close $handle
            set at [string first max_clock_tree_path $text]
            if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([-0-9.eE+]+)} $text -> value]} {
                error "${view}_$corner.lib states no clock tree latency"
            }
            dict set latency $corner $value
        }
        set source "${view}_slow.lib and _fast.lib"
    }
    foreach corner {slow fast} {
        if {![dict exists $latency $corner]} {
            error "$source gives no latency for the $corner corner"
        }
    }
    puts "lane clock latency from $source: $latency"
    return $latency
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc pin_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer placed at x y (um) on the input net. Its output net takes
# the instance's name with _net and is returned.
proc clock_buffer {name master input x y} {
    set block [block_of_design]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc clock_gates {} {
    set gates {}
    foreach inst [[block_of_design] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Cells that pass the clock on: buffers, inverters and clock gates
proc passes_clock {inst} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register, SRAM and lane clock pins at and below the given loads
proc sinks_below {loads} {
    set found {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[passes_clock $inst]} {
            set net [clock_output $inst]
            if {$net ne "NULL"} {
                lappend found {*}[sinks_below [net_loads $net]]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Timing pins by the database's name of instance and pin
proc timing_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
        if {$pin eq ""} {
            error "no timing pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

# Mean, least and greatest arrival of the rising edge, in ps, without the
# derate: from the late arrival at the slow corner or the early one at the
# fast corner. This is the latency midway between early and late that the
# lane publishes and that port budgets count from.
proc arrival_spread {pins corner} {
    global clock_derate
    if {$corner eq "slow"} {
        set property arrival_max_rise
        set scale [expr {1.0 + $clock_derate}]
    } else {
        set property arrival_min_rise
        set scale [expr {1.0 - $clock_derate}]
    }
    set values {}
    foreach pin $pins {
        lappend values [expr {[get_property $pin $property] / $scale}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The groups of sinks that are balanced against each other, read from the
# netlist below the branch buffers: under each lane's branch, the lane's
# driver (laneN), the strip tree (stripN) and the gate of the strip
# registers; under the spine branch, the spine tree (spine) and its gates;
# under the SRAM branch, the SRAMs (sram). Gates are gateK in the order of
# their names. A group's delay cells (clock_delay_GROUP_N) stand in a chain
# between the branch net and the group's loads. Returns group -> {net
# loads}, where net feeds the loads and takes the next delay cell.
proc clock_groups {lanes} {
    set block [block_of_design]
    set gate_names [lsort [lmap gate [clock_gates] {$gate getName}]]
    set branches {}
    foreach lane $lanes {
        lappend branches clock_branch[lsearch $lanes $lane] strip[lsearch $lanes $lane]
    }
    lappend branches clock_spine spine clock_sram sram

    set heads {}
    foreach {name tree} $branches {
        set branch [$block findInst $name]
        if {$branch eq "NULL"} {
            error "no clock branch $name"
        }
        set net [clock_output $branch]
        set tree_loads {}
        foreach load [net_loads $net] {
            set inst [$load getInst]
            set load_name [$inst getName]
            if {[regexp {^clock_delay_(.+)_1$} $load_name -> group]} {
                dict set heads $group [chain_end $inst]
            } elseif {[regexp {^clock_lane(\d+)$} $load_name -> index]} {
                dict set heads lane$index [list $net [list $load]]
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                dict set heads gate[lsearch -exact $gate_names $load_name] [list $net [list $load]]
            } else {
                lappend tree_loads $load
            }
        }
        if {[llength $tree_loads]} {
            dict set heads $tree [list $net $tree_loads]
        }
    }
    return $heads
}

# The last net of a chain of delay cells and the loads on it
proc chain_end {first} {
    regexp {^(clock_delay_.+_)1$} [$first getName] -> stem
    set cell $first
    set index 1
    while 1 {
        set net [clock_output $cell]
        set loads [net_loads $net]
        set next [[block_of_design] findInst $stem[expr {$index + 1}]]
        if {$next eq "NULL" || [llength $loads] != 1 || [[lindex $loads 0] getInst] ne $next} {
            return [list $net $loads]
        }
        set cell $next
        incr index
    }
}

# The delay cells of a group, first to last
proc chain_cells {group} {
    set cells {}
    for {set index 1} {1} {incr index} {
        set cell [[block_of_design] findInst clock_delay_${group}_$index]
        if {$cell eq "NULL"} {
            return $cells
        }
        lappend cells $cell
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Adjusts of the groups: each lane's latency inside, the SRAMs' lead
proc group_adjust {lanes view} {
    global sram_lead balance_fast_weight
    set adjust [dict create sram [dict create slow $sram_lead fast [expr {$sram_lead / $balance_fast_weight}]]]
    set latency [lane_clock_latency $view]
    foreach lane $lanes {
        dict set adjust lane[lsearch $lanes $lane] $latency
    }
    return $adjust
}

# Each group's arrival is its mean latency at the slow corner and at the
# fast corner, the latter scaled by weight to slow-corner picoseconds, with
# the group's adjust (ps at each corner) added, averaged over the two. A
# lane's adjust is its latency inside, the SRAMs' their lead. The target is
# the latest group without its delay cells. Each round adds a delay cell to
# every group that is more than the tolerance early, and takes the last one
# off every group that is late by more than a cell less the tolerance, so
# that every group ends between the tolerance early and a cell's delay less
# the tolerance late. A gate's delay cells stand beside the gate, so that
# the branch buffer drives the wire to it and the gate sees a sharp edge:
# from a chain at the branch, the gate's clock slew reached 73 ps and its
# enable setup 79 ps.
proc group_arrival {pins group adjust weight} {
    set slow [lindex [arrival_spread $pins slow] 0]
    set fast [lindex [arrival_spread $pins fast] 0]
    if {[dict exists $adjust $group]} {
        set slow [expr {$slow + [dict get $adjust $group slow]}]
        set fast [expr {$fast + [dict get $adjust $group fast]}]
    }
    return [expr {($slow + $weight * $fast) / 2.0}]
}

proc balance_groups {lanes adjust weight cell tolerance {rounds 60}} {
    global group_pins
    array unset group_pins
    dict for {group head} [clock_groups $lanes] {
        set group_pins($group) [timing_pins [sinks_below [lindex $head 1]]]
    }

    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics_if_placed
        set heads [clock_groups $lanes]
        set arrival {}
        set step {}
        set bare {}
        dict for {group head} $heads {
            set time [group_arrival $group_pins($group) $group $adjust $weight]
            dict set arrival $group $time
            set chain [chain_cells $group]
            if {[llength $chain]} {
                set first [timing_pins [list [[lindex $chain 0] findITerm A]]]
                set last [timing_pins [list [[lindex $chain end] findITerm Y]]]
                set delay [expr {([lindex [arrival_spread $last slow] 0] - [lindex [arrival_spread $first slow] 0]
                                  + $weight * ([lindex [arrival_spread $last fast] 0]
                                               - [lindex [arrival_spread $first fast] 0])) / 2.0}]
                dict set step $group [expr {$delay / [llength $chain]}]
                set time [expr {$time - $delay}]
            }
            lappend bare $time
        }
        if {$round == 0} {
            set target [tcl::mathfunc::max {*}$bare]
            dict for {group time} $arrival {
                puts [format "balance start: %-8s %8.1f ps %3d cells" $group $time [llength [chain_cells $group]]]
            }
        }

        set changed 0
        dict for {group head} $heads {
            set error [expr {[dict get $arrival $group] - $target}]
            set chain [chain_cells $group]
            if {$error < -$tolerance} {
                lassign $head net loads
                lassign [[net_driver $net] getLocation] x y
                if {[string match gate* $group]} {
                    lassign [[[lindex $loads 0] getInst] getLocation] x y
                }
                set output [clock_buffer clock_delay_${group}_[expr {[llength $chain] + 1}] $cell $net \
                                [microns $x] [microns $y]]
                move_sinks $loads $output
                incr changed
            } elseif {[llength $chain] && $error - [dict get $step $group] >= -$tolerance} {
                remove_chain_cell [lindex $chain end]
                incr changed
            }
        }
        puts [format "balance round %2d: target %6.1f ps, %d groups changed" $round $target $changed]
        if {!$changed} {
            dict for {group time} $arrival {
                puts [format "balance end:   %-8s %8.1f ps %3d cells" $group $time [llength [chain_cells $group]]]
            }
            global_connect
            return $heads
        }
    }
    error "clock groups did not balance within $rounds rounds"
}

# Takes a delay cell out of its chain, its loads back on its input net
proc remove_chain_cell {cell} {
    set input [[$cell findITerm A] getNet]
    set output [clock_output $cell]
    set loads [net_loads $output]
    foreach load $loads {
        $load disconnect
    }
    [$cell findITerm A] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    foreach load $loads {
        $load connect $input
    }
}

# Placement estimates, except on a routed design, whose extracted or read
# parasitics stand
proc estimate_parasitics_if_placed {} {
    if {![info exists ::clock_routed] || !$::clock_routed} {
        estimate_parasitics -placement
    }
}

proc report_clock_groups {lanes adjust weight file} {
    set handle [open $file w]
    puts $handle [format "%-8s %6s %8s %8s %8s %8s %8s %8s %8s %6s" group pins \
        slow_mean slow_min slow_max fast_mean fast_min fast_max balanced delays]
    dict for {group head} [clock_groups $lanes] {
        set pins [timing_pins [sinks_below [lindex $head 1]]]
        lassign [arrival_spread $pins slow] mean least most
        lassign [arrival_spread $pins fast] fast_mean fast_least fast_most
        puts $handle [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $group \
            [llength $pins] $mean $least $most $fast_mean $fast_least $fast_most \
            [group_arrival $pins $group $adjust $weight] [llength [chain_cells $group]]]
    }
    puts $handle ""
    puts $handle "Latency in ps midway between early and late, at the pins. A lane's row is"
    puts $handle "its clock pin, which the latency inside the lane follows. The balanced"
    puts $handle "column adds each group's adjust and averages the corners, fast scaled"
    puts $handle [format "by %.3f." $weight]
    dict for {group extra} $adjust {
        puts $handle [format "%-8s adjust slow %+6.1f fast %+6.1f" $group [dict get $extra slow] [dict get $extra fast]]
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Branch check
# ----------------------------------------------------------------------------
# The cells that drive the clock to a pin, from the pin back to the port
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![passes_clock $driver]} break
        lappend cells [$driver getName]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return $cells
}

# Each lane's clock pin and every strip register facing that lane must be
# clocked through the lane's branch buffer. Writes the count of each to the
# report and fails on the first register that is not.
proc check_branch_points {lanes pattern file} {
    set handle [open $file w]
    foreach lane $lanes {
        set index [lsearch $lanes $lane]
        set branch clock_branch$index
        if {$branch ni [clock_path_cells [$lane findITerm clk]]} {
            close $handle
            error "[$lane getName] is not clocked through $branch"
        }
        set registers 0
        foreach inst [[block_of_design] getInsts] {
            if {![regexp $pattern [$inst getName] -> owner] || $owner != $index} continue
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [passes_clock $inst]} continue
            if {$branch ni [clock_path_cells $clock]} {
                close $handle
                error "[$inst getName] is not clocked through $branch"
            }
            incr registers
        }
        puts $handle [format "%-8s %-16s lane clock pin and %4d strip registers" [$lane getName] $branch $registers]
    }
    close $handle
}
