# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan plan
# ============================================================================
# Environment: CHECK_LEVEL (lane or top), CHECK_DB (a placed .odb), and
# CHECK_SELF_TEST=1 to break a copy of the design and see each check fail,
# and CHECK_REPORT_DIR for the reports folder, which is otherwise the
# database's own.

set level   $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
if {![info exists ::env(LANE_VIEW)]} {
    set ::env(LANE_VIEW) ""
}
set ::env(FLOW_BUILD) [file dirname $db_file]
if {[info exists ::env(CHECK_REPORT_DIR)] && $::env(CHECK_REPORT_DIR) ne ""} {
    set ::env(FLOW_BUILD) $::env(CHECK_REPORT_DIR)
}
source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/$level/settings.tcl

read_db $db_file
set block [block_of_design]
set tech  [[ord::get_db] getTech]

# The specification's routing limits
proc limit_of {key} {
    global design
    set handle [open signoff/$design.limits.toml]
    set text [read $handle]
    close $handle
    if {![regexp "\n$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
        error "no $key in signoff/$design.limits.toml"
    }
    return $value
}

proc layer_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# Pin shapes of a port: {layer x0 y0 x1 y1} each
proc pin_shapes {bterm} {
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_um $box]]
        }
    }
    return $shapes
}

set results {}
proc verdict {check ok detail} {
    lappend ::results [list $check [expr {$ok ? "pass" : "FAIL"}] $detail]
}

# Spare cells and the REVISION partners, which the spare check measures
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it. A lane must
# start at the target and may grow by three points in repair. Spares, fill
# and decap do not count.
proc check_utilization {} {
    global level utilization
    set block [block_of_design]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[is_spare $inst] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set core [$block getCoreArea]
    set share [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
    if {$level eq "lane"} {
        # A routed lane (CHECK_FINAL=1) also holds the hold buffers and the
        # clock tree, and takes the window of the lane utilization target
        # check, 55% to 60%.
        set target [expr {100.0 * $utilization}]
        if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"} {
            lassign {-1.0 4.0} below above
        } else {
            lassign {-0.5 3.0} below above
        }
        verdict utilization [expr {$share >= $target + $below && $share <= $target + $above}] \
            [format "%.2f%% (target %.0f%%, %+.1f to %+.1f points)" $share $target $below $above]
    } else {
        verdict utilization 1 [format "%.1f%% (no target at the top)" $share]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell within a macro's halo, and at the top none over a lane. The
# channels between lanes hold at most the limit.
proc check_keepouts {} {
    global level macro_halo channel_limit lane_master
    set block [block_of_design]
    set zones {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend zones [grow [box_um [$inst getBBox]] [expr {$macro_halo - 0.01}]]
        }
    }
    set inside 0
    set example ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_spare $inst]} continue
        set box [box_um [$inst getBBox]]
        foreach zone $zones {
            if {[overlaps $box $zone]} {
                incr inside
                set example [$inst getName]
                break
            }
        }
    }
    verdict keepouts [expr {$inside == 0}] "$inside cells in macro halos $example"

    if {$level eq "top"} {
        foreach side {west east} {
            set boxes {}
            foreach lane [find_instances $lane_master] {
                set box [box_um [$lane getBBox]]
                set die [box_um [$block getDieArea]]
                set on_west [expr {[lindex $box 0] < [lindex $die 2] / 2}]
                if {($side eq "west") == $on_west} {
                    lappend boxes $box
                }
            }
            set boxes [lsort -real -index 1 $boxes]
            set channel [expr {[lindex $boxes 1 1] - [lindex $boxes 0 3]}]
            verdict channel_$side [expr {$channel <= $channel_limit + 1e-6}] \
                [format "%.2f um (limit %.1f)" $channel $channel_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Macro places and orientations
# ----------------------------------------------------------------------------
proc check_macros {} {
    global level sram_column lane_places lane_master
    set block [block_of_design]
    set die [box_um [$block getDieArea]]
    set core [box_um [$block getCoreArea]]
    set bad {}
    if {$level eq "lane"} {
        foreach {master orientation} $sram_column {
            set macro [find_macro $master]
            set box [box_um [$macro getBBox]]
            if {[$macro getOrient] ne $orientation} {
                lappend bad "$master [$macro getOrient]"
            }
            if {abs([lindex $box 0] - [lindex $core 0]) > 0.1} {
                lappend bad "$master off the west edge"
            }
        }
    } else {
        set middle [expr {[lindex $die 2] / 2}]
        foreach {name side row orientation} $lane_places {
            set lane [$block findInst $name]
            lassign [box_um [$lane getBBox]] x0 y0 x1 y1
            set west [expr {$x1 < $middle}]
            set north [expr {$y0 > [lindex $die 3] / 2}]
            if {[$lane getOrient] ne $orientation || $west != ($side eq "west") || $north != ($row eq "north")} {
                lappend bad "$name [$lane getOrient] at $x0 $y0"
            }
        }
        # Each SRAM's pins (the west edge of its LEF) face the centre line.
        foreach master {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
            foreach macro [find_instances $master] {
                lassign [box_um [$macro getBBox]] x0 y0 x1 y1
                set wanted [expr {($x0 + $x1) / 2 < $middle ? "MY" : "R0"}]
                if {[$macro getOrient] ne $wanted} {
                    lappend bad "[$macro getName] [$macro getOrient]"
                }
            }
        }
    }
    verdict macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "as planned"}]
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
proc edge_of {shape die} {
    lassign $shape layer x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    if {abs($x0 - $dx0) < 1e-3} { return west }
    if {abs($x1 - $dx1) < 1e-3} { return east }
    if {abs($y0 - $dy0) < 1e-3} { return south }
    if {abs($y1 - $dy1) < 1e-3} { return north }
    return inside
}

proc check_pins {} {
    global level pin_layers west_pin_layers edge_pin_layers lane_master
    set block [block_of_design]
    set die [box_um [$block getDieArea]]
    set bad {}
    set window_pins {}

    if {$level eq "top"} {
        set lanes {}
        foreach lane [find_instances $lane_master] {
            lappend lanes [box_um [$lane getBBox]]
        }
        set west_lanes [lsort -real -index 1 [lmap box $lanes {expr {[lindex $box 0] < 1e-3 ? $box : [continue]}}]]
        set window [list [lindex $west_lanes 0 3] [lindex $west_lanes 1 1]]
        set spine [list [lindex [lsort -real -index 2 $lanes] 0 2] [lindex [lsort -real -index 0 $lanes] end 0]]
    }

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach shape [pin_shapes $bterm] {
            set layer [lindex $shape 0]
            set edge [edge_of $shape $die]
            if {$level eq "lane"} {
                if {$supply} {
                    if {$layer ne "M6"} { lappend bad "$name on $layer" }
                } elseif {$edge ne "east" || $layer ni $pin_layers} {
                    lappend bad "$name $edge $layer"
                }
                continue
            }
            if {$supply} continue
            set middle_y [expr {([lindex $shape 2] + [lindex $shape 4]) / 2}]
            set middle_x [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
            if {[string match smp_* $name]} {
                if {$edge ne "west" || $layer ni $west_pin_layers \
                        || $middle_y < [lindex $window 0] || $middle_y > [lindex $window 1]} {
                    lappend bad "$name $edge $layer [format %.3f $middle_y]"
                }
                lappend window_pins [list $layer $middle_y]
            } else {
                set wanted [expr {[string match axi_* $name] ? "south" : "north"}]
                if {$edge ne $wanted || $layer ni $edge_pin_layers \
                        || $middle_x < [lindex $spine 0] || $middle_x > [lindex $spine 1]} {
                    lappend bad "$name $edge $layer"
                }
            }
        }
    }
    verdict pin_sides [expr {![llength $bad]}] \
        [expr {[llength $bad] ? "[llength $bad] misplaced, first [lindex $bad 0]" : "every port on its edge and layer"}]

    # One-track pitch in the west channel: every pin on a track of its
    # layer, no two on one track.
    if {$level eq "top"} {
        set tracks {}
        set off_track 0
        foreach entry $window_pins {
            lassign $entry layer y
            set grid [[block_of_design] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
            set pitch [microns [lindex [$grid getGridPatternY 0] 2]]
            set origin [microns [lindex [$grid getGridPatternY 0] 0]]
            set index [expr {($y - $origin) / $pitch}]
            if {abs($index - round($index)) > 0.01} {
                incr off_track
            }
            lappend tracks "$layer [expr {round($index)}]"
        }
        set shared [expr {[llength $tracks] - [llength [lsort -unique $tracks]]}]
        verdict west_window [expr {$off_track == 0 && $shared == 0}] \
            [format "%d pins in %.2f um, %d off track, %d sharing a track" [llength $window_pins] \
                [expr {[lindex $window 1] - [lindex $window 0]}] $off_track $shared]
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Settings and wires against the specification's top layers: no signal
# above the top layer, supply on M6 in a lane, and at the top no supply
# strap on M7 (it stays for signals over the lanes), only via landings.
proc check_layers {} {
    global level signal_layers
    set block [block_of_design]
    set top_layer [limit_of top_layer]
    set supply_layer [limit_of top_supply_layer]
    set bad {}

    set highest [lindex [split $signal_layers -] 1]
    if {[layer_level $highest] > [layer_level $top_layer]} {
        lappend bad "settings route signals to $highest"
    }
    foreach net [$block getNets] {
        set supply [$net isSpecial]
        set wire [$net getWire]
        if {!$supply && $wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT]} continue
                set layer [[$decoder getLayer] getName]
                if {[layer_level $layer] > [layer_level $top_layer]} {
                    lappend bad "[$net getName] on $layer"
                    break
                }
            }
        }
        if {!$supply} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set ok [expr {[layer_level $layer] <= [layer_level $supply_layer]}]
                # Landing pads of the stacked vias stay short.
                set length [microns [expr {max([$box getDX], [$box getDY])}]]
                if {$level eq "top" && $layer eq "M7" && $length > 2.0} {
                    set ok 0
                }
                if {!$ok} {
                    lappend bad "[$net getName] strap on $layer"
                    break
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach shape [pin_shapes $bterm] {
            if {[layer_level [lindex $shape 0]] > [layer_level $top_layer]} {
                lappend bad "[$bterm getName] pin on [lindex $shape 0]"
            }
        }
    }
    verdict layers [expr {![llength $bad]}] \
        [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "signals to $top_layer, supply to $supply_layer"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Loads of a net through repair buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# Follows one chain from its scan_in port. Gives the stages and the
# scan_out port it reaches, or the place where it stops.
proc trace_chain {port} {
    set stages {}
    set net [port_net $port]
    while {1} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    return [list $stages [$load getName]]
                }
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list $stages "[$inst getName]/$pin"]
            }
            if {$pin eq "SI"} {
                set next $inst
            }
        }
        if {$next eq "" || [llength $stages] > 100000} {
            return [list $stages "stops after [llength $stages] stages"]
        }
        lappend stages $next
        set net [[$next findITerm QN] getNet]
    }
}

# The net that drives a net through buffers. Repair may string a dozen
# buffers on a port path (ten on one 8K60 scan output), more than the
# flow's own source_net follows, so the check follows up to 64.
proc chain_source_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "more than 64 buffers behind [$net getName]"
}

proc check_chains {} {
    global level scan_chains top_chain_bits lane_master async_inputs
    set block [block_of_design]
    set bad {}
    set lengths {}
    set on_chain {}

    if {$level eq "lane"} {
        set bits {}
        for {set bit 0} {$bit < $scan_chains} {incr bit} {
            lappend bits $bit
        }
    } else {
        set bits $top_chain_bits
        set index 0
        foreach lane [find_instances $lane_master] {
            for {set chain 0} {$chain < 4} {incr chain} {
                lassign [trace_chain scan_in\[$index\]] stages end
                if {[llength $stages] || $end ne "[$lane getName]/scan_in\[$chain\]"} {
                    lappend bad "scan_in\[$index\] reaches $end"
                }
                set out [chain_source_net [port_net scan_out\[$index\]]]
                if {$out ne [[$lane findITerm scan_out\[$chain\]] getNet]} {
                    lappend bad "scan_out\[$index\] is not [$lane getName] chain $chain"
                }
                incr index
            }
        }
    }

    foreach bit $bits {
        lassign [trace_chain scan_in\[$bit\]] stages end
        if {$end ne "scan_out\[$bit\]"} {
            lappend bad "chain $bit ends at $end"
        }
        lappend lengths [llength $stages]
        lappend on_chain {*}$stages
    }

    set flops [scan_flops]
    set missing [expr {[llength $flops] - [llength [lsort -unique $on_chain]]}]
    set twice [expr {[llength $on_chain] - [llength [lsort -unique $on_chain]]}]
    if {$missing} { lappend bad "$missing scan flops on no chain" }
    if {$twice} { lappend bad "$twice flops on two chains" }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { lappend bad "chain lengths $lengths" }

    # Plain flops: only the synchronizer stages of asynchronous inputs
    set allowed {}
    if {$level eq "top"} {
        set allowed [lmap inst [synchronizer_flops $async_inputs] {$inst getName}]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master] \
                && ![is_spare $inst] && [$inst getName] ni $allowed} {
            lappend bad "[$inst getName] ($master) is no scan flop"
        }
    }
    verdict chains [expr {![llength $bad]}] \
        [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "[llength $bits] chains of $lengths flops"}]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Counted only. A spare in a macro halo is listed, since the checks above
# skip the spares.
proc check_spares {} {
    global macro_halo
    set block [block_of_design]
    set zones {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend zones [grow [box_um [$inst getBBox]] [expr {$macro_halo - 0.01}]]
        }
    }
    set cells 0
    set flops 0
    set area 0.0
    set clusters {}
    set inside {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        incr cells
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match DFF* [$master getName]]} {
            incr flops
        }
        if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} {
            dict set clusters $number 1
        }
        set box [box_um [$inst getBBox]]
        foreach zone $zones {
            if {[overlaps $box $zone]} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    verdict spares 1 [format "%d cells in %d clusters, %d flops, %.2f um2, %d in macro halos %s" \
                          $cells [dict size $clusters] $flops $area [llength $inside] [lindex $inside 0]]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
proc run_checks {} {
    set ::results {}
    check_utilization
    check_keepouts
    check_macros
    check_pins
    check_layers
    check_chains
    check_spares
    return $::results
}

proc print_results {title results} {
    puts "\n$title"
    foreach row $results {
        puts [format "  %-14s %-5s %s" {*}$row]
    }
}

proc failed {results} {
    return [lmap row $results {expr {[lindex $row 1] eq "FAIL" ? [lindex $row 0] : [continue]}}]
}

set clean [run_checks]
print_results "$design [file tail $db_file]" $clean
if {[llength [failed $clean]]} {
    exit 1
}
if {![info exists ::env(CHECK_SELF_TEST)] || !$::env(CHECK_SELF_TEST)} {
    exit 0
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Breaks the loaded design in five ways, each aimed at one check, and
# expects exactly those checks to fail.
set sram [lindex [[block_of_design] getInsts] 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram $inst
        break
    }
}
$sram setPlacementStatus PLACED
$sram setOrient R180

set stray [lindex [$block getBTerms] 0]
place_pin -pin_name [$stray getName] -layer M4 -location {0 20} -force_to_die_boundary

set victim [lindex [scan_flops] 0]
[$victim findITerm SI] disconnect

set crowd [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] end]
$crowd setLocation [expr {[[$sram getBBox] xMin] + 1000}] [expr {[[$sram getBBox] yMin] + 1000}]

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M7] 0 0 1000 20000 STRIPE

set broken [failed [run_checks]]
print_results "self-test on a broken copy" $::results
set expected {keepouts macros pin_sides layers chains}
set missed {}
foreach check $expected {
    if {$check ni $broken} {
        lappend missed $check
    }
}
if {[llength $missed]} {
    puts "self-test: these checks passed a broken design: $missed"
    exit 1
}
puts "self-test: each check failed on its broken input"
exit 0
