# ============================================================================
# flat_paths.tcl : worst flat paths by class, one corner a session
# ============================================================================

source [file dirname [info script]]/targets/flat_design.tcl

array set corner_tag {slow SS fast FF}

# Each class is searched in the groups below, so that both directions of
# the boundary and both levels show their worst paths.
set path_groups {a-in a-out b c d-lane d-top}
set overall_count 10
set group_count    3

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
proc level_of {name} {
    foreach lane [lane_instances] {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

# The SRAM views carry no macro flag, so they are told apart from the kit's
# standard cells by name, as in flat_design.tcl.
proc is_sram {cell} {
    return [expr {![string match *_ASAP7_75t_* [get_property $cell ref_name]]}]
}

# Clock gates have a clock pin that is no register clock.
proc clock_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    foreach pin $pins {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no clock pin"
}

proc to_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc leaf_name {name} {
    return [lindex [split $name /] end]
}

# One end of a path: a top port, or a register or SRAM with its level
proc path_side {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return [dict create port 1 name $name level top sram 0]
    }
    set cell [get_cells -of_objects $pin]
    return [dict create port 0 name [get_full_name $cell] pin $name cell $cell \
                level [level_of [get_full_name $cell]] sram [is_sram $cell]]
}

# A port path is timed against its budget, whichever level it reaches, so
# the port class is tested first.
proc path_group {start end} {
    if {[dict get $start port] || [dict get $end port]} {
        return c
    }
    if {[dict get $start level] ne [dict get $end level]} {
        return [expr {[dict get $start level] eq "top" ? "a-in" : "a-out"}]
    }
    if {[dict get $start sram] || [dict get $end sram]} {
        return b
    }
    return [expr {[dict get $start level] eq "top" ? "d-top" : "d-lane"}]
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
# Reference pin of the port budgets, as the top constraints keep it in
# their variable outside
proc budget_reference {} {
    if {[info exists ::outside]} {
        set at [lsearch -exact $::outside -reference_pin]
        if {$at >= 0} {
            return [lindex $::outside [expr {$at + 1}]]
        }
    }
    return ""
}

proc clock_leaf {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_full_name [get_cells -of_objects $driver]]
    }
    return ""
}

proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -digits 2 $net]
    if {[regexp {Wire capacitance: ([-0-9.]+)} $text -> capacitance]} {
        return $capacitance
    }
    return ""
}

# Launch and capture clock arrival, external delay (input or output budget
# with the port's driver), data delay split into clock-to-output, cells and
# wires, and the end's setup or hold time, all in ps
proc path_facts {end side} {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set start [path_side $start_pin]
    set finish [path_side $end_pin]
    set arrival_property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]

    set points {}
    foreach point [get_property $end points] {
        lappend points [get_property $point pin] [get_property $point arrival]
    }
    set first_arrival [lindex $points 1]
    set data_arrival [to_ps [$end data_arrival_time]]

    set external 0.0
    set launch_leaf ""
    if {[$end is_path_delay]} {
        set launch 0.0
    } elseif {[dict get $start port]} {
        set reference [budget_reference]
        set launch [expr {$reference eq "" ? 0.0 : [get_property $reference $arrival_property]}]
        set external [expr {$first_arrival - $launch}]
    } else {
        set launch_clock [clock_pin [dict get $start cell]]
        set launch [get_property $launch_clock $arrival_property]
        set launch_leaf [clock_leaf $launch_clock]
    }

    set capture [to_ps [$end target_clk_delay]]
    set margin  [to_ps [$end margin]]
    set capture_leaf ""
    if {[$end is_output_delay]} {
        set external $margin
        set margin 0.0
    } elseif {![dict get $finish port]} {
        set capture_leaf [clock_leaf [clock_pin [dict get $finish cell]]]
    }

    # Walk the data path: a driver to its load is a wire, a load to the
    # next driver a cell arc.
    set clock_to_output [expr {[dict get $start port] ? 0.0 : $first_arrival - $launch}]
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set hold_buffers 0
    set hold_delay 0.0
    set wire_delay 0.0
    set longest_wire ""
    set longest_net ""
    set longest_delay 0.0
    foreach {pin arrival} [lrange $points 0 end-2] {next_pin next_arrival} [lrange $points 2 end] {
        set step [expr {$next_arrival - $arrival}]
        set driver [expr {[get_property $pin direction] eq "output"
                          || ([get_ports -quiet [get_full_name $pin]] ne ""
                              && [get_property $pin direction] eq "input")}]
        if {$driver} {
            set wire_delay [expr {$wire_delay + $step}]
            if {$step > $longest_delay} {
                set longest_delay $step
                set longest_net [get_nets -of_objects $next_pin]
                set longest_wire [get_full_name $longest_net]
            }
        } else {
            incr cells
            set cell_delay [expr {$cell_delay + $step}]
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                incr buffers
            }
            if {[string match hold* [leaf_name [get_full_name $cell]]]} {
                incr hold_buffers
                set hold_delay [expr {$hold_delay + $step}]
            }
        }
    }

    # Split of a boundary path at the first pin of the capturing level
    set group [path_group $start $finish]
    set boundary ""
    if {[string match a-* $group]} {
        foreach {pin arrival} $points {
            if {[level_of [get_full_name $pin]] eq [dict get $finish level]} {
                set boundary $arrival
                break
            }
        }
    }

    set data [expr {$data_arrival - $launch - $external * [dict get $start port]}]
    if {[$end is_path_delay]} {
        set data $data_arrival
    }
    return [dict create \
        start $start finish $finish group $group boundary $boundary \
        slack [get_property $end slack] side $side \
        path_delay [$end is_path_delay] output_delay [$end is_output_delay] \
        launch $launch capture $capture crpr [expr {abs([to_ps [$end crpr]])}] \
        external $external data $data margin $margin \
        clock_to_output $clock_to_output cells $cells buffers $buffers cell_delay $cell_delay \
        hold_buffers $hold_buffers hold_delay $hold_delay \
        wire_delay $wire_delay longest_wire $longest_wire longest_net $longest_net \
        longest_delay $longest_delay \
        launch_leaf $launch_leaf capture_leaf $capture_leaf]
}

# ----------------------------------------------------------------------------
# Limiting item
# ----------------------------------------------------------------------------
# The item named is the one that a designer would change first: a clock
# arrival difference, an SRAM's access, setup or hold time, a wire or hold
# buffers that take a large share of the data delay, or else the chain of
# cells. A port path names its budget first.
proc count_text {count word} {
    if {$count == 0} {
        return "no $word"
    }
    return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

proc clock_text {facts loss} {
    set launch_level [dict get [dict get $facts start] level]
    set capture_level [dict get [dict get $facts finish] level]
    if {[dict get [dict get $facts start] port]} {
        set trees "budget reference to leaf [leaf_name [dict get $facts capture_leaf]]"
    } elseif {[dict get [dict get $facts finish] port]} {
        set trees "$launch_level tree to budget reference"
    } elseif {$launch_level ne $capture_level} {
        set trees "$launch_level tree to $capture_level tree"
    } else {
        set trees "leaves [leaf_name [dict get $facts launch_leaf]] to [leaf_name [dict get $facts capture_leaf]]"
    }
    set relation [expr {[dict get $facts side] eq "max" ? "ahead of" : "after"}]
    return [format "capture clock %.1f ps %s launch net of CRPR (%s)" $loss $relation $trees]
}

proc depth_text {facts} {
    return [format "%s with %s, %.1f ps, wires %.1f ps" [count_text [dict get $facts cells] cell] \
                [count_text [dict get $facts buffers] buffer] [dict get $facts cell_delay] \
                [dict get $facts wire_delay]]
}

proc split_text {facts} {
    if {[dict get $facts boundary] eq ""} {
        return ""
    }
    set launch_side [expr {[dict get $facts boundary] - [dict get $facts launch]}]
    set capture_side [expr {[dict get $facts launch] + [dict get $facts data] - [dict get $facts boundary]}]
    return [format "; %s side %.1f ps, %s side %.1f ps" \
                [dict get [dict get $facts start] level] $launch_side \
                [dict get [dict get $facts finish] level] $capture_side]
}

proc short_text {facts} {
    if {[dict get $facts cells] == 0} {
        set text [format "no cell between the registers, %.1f ps" [dict get $facts data]]
    } else {
        set text [format "%s, %.1f ps" [count_text [dict get $facts cells] cell] [dict get $facts data]]
    }
    if {[dict get $facts hold_buffers]} {
        append text [format " with %s (%.1f ps)" [count_text [dict get $facts hold_buffers] "hold buffer"] \
                         [dict get $facts hold_delay]]
    }
    return $text
}

proc largest {items} {
    return [lindex [lsort -real -decreasing -stride 2 -index 0 $items] 1]
}

proc limiting_item {facts} {
    set side   [dict get $facts side]
    set data   [dict get $facts data]
    set start  [dict get $facts start]
    set finish [dict get $facts finish]
    set skew   [expr {[dict get $facts capture] - [dict get $facts launch]}]
    set crpr   [dict get $facts crpr]

    if {[dict get $facts path_delay]} {
        return [format "max delay from %s, %.1f ps of cells and wires" [dict get $start name] $data]
    }
    if {[dict get $start port]} {
        set budget [format "input delay %.1f ps with the driver" [dict get $facts external]]
    } elseif {[dict get $finish port]} {
        set budget [format "output delay %.1f ps" [dict get $facts external]]
    }

    if {$side eq "max"} {
        set clock_loss [expr {-$skew - $crpr}]
        set clock_note [expr {$clock_loss >= 20.0 ? "; [clock_text $facts $clock_loss]" : ""}]
        if {[info exists budget]} {
            return "$budget; [depth_text $facts]$clock_note"
        }
        set items {}
        if {[dict get $start sram]} {
            lappend items [dict get $facts clock_to_output] \
                [format "SRAM access %s, %.1f ps" [get_property [dict get $start cell] ref_name] \
                     [dict get $facts clock_to_output]]
        }
        if {[dict get $finish sram]} {
            lappend items [dict get $facts margin] \
                [format "SRAM setup %s, %.1f ps" [get_property [dict get $finish cell] ref_name] \
                     [dict get $facts margin]]
        }
        if {$clock_loss > 0.15 * $data} {
            lappend items $clock_loss [clock_text $facts $clock_loss]
            set clock_note ""
        }
        if {[dict get $facts longest_delay] > 0.25 * $data} {
            lappend items [dict get $facts longest_delay] \
                [format "wire %s, %.1f ps, %s fF" [dict get $facts longest_wire] \
                     [dict get $facts longest_delay] [wire_capacitance [dict get $facts longest_net]]]
        }
        if {[dict get $facts hold_delay] > 0.25 * $data} {
            lappend items [dict get $facts hold_delay] \
                [format "%s, %.1f ps" [count_text [dict get $facts hold_buffers] "hold buffer"] \
                     [dict get $facts hold_delay]]
        }
        if {![llength $items]} {
            return "[depth_text $facts]$clock_note[split_text $facts]"
        }
        return "[largest $items]$clock_note[split_text $facts]"
    }

    set clock_loss [expr {$skew - $crpr}]
    if {[info exists budget]} {
        return "$budget; [short_text $facts]"
    }
    set items {}
    if {$clock_loss > 0.0} {
        lappend items $clock_loss [clock_text $facts $clock_loss]
    }
    if {[dict get $finish sram]} {
        lappend items [dict get $facts margin] \
            [format "SRAM hold %s, %.1f ps" [get_property [dict get $finish cell] ref_name] \
                 [dict get $facts margin]]
    }
    if {![llength $items]} {
        return "[short_text $facts][split_text $facts]"
    }
    return "[largest $items]; [short_text $facts][split_text $facts]"
}

# ----------------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------------
proc worst_ends {side count args} {
    return [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count \
                -endpoint_path_count 1 {*}$args]
}

# Registers and SRAMs of each level, apart
proc level_registers {} {
    set levels {}
    foreach level [concat top [lane_instances]] {
        dict set levels $level {flops {} srams {}}
    }
    foreach cell [all_registers -cells] {
        if {[is_spare [get_full_name $cell]]} {
            continue
        }
        set level [level_of [get_full_name $cell]]
        set kind [expr {[is_sram $cell] ? "srams" : "flops"}]
        dict set levels $level $kind [concat [dict get $levels $level $kind] [list $cell]]
    }
    return $levels
}

# Candidates of every group, each from a search that can only find paths
# of that group
proc class_searches {side count} {
    set ends {}
    lappend ends {*}[worst_ends $side $count -from [all_inputs -no_clocks]]
    lappend ends {*}[worst_ends $side $count -to [all_outputs]]

    set levels [level_registers]
    set top_cells [concat [dict get $levels top flops] [dict get $levels top srams]]
    dict for {level kinds} $levels {
        set flops [dict get $kinds flops]
        set srams [dict get $kinds srams]
        if {$level ne "top" && [llength $top_cells]} {
            set cells [concat $flops $srams]
            lappend ends {*}[worst_ends $side $count -from $top_cells -to $cells]
            lappend ends {*}[worst_ends $side $count -from $cells -to $top_cells]
        }
        if {[llength $srams] && [llength $flops]} {
            lappend ends {*}[worst_ends $side $count -from $srams -to $flops]
            lappend ends {*}[worst_ends $side $count -from $flops -to $srams]
        }
        if {[llength $flops]} {
            lappend ends {*}[worst_ends $side $count -from $flops -to $flops]
        }
    }
    return $ends
}

proc endpoint_key {end} {
    return [get_full_name [get_property $end endpoint]]
}

# The overall worst by unique endpoint, then the worst of each group that
# are not among them
proc select_paths {side} {
    global overall_count group_count path_groups
    set rows {}
    set seen {}
    set rank 0
    foreach end [worst_ends $side $overall_count] {
        set key [endpoint_key $end]
        if {[dict exists $seen $key] || $rank >= $overall_count} {
            continue
        }
        incr rank
        set facts [path_facts $end $side]
        dict set facts rank $rank
        dict set seen $key [dict get $facts group]
        lappend rows $facts
    }
    if {!$rank} {
        error "no constrained $side path was found"
    }

    set found {}
    foreach end [class_searches $side $group_count] {
        set facts [path_facts $end $side]
        set group [dict get $facts group]
        set key [endpoint_key $end]
        if {![dict exists $found $group $key]
            || [dict get $facts slack] < [dict get $found $group $key slack]} {
            dict set found $group $key $facts
        }
    }
    foreach group $path_groups {
        if {![dict exists $found $group]} {
            continue
        }
        set ranked [lsort -real -index 1 [lmap {key facts} [dict get $found $group] {
            list $key [dict get $facts slack]
        }]]
        foreach entry [lrange $ranked 0 [expr {$group_count - 1}]] {
            set key [lindex $entry 0]
            if {[dict exists $seen $key] && [dict get $seen $key] eq $group} {
                continue
            }
            set facts [dict get $found $group $key]
            dict set facts rank -
            dict set seen $key $group
            lappend rows $facts
        }
    }
    return [lsort -command compare_rows $rows]
}

proc compare_rows {left right} {
    set order [string compare [dict get $left group] [dict get $right group]]
    if {$order != 0} {
        return $order
    }
    return [expr {[dict get $left slack] < [dict get $right slack] ? -1
                  : [dict get $left slack] > [dict get $right slack]}]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc table_rows {rows} {
    set lines [list {group rank slack startpoint endpoint launch capture crpr external data margin limiting}]
    foreach facts $rows {
        set start [dict get $facts start]
        set finish [dict get $facts finish]
        lappend lines [list [dict get $facts group] [dict get $facts rank] \
            [format %.1f [dict get $facts slack]] [dict get $start name] \
            [expr {[dict get $finish port] ? [dict get $finish name] : [dict get $finish pin]}] \
            [format %.1f [dict get $facts launch]] [format %.1f [dict get $facts capture]] \
            [format %.1f [dict get $facts crpr]] [format %.1f [dict get $facts external]] \
            [format %.1f [dict get $facts data]] [format %.1f [dict get $facts margin]] \
            [limiting_item $facts]]
    }
    return $lines
}

proc write_table {channel lines} {
    set widths {}
    foreach line $lines {
        set column 0
        foreach field [lrange $line 0 end-1] {
            set width [string length $field]
            if {[llength $widths] <= $column} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    foreach line $lines {
        set text ""
        foreach field [lrange $line 0 end-1] width $widths {
            if {[string is double -strict $field]} {
                append text [format "%*s  " $width $field]
            } else {
                append text [format "%-*s  " $width $field]
            }
        }
        puts $channel "$text[lindex $line end]"
    }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
if {[catch {
    set corner [input_value CORNER]
    set mode   [input_value MODE]
    if {![info exists corner_tag($corner)]} {
        error "CORNER must be slow or fast, not $corner"
    }
    set reports build/checks/flat_paths
    if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
        set reports $::env(REPORT_DIR)
    }
    file mkdir $reports

    read_flat_netlists $corner_tag($corner)
    read_flat_constraints [input_file SDC_FILE]
    read_flat_parasitics

    # Lane SRAMs keep the doubled derate of the lane constraints, as in
    # flat_timing.tcl, because the top constraints do not name them.
    set lane_srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64}]
    if {[llength $lane_srams]} {
        set_timing_derate -cell_delay -early 0.90 $lane_srams
        set_timing_derate -cell_delay -late  1.10 $lane_srams
    }

    set setup_rows [select_paths max]
    set hold_rows  [select_paths min]

    set report [open $reports/${mode}_$corner.txt w]
    puts $report "# Generated by scripts/flat_paths.tcl: worst flat paths, $mode mode, $corner corner"
    puts $report "# Classes: a lane boundary, b SRAM, c top port, d inside one level"
    puts $report "# Rank: place among the $overall_count worst by endpoint, or - for the worst $group_count of a group"
    puts $report "# Groups: a-in top to lane, a-out lane to top, d-lane and d-top by level"
    puts $report "# Launch and capture: clock arrival at the registers, ps; for a port, the budget's reference pin"
    puts $report "# External: input delay with the port's driver, or output delay; margin: setup or hold time"
    puts $report "# Data: from the launch clock pin, or from the input port, to the endpoint"
    puts $report ""
    puts $report "Setup"
    write_table $report [table_rows $setup_rows]
    puts $report ""
    puts $report "Hold"
    write_table $report [table_rows $hold_rows]

    # The register port's inputs, whose request is registered at the pins
    # from release 3.0: the five worst setup and hold paths from them
    set register_inputs [get_ports -quiet {reg_req reg_write reg_addr* reg_wdata*}]
    if {[llength $register_inputs]} {
        foreach {side title} {max Setup min Hold} {
            set rows {}
            set rank 0
            foreach end [worst_ends $side 5 -from $register_inputs] {
                set facts [path_facts $end $side]
                dict set facts rank [incr rank]
                lappend rows $facts
            }
            if {!$rank} {
                error "no constrained $side path from the register port's inputs"
            }
            puts $report ""
            puts $report "$title from the register port's inputs"
            write_table $report [table_rows $rows]
        }
    }
    close $report
    puts "wrote $reports/${mode}_$corner.txt: [llength $setup_rows] setup and [llength $hold_rows] hold paths"
} message]} {
    puts stderr "flat_paths: $message"
    exit 1
}
