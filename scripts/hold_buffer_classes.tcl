# ============================================================================
# hold_buffer_classes.tcl : lane hold buffers by the endpoints they serve
# ============================================================================

source flow/common/flow.tcl
source flow/lane/settings.tcl

set database $::env(HOLD_DB)
set report   $::env(HOLD_REPORT)
if {![file exists $database]} {
    error "no database $database"
}

read_platform $lane_srams {slow fast typical}
read_db $database

# The SDC sets its own lane_srams, so the masters are kept apart.
set sram_masters $lane_srams

# Timed as the repair saw it: propagated tree, budgets from the mean
# arrival, and scan_en free so that shift paths count too
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_wires $signal_layers $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set corner fast

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc is_register {master} {
    return [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

set routed 0
foreach net [[block_of_design] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$database is not routed"
}

set hold_buffers {}
foreach inst [[block_of_design] getInsts] {
    if {[is_hold_buffer $inst]} {
        lappend hold_buffers $inst
    }
}
if {![llength $hold_buffers]} {
    error "no hold buffer (hold*) in $database"
}
foreach master $sram_masters {
    if {![llength [find_instances $master]]} {
        error "no instance of $master in $database"
    }
}

# The stage's own count, where its report is given, must agree.
if {[info exists ::env(HOLD_STAGE_REPORT)] && $::env(HOLD_STAGE_REPORT) ne ""} {
    set handle [open $::env(HOLD_STAGE_REPORT)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^hold_buffers\s+(\d+)} $text -> expected]} {
        error "no hold_buffers line in $::env(HOLD_STAGE_REPORT)"
    }
    if {$expected != [llength $hold_buffers]} {
        error "$database holds [llength $hold_buffers] hold buffers, its stage report $expected"
    }
}

# ----------------------------------------------------------------------------
# Endpoints reached through a buffer
# ----------------------------------------------------------------------------
# Kinds: sram (macro input), data, scan (SI), gate (clock gate enable),
# other (reset and the like) and port (output).
proc end_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return sram
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    switch -- $pin {
        D       { return data }
        SI      { return scan }
        default { return other }
    }
}

proc fanout_ends {net} {
    set ends {}
    set nets [list $net]
    set seen [dict create [$net getId] 1]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set ends port:[$bterm getName] port
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [is_register $master]} {
                    dict set ends [$inst getName]/[[$iterm getMTerm] getName] [end_kind $iterm]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set id [[$output getNet] getId]
                    if {![dict exists $seen $id]} {
                        dict set seen $id 1
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $ends
}

# ----------------------------------------------------------------------------
# Startpoints behind a buffer
# ----------------------------------------------------------------------------
# Kinds of the starts in a net's fan-in cone (port, register, sram), kept
# for every net once found. Tie cells start nothing.
set start_memo [dict create]

proc fanin_starts {net} {
    global start_memo
    set id [$net getId]
    if {[dict exists $start_memo $id]} {
        return [dict get $start_memo $id]
    }
    dict set start_memo $id {}
    set kinds {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en}} {
            lappend kinds port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend kinds sram
            continue
        }
        if {[is_register $master]} {
            lappend kinds register
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            lappend kinds {*}[fanin_starts [$input getNet]]
        }
    }
    set kinds [lsort -unique $kinds]
    dict set start_memo $id $kinds
    return $kinds
}

# ----------------------------------------------------------------------------
# Path figures at FF
# ----------------------------------------------------------------------------
proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Early arrival of the rising clock at a pin
proc early_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}

proc clock_pin_of {inst_name} {
    foreach pin {CLK clk wclk} {
        set found [get_pins -quiet $inst_name/$pin]
        if {$found ne ""} {
            return $found
        }
    }
    error "no clock pin on $inst_name"
}

# True where a clock gate stands between the clock port and the pin
proc gated_clock {inst_name pin_name} {
    set iterm [[[block_of_design] findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set reference_pin [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
with_output_to_variable reference_text [list report_arrival -scene $corner -digits 1 $reference_pin]
regexp {\(clk \^\) r ([-0-9.]+:[-0-9.]+)} $reference_text -> reference_range

# Slack and the clock figures of a hold check, in ps
proc path_figures {end} {
    set first [lindex [get_property $end points] 0]

    set start_pin [get_property $end startpoint]
    set start_name [get_full_name $start_pin]
    if {[get_ports -quiet $start_name] ne ""} {
        set launch [early_arrival $::reference_pin]
        set external [expr {[get_property $first arrival] - $launch}]
        set launch_gated 0
    } else {
        set start_cell [get_full_name [get_cells -of_objects $start_pin]]
        set clock [clock_pin_of $start_cell]
        set launch [early_arrival $clock]
        set external 0.0
        set launch_gated [gated_clock $start_cell [get_property $clock lib_pin_name]]
    }
    # An input's budget counts toward the data delay, an output's toward
    # the requirement, so the inside share excludes only the former.
    set inside_from [expr {$launch + $external}]
    set end_pin [get_property $end endpoint]
    set library_hold [to_ps [$end margin]]
    if {[$end is_output_delay]} {
        set external [expr {-$library_hold}]
        set library_hold 0.0
        set capture_gated 0
    } else {
        set end_cell [get_full_name [get_cells -of_objects $end_pin]]
        set capture_clock [clock_pin_of $end_cell]
        set capture_gated [gated_clock $end_cell [get_property $capture_clock lib_pin_name]]
    }

    set slack [get_property $end slack]
    set capture [to_ps [$end target_clk_delay]]
    set crpr [to_ps [$end crpr]]
    set need [expr {[to_ps [$end data_required_time]] - $inside_from}]
    set data [expr {[to_ps [$end data_arrival_time]] - $inside_from}]
    return [dict create slack $slack need $need data $data \
                start $start_name end [get_full_name $end_pin] launch $launch capture $capture \
                crpr $crpr skew [expr {$capture - $launch + $crpr}] external $external \
                library_hold $library_hold \
                launch_gated $launch_gated capture_gated $capture_gated]
}

proc worst_hold {args} {
    return [find_timing_paths -path_delay min -corner $::corner -group_path_count 1 \
                -endpoint_path_count 1 {*}$args]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set class_names {
    inputs   "lane inputs"
    sram     "SRAM pins"
    register "register to register"
    scan     "scan shift"
    outputs  "lane outputs"
    mixed    "mixed"
}

set resolved 0
set classes [dict create]
foreach class [dict keys $class_names] {
    dict set classes $class [dict create cells 0 area 0.0 ends {}]
}

foreach inst $hold_buffers {
    set name [$inst getName]
    set reached [fanout_ends [[$inst findITerm Y] getNet]]
    if {![dict size $reached]} {
        error "hold buffer $name reaches no endpoint"
    }
    set starts [fanin_starts [[$inst findITerm A] getNet]]
    set end_kinds [lsort -unique [dict values $reached]]

    if {$end_kinds eq "sram"} {
        set class sram
    } elseif {$end_kinds eq "port"} {
        set class outputs
    } elseif {"sram" in $end_kinds || "port" in $end_kinds} {
        set class mixed
    } else {
        # Register ends: the starts decide, and where both ports and
        # registers feed the buffer, the start of its worst path does.
        set from_port [expr {"port" in $starts}]
        if {$from_port && [llength $starts] > 1} {
            set through [worst_hold -through [get_pins $name/A]]
            set from_port [expr {[get_ports -quiet [get_full_name [get_property $through startpoint]]] ne ""}]
            incr resolved
        }
        if {$from_port} {
            set class inputs
        } elseif {$end_kinds eq "scan"} {
            set class scan
        } else {
            set class register
        }
    }

    dict update classes $class row {
        dict incr row cells
        dict set row area [expr {[dict get $row area] + [cell_area $inst]}]
        dict lappend row ends {*}[dict keys $reached]
    }
}

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------
proc end_targets {names} {
    set targets {}
    foreach name $names {
        if {[string match port:* $name]} {
            lappend targets [get_ports [string range $name 5 end]]
        } else {
            lappend targets [get_pins $name]
        }
    }
    return $targets
}

proc class_slack {class} {
    set end [worst_hold -to [end_targets [dict get $::classes $class ends]]]
    if {$end eq ""} {
        error "no hold path to the endpoints of class $class"
    }
    return [get_property $end slack]
}

set used_classes {}
foreach class [dict keys $class_names] {
    dict set classes $class ends [lsort -unique [dict get $classes $class ends]]
    if {[dict get $classes $class cells]} {
        lappend used_classes $class
        dict set classes $class extracted [class_slack $class]
    }
}

# The buffers are then taken out and their loads joined to their inputs.
# Those wires are no longer routed, so slack with and without buffers is
# compared on placement estimates.
estimate_parasitics -placement
foreach class $used_classes {
    dict set classes $class placed [class_slack $class]
}

set block [block_of_design]
foreach inst $hold_buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        set kept $output
        set dropped $input
    } else {
        set kept $input
        set dropped $output
    }
    foreach iterm [$dropped getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $kept
        }
    }
    if {[llength [$dropped getBTerms]]} {
        error "[$inst getName] joins two ports"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $dropped
}
estimate_parasitics -placement

proc lowest {paths key} {
    set ranked [lmap path $paths {list [dict get $path $key] $path}]
    return [lindex [lsort -real -index 0 $ranked] 0 1]
}

foreach class $used_classes {
    set paths {}
    set missing 0
    set gated 0
    foreach target [end_targets [dict get $classes $class ends]] {
        set end [worst_hold -to $target]
        if {$end eq ""} continue
        set figures [path_figures $end]
        lappend paths $figures
        if {[dict get $figures slack] < 0.0} {
            incr missing
        }
        if {[dict get $figures launch_gated] || [dict get $figures capture_gated]} {
            incr gated
        }
    }
    dict set classes $class bare [lowest $paths slack]
    dict set classes $class missing $missing
    dict set classes $class gated [expr {100.0 * $gated / max(1, [llength $paths])}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set registers 0
set gated_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(ASYNC_)?(DFF|SDF)} [$master getName]]} continue
    incr registers
    incr gated_registers [gated_clock [$inst getName] CLK]
}

set total_cells 0
set total_area 0.0
foreach class [dict keys $class_names] {
    incr total_cells [dict get $classes $class cells]
    set total_area [expr {$total_area + [dict get $classes $class area]}]
}
if {$total_cells != [llength $hold_buffers]} {
    error "classes hold $total_cells buffers of [llength $hold_buffers]"
}

set handle [open $report w]
puts $handle "# Hold buffers of [file tail $database] by the endpoints they serve, hold at FF, ps and um2"
puts $handle "# generated by scripts/hold_buffer_classes.tcl"
puts $handle "# slack: extracted, placed: placement estimates, without: placed with the buffers taken out;"
puts $handle "# need, data, skew, lib_hold and external: worst path without buffers; missing, gated: its endpoints"
puts $handle [format "%-22s %7s %8s %9s %8s %8s %8s %7s %8s %8s %8s %8s %8s %6s" \
                  class buffers area_um2 endpoints slack placed without missing \
                  need data skew lib_hold external gated]
foreach {class label} $class_names {
    set row [dict get $classes $class]
    if {$class ni $used_classes} {
        puts $handle [format "%-22s %7d %8.1f %9d" $label 0 0.0 0]
        continue
    }
    set worst [dict get $row bare]
    puts $handle [format "%-22s %7d %8.1f %9d %8.1f %8.1f %8.1f %7d %8.1f %8.1f %8.1f %8.1f %8.1f %5.0f%%" $label \
                      [dict get $row cells] [dict get $row area] [llength [dict get $row ends]] \
                      [dict get $row extracted] [dict get $row placed] [dict get $worst slack] \
                      [dict get $row missing] [dict get $worst need] [dict get $worst data] \
                      [dict get $worst skew] [dict get $worst library_hold] [dict get $worst external] \
                      [dict get $row gated]]
}
puts $handle [format "%-22s %7d %8.1f" total $total_cells $total_area]
puts $handle ""
puts $handle "# worst path of each class without buffers"
foreach {class label} $class_names {
    if {$class ni $used_classes} continue
    set worst [dict get $classes $class bare]
    puts $handle [format "%-22s %s -> %s" $label [dict get $worst start] [dict get $worst end]]
    puts $handle [format "%-22s launch %.1f  capture %.1f  crpr %.1f" "" \
                      [dict get $worst launch] [dict get $worst capture] [dict get $worst crpr]]
}
puts $handle ""
puts $handle "registers behind a clock gate: $gated_registers of $registers"
puts $handle "buffers classed by the start of their worst path: $resolved"
puts $handle "reference pin of the port budgets: [get_full_name $reference_pin], early:late $reference_range extracted"
close $handle
puts "wrote $report"
