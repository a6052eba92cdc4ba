# ============================================================================
# lane_budgets.tcl : top side of the lane boundary against its budgets
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

array set corner_tag {slow SS fast FF}
set limit 0.0
set worst_count 10

# Lane pins that the lane SDC does not budget or that nothing on the top
# reaches: the clock, scan enable (a constant in both modes) and out_last,
# which the top does not read.
set unmeasured_pins {clk scan_en out_last}

# ----------------------------------------------------------------------------
# Published budgets
# ----------------------------------------------------------------------------
proc read_lines {path} {
    set handle [open $path r]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# Port patterns of the lane SDC with their direction and their -max and
# -min delay in ps, the clock's name, port and period, and the early and
# late derate. Every delay must count from the register that
# at_mean_arrival picks.
proc lane_budgets {sdc} {
    set values {}
    set ports {}
    set derates {}
    foreach line [read_lines $sdc] {
        set line [string trim $line]
        if {[regexp {^set_timing_derate\s+-(early|late)\s+(\S+)$} $line -> side derate]} {
            if {![string is double -strict $derate]} {
                error "$sdc: cannot read '$line'"
            }
            dict set derates $side $derate
        } elseif {[string match {set top_side*} $line]} {
            if {![regexp {^set (top_side\w*)\s+(\S+)$} $line -> variable value]
                || ![string is double -strict $value]} {
                error "$sdc: cannot read '$line'"
            }
            dict set values $variable $value
        } elseif {[string match create_clock* $line]} {
            if {![regexp {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$} $line -> clock period clock_port]
                || ![string is double -strict $period]} {
                error "$sdc: cannot read '$line'"
            }
        } elseif {[string match {set outside *} $line]} {
            if {![regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> reference_clock]} {
                error "$sdc: the budgets do not count from at_mean_arrival ('$line')"
            }
        } elseif {[regexp {^set_(input|output)_delay} $line]} {
            if {![regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(.+)\]$} \
                      $line -> direction side value patterns]} {
                error "$sdc: cannot read '$line'"
            }
            if {[regexp {^\{(.*)\}$} $patterns -> inner]} {
                set patterns $inner
            }
            if {[regexp {^(-?)\$(\w+)$} $value -> sign variable]} {
                if {![dict exists $values $variable]} {
                    error "$sdc: $variable is used before it is set"
                }
                set value [dict get $values $variable]
                if {$sign eq "-"} {
                    set value [expr {-$value}]
                }
            } elseif {![string is double -strict $value]} {
                error "$sdc: cannot read the delay of '$line'"
            }
            foreach pattern $patterns {
                if {[dict exists $ports $pattern direction] && [dict get $ports $pattern direction] ne $direction} {
                    error "$sdc: $pattern has input and output delays"
                }
                dict set ports $pattern direction $direction
                dict set ports $pattern $side $value
            }
        }
    }

    foreach variable {top_side top_side_hold} {
        if {![dict exists $values $variable]} {
            error "$sdc sets no $variable"
        }
    }
    foreach side {early late} {
        if {![dict exists $derates $side]} {
            error "$sdc sets no $side derate"
        }
    }
    if {![info exists clock]} {
        error "$sdc creates no clock"
    }
    if {![info exists reference_clock] || $reference_clock ne $clock} {
        error "$sdc places no budget reference on $clock"
    }
    if {![dict size $ports]} {
        error "$sdc budgets no port"
    }
    dict for {pattern budget} $ports {
        foreach side {max min} {
            if {![dict exists $budget $side]} {
                error "$sdc: $pattern has no -$side delay"
            }
        }
    }
    return [dict create clock $clock clock_port $clock_port period $period ports $ports derates $derates]
}

# Published mean register latency of one corner, in ps
proc published_latency {path corner} {
    set column -1
    foreach line [read_lines $path] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[lindex $line 0] eq "corner"} {
            set column [lsearch -exact $line mean]
        } elseif {[lindex $line 0] eq $corner && $column > 0} {
            set mean [lindex $line $column]
        }
    }
    if {$column < 0} {
        error "$path has no mean column"
    }
    if {![info exists mean] || ![string is double -strict $mean]} {
        error "$path gives no mean latency at the $corner corner"
    }
    return $mean
}

# ----------------------------------------------------------------------------
# Lane pins
# ----------------------------------------------------------------------------
proc glob_pattern {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match [glob_pattern $pattern] $name]} {
            return 1
        }
    }
    return 0
}

# The budgeted pins of one lane, as {pin port direction max min}. A port
# pattern must name a pin, and a pin outside every pattern must be listed
# as unmeasured.
proc budgeted_pins {lane budgets} {
    set cell_pins {}
    foreach pin [get_pins -of_objects [get_cells $lane]] {
        dict set cell_pins [string range [get_full_name $pin] [string length $lane/] end] $pin
    }
    set found {}
    set covered {}
    dict for {pattern budget} [dict get $budgets ports] {
        set named 0
        dict for {port pin} $cell_pins {
            if {[string match [glob_pattern $pattern] $port]} {
                lappend found [list $pin $port [dict get $budget direction] [dict get $budget max] [dict get $budget min]]
                dict set covered $port 1
                set named 1
            }
        }
        if {!$named} {
            error "the lane SDC budgets $pattern, which names no pin of $lane"
        }
    }
    dict for {port pin} $cell_pins {
        if {[dict exists $covered $port]} {
            continue
        }
        if {![matches_any $port $::unmeasured_pins]} {
            error "[get_full_name $pin] has no budget in the lane SDC"
        }
        lappend ::skipped_pins $port
    }
    return $found
}

# ----------------------------------------------------------------------------
# Budget reference
# ----------------------------------------------------------------------------
# The lane SDC places its budgets at the register that at_mean_arrival
# picks, the one nearest the mean clock arrival of the lane's registers.
# Seen from the top, that register is clocked at the lane's clock pin plus
# the mean latency that the lane publishes for the corner. The published
# mean lies midway between early and late, so it takes the lane's own
# derates here. The lane times a -max budget from the reference's late
# arrival and a -min budget from its early one (the other way round at a
# capturing output), so each figure below is taken against the same side.
proc budget_reference {lane budgets latency} {
    set pin [get_pins $lane/[dict get $budgets clock_port]]
    set reference {}
    foreach side {early late} property {arrival_min_rise arrival_max_rise} {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "[get_full_name $pin] sees no clock"
        }
        dict set reference $side [expr {$time + $latency * [dict get $budgets derates $side]}]
    }
    return $reference
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------
proc to_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Registers and SRAMs of the top, without the lanes, and its ports other
# than the clock. The lanes' scan pins run straight to the top's scan
# ports, so those paths start or end at a port, with its external delay.
proc top_registers {} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[get_full_name $cell] ni [lane_instances]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "the top has no register"
    }
    return [concat $found [all_inputs -no_clocks] [all_outputs]]
}

proc keep_worst {found key side figure other} {
    upvar $found facts
    if {![dict exists $facts $key]
        || ($side eq "max" && $figure > [lindex [dict get $facts $key] 0])
        || ($side eq "min" && $figure < [lindex [dict get $facts $key] 0])} {
        dict set facts $key [list $figure $other]
    }
}

# Latest (max) or earliest (min) data arrival at each lane input pin from
# a top register or port, with its startpoint
proc input_arrivals {pins registers side} {
    set found {}
    foreach edge {rise fall} {
        foreach end [find_timing_paths -from $registers -${edge}_to $pins -path_delay $side \
                         -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
            keep_worst found [get_full_name [get_property $end endpoint]] $side \
                [to_ps [$end data_arrival_time]] [get_full_name [get_property $end startpoint]]
        }
    }
    return $found
}

# The top's required time at a lane output pin for paths to top registers or ports,
# with the endpoint: the earliest for setup (max), the latest for hold
proc output_required {pin registers side} {
    set name [get_full_name $pin]
    set found {}
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_through $pin -to $registers -path_delay $side] {
            set arrival ""
            foreach point [get_property $end points] {
                if {[get_full_name [get_property $point pin]] eq $name} {
                    set arrival [get_property $point arrival]
                }
            }
            if {$arrival eq ""} {
                error "the path through $name does not list the pin"
            }
            set slack [to_ps [$end slack]]
            set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            keep_worst found $name [expr {$side eq "max" ? "min" : "max"}] $required \
                [get_full_name [get_property $end endpoint]]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# One row a pin and check: {check lane pin figure budget margin other}.
# Input setup: latest arrival after the late reference, within the share.
# Input hold: earliest arrival after the early reference, at least the
# guarantee. Output setup: early reference plus period less the top's
# required time, within the share. Output hold: the top's required time
# after the late reference, at most the negated minimum output delay.
proc boundary_rows {lane budgets reference registers} {
    set period [dict get $budgets period]
    set early [dict get $reference early]
    set late  [dict get $reference late]
    set inputs {}
    set rows {}
    foreach entry [budgeted_pins $lane $budgets] {
        lassign $entry pin port direction max min
        dict set budget_of [get_full_name $pin] [list $port $max $min]
        if {$direction eq "input"} {
            lappend inputs $pin
        } else {
            set setup [output_required $pin $registers max]
            set hold  [output_required $pin $registers min]
            if {![dict size $setup] || ![dict size $hold]} {
                if {[matches_any $port $::unmeasured_pins]} {
                    lappend ::skipped_pins $port
                    continue
                }
                error "no path from [get_full_name $pin] to a top register or port"
            }
            lassign [dict get $setup [get_full_name $pin]] required endpoint
            set used [expr {$early + $period - $required}]
            lappend rows [list "output setup" $lane $port $used $max [expr {$max - $used}] $endpoint]
            lassign [dict get $hold [get_full_name $pin]] required endpoint
            set after [expr {$required - $late}]
            lappend rows [list "output hold" $lane $port $after [expr {-$min}] [expr {-$min - $after}] $endpoint]
        }
    }

    set latest   [input_arrivals $inputs $registers max]
    set earliest [input_arrivals $inputs $registers min]
    foreach pin $inputs {
        set name [get_full_name $pin]
        lassign [dict get $budget_of $name] port max min
        if {![dict exists $latest $name] || ![dict exists $earliest $name]} {
            if {[matches_any $port $::unmeasured_pins]} {
                lappend ::skipped_pins $port
                continue
            }
            error "no path from a top register or port to $name"
        }
        lassign [dict get $latest $name] arrival startpoint
        set used [expr {$arrival - $late}]
        lappend rows [list "input setup" $lane $port $used $max [expr {$max - $used}] $startpoint]
        lassign [dict get $earliest $name] arrival startpoint
        set after [expr {$arrival - $early}]
        lappend rows [list "input hold" $lane $port $after $min [expr {$after - $min}] $startpoint]
    }
    return $rows
}

proc worst_rows {rows check count} {
    set chosen [lsearch -all -inline -exact -index 0 $rows $check]
    return [lrange [lsort -real -index 5 $chosen] 0 [expr {$count - 1}]]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# One corner and one mode a session, on the routed top with the lane's
# timing view of that corner
if {[catch {
    set corner [input_value CORNER]
    set mode   [input_value MODE]
} message]} {
    fail_check lane_budgets $message $limit
}
set name lane_budgets_${mode}_$corner
set checks {"input setup" "input hold" "output setup" "output hold"}

set reports build/checks/lane_budgets
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set reports $::env(REPORT_DIR)
}

if {[catch {
    if {![info exists corner_tag($corner)]} {
        error "CORNER must be slow or fast, not $corner"
    }
    set lane_sdc [input_file LANE_SDC]
    set budgets [lane_budgets $lane_sdc]
    set latency [published_latency [input_file LANE_LATENCY] $corner]
    file mkdir $reports

    read_kit_liberty $corner_tag($corner) [concat [input_files MACRO_LIBS] [input_file LANE_LIBERTY]]
    read_verilog [input_file TOP_NETLIST]
    link_design [top_design]
    foreach lane [lane_instances] {
        set cell [get_cells -quiet $lane]
        if {$cell eq "" || [get_property $cell is_hierarchical]} {
            error "$lane is not linked to the lane's timing view"
        }
    }

    set ::clock_tree_built 1
    read_sdc [input_file SDC_FILE]
    set_propagated_clock [all_clocks]
    read_spef [input_file TOP_SPEF]

    # The lane's own sign-off holds the clock uncertainty at its ports, so
    # the top's side is measured without it.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]

    set clock [get_clocks -quiet [dict get $budgets clock]]
    if {$clock eq "" || abs([get_property $clock period] - [dict get $budgets period]) > 0.01} {
        error "the top has no clock [dict get $budgets clock] of [dict get $budgets period] ps"
    }

    # ------------------------------------------------------------------------
    # Measurement
    # ------------------------------------------------------------------------
    set registers [top_registers]
    set skipped_pins {}
    set rows {}
    set references {}
    foreach lane [lane_instances] {
        set reference [budget_reference $lane $budgets $latency]
        dict set references $lane $reference
        lappend rows {*}[boundary_rows $lane $budgets $reference $registers]
    }
    foreach check $checks {
        if {![llength [lsearch -all -exact -index 0 $rows $check]]} {
            error "no $check path was measured"
        }
    }

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------
    set report [open $reports/${mode}_$corner.txt w]
    puts $report "# Generated by scripts/targets/lane_budgets.tcl: top side of the lane boundary, $mode mode, $corner corner"
    puts $report "# Budgets from $lane_sdc, latency from [input_file LANE_LATENCY] ($latency ps)"
    puts $report "# Reference: lane clock pin plus the mean register latency, early and late with the lane's derates"
    puts $report "# Input setup: latest arrival at the pin after the late reference, against the share"
    puts $report "# Input hold: earliest arrival at the pin after the early reference, against the hold guarantee"
    puts $report "# Output setup: early reference plus period less the required time at the pin, against the share"
    puts $report "# Output hold: required time at the pin after the late reference, against the negated minimum output delay"
    puts $report "# Times in ps, without clock uncertainty; each lane row gives the figure of least margin"
    puts $report ""
    set widths {%-8s %9s %9s %10s %8s %10s %8s %10s %8s %10s %8s}
    puts $report [format [join $widths] lane early late input_setup margin input_hold margin \
                      output_setup margin output_hold margin]
    foreach lane [lane_instances] {
        set fields [list $lane [format %.1f [dict get $references $lane early]] \
                        [format %.1f [dict get $references $lane late]]]
        foreach check $checks {
            set worst [lindex [worst_rows [lsearch -all -inline -exact -index 1 $rows $lane] $check 1] 0]
            lappend fields [format %.1f [lindex $worst 3]] [format %.1f [lindex $worst 5]]
        }
        puts $report [format [join $widths] {*}$fields]
    }
    puts $report ""
    puts $report "Pins not measured, without a budget or without a path to or from a top register or port"
    foreach pattern $unmeasured_pins {
        set count 0
        foreach port $skipped_pins {
            incr count [string match [glob_pattern $pattern] $port]
        }
        puts $report [format "%-18s %4d" $pattern $count]
    }

    set worst_margin ""
    foreach check $checks {
        set worst [worst_rows $rows $check $worst_count]
        set measured [lsearch -all -inline -exact -index 0 $rows $check]
        set missed 0
        foreach row $measured {
            incr missed [expr {[lindex $row 5] < 0}]
        }
        puts $report ""
        puts $report "[string totitle $check 0 0], $missed of [llength $measured] pins miss"
        puts $report [format "%-8s %-18s %9s %9s %9s  %s" lane pin figure budget margin \
                          [expr {[string match input* $check] ? "startpoint" : "endpoint"}]]
        foreach row $worst {
            lassign $row check_name lane port figure budget margin other
            puts $report [format "%-8s %-18s %9.1f %9.1f %9.1f  %s" $lane $port $figure $budget $margin $other]
        }
        lassign [lindex $worst 0] check_name lane port figure budget margin
        puts stderr [format "%-13s %-6s %-7s %-18s %8.1f ps against %7.1f ps, margin %8.1f ps" \
                         $check $corner $lane $port $figure $budget $margin]
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
        }
    }
    close $report
} message]} {
    fail_check $name $message $limit
}

finish_check $name [expr {$worst_margin >= $limit}] [format %.1f $worst_margin] $limit
