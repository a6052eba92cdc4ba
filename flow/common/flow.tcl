# ============================================================================
# flow.tcl : procedures shared by the stage scripts of both levels
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set reports  $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells in three thresholds, the SRAMs of the level and any
# hardened block below it. Each corner reads its own Liberty. The SRAM views
# are typical only and serve every corner.
array set corner_tag {slow SS fast FF typical TT}

proc read_platform {macros {corners slow} {blocks {}}} {
    global platform corner_tag

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach {block view} $blocks {
        read_lef $view.lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        set tag $corner_tag($corner)
        foreach vt {RVT LVT SLVT} {
            foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                               AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                               SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
        foreach {block view} $blocks {
            read_liberty -corner $corner ${view}_$corner.lib
        }
    }
}

# The cells that synthesis bars stay barred in repair: fractional drives
# (pin crowding), flops without a scan twin, and flops outside LVT.
proc set_cell_choice {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG*
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
}

# Wire values of the kit, and the routing layers of the level. Clock nets
# take the signal layers unless given their own.
proc set_wires {signal_layers {clock_layers ""}} {
    global platform
    source $platform/setRC.tcl
    if {$clock_layers eq ""} {
        set clock_layers $signal_layers
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
proc open_stage {name} {
    global build
    read_db $build/$name.odb
}

# The database goes on to the next stage, the DEF to other tools.
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Tool settings kept apart from the flow, sourced where the folder has them
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc block_of_design {} {
    return [[[ord::get_db] getChip] getBlock]
}

# The one instance of a master, wherever the wrappers put it
proc find_macro {master} {
    set found {}
    foreach inst [[block_of_design] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance of $master, found [llength $found]"
    }
    return [lindex $found 0]
}

# Every instance of a master, sorted by name
proc find_instances {master} {
    set found {}
    foreach inst [[block_of_design] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Spare cells and the REVISION partner ties share one prefix
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# Snaps a length up to a whole number of steps
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Port names of a pin plan, bus bits from the highest index down
proc ports_of {names} {
    set block [block_of_design]
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} {
            error "pin plan names $name, which is no port"
        }
        foreach bit [lsort -integer -decreasing -index 0 $bits] {
            lappend found [lindex $bit 1]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spreads ports evenly along one edge, from 'first' to 'last' (um along the
# edge), cycling through the layers. 'edge_at' is the edge's x (east, west)
# or y (north, south).
proc place_pin_span {ports edge edge_at first last layers} {
    set step [expr {($last - $first) / double([llength $ports])}]
    set along [expr {$first + $step / 2}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$edge in {east west}} {
            set location [list $edge_at $along]
        } else {
            set location [list $along $edge_at]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
        incr index
    }
}

proc check_pins_placed {} {
    set unplaced {}
    foreach bterm [[block_of_design] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        error "ports left out of the pin plan: $unplaced"
    }
}

# The generator fills the whole 96 nm height of an SRAM's M4 supply pin
# with the M4 of its M4-M5 vias, and M4.W.3 forbids a height that is an even
# multiple of 24 nm. Each such via inside an SRAM is drawn again as one cut
# (as wide as the strap) with 24 nm of M4 above and below, a landing 72 nm
# tall in the middle of the pin. Two cut rows need 81 nm, and no legal
# height under 96 nm holds them.
proc redraw_sram_landings {masters strap_width} {
    set tech  [[ord::get_db] getTech]
    set block [block_of_design]

    set landing [odb::dbVia_create $block sram_via4_5_216_72]
    $landing setViaGenerateRule [$tech findViaGenerateRule M5_M4widePWR0p864]
    set params [$landing getViaParams]
    $params setBottomLayer [$tech findLayer M4]
    $params setCutLayer    [$tech findLayer V4]
    $params setTopLayer    [$tech findLayer M5]
    $params setXCutSize    [dbu $strap_width]
    $params setYCutSize    [dbu 0.024]
    $params setYBottomEnclosure [dbu 0.024]
    $params setNumCutRows  1
    $params setNumCutCols  1
    $landing setViaParams $params

    set outlines {}
    foreach master $masters {
        foreach inst [find_instances $master] {
            lappend outlines [$inst getBBox]
        }
    }

    set redrawn 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            set generated {}
            foreach box [$wire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {[[[$box getBlockVia] getBottomLayer] getName] ne "M4"} continue
                lassign [$box getViaXY] x y
                foreach outline $outlines {
                    if {$x > [$outline xMin] && $x < [$outline xMax] &&
                        $y > [$outline yMin] && $y < [$outline yMax]} {
                        lappend generated $box
                        break
                    }
                }
            }
            foreach box $generated {
                lassign [$box getViaXY] x y
                odb::dbSBox_create $wire $landing $x $y [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr redrawn
            }
        }
    }
    if {$redrawn == 0} {
        error "no grid via found on the SRAM pins"
    }
    puts "SRAM via landings redrawn: $redrawn"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Cells that only fill rows or tie wells
proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Setup slack, cells, area and threshold mix of a stage, in ps and um2.
# Macros, taps, fillers and decaps are not counted as cells.
proc report_stage {name} {
    global reports
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [[block_of_design] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set handle [open $reports/$name.summary w]
    puts $handle [format "%-14s %10.1f" wns_ps [expr {min(0.0, [worst_slack -max])}]]
    puts $handle [format "%-14s %10.1f" tns_ps [total_negative_slack -max]]
    puts $handle [format "%-14s %10.1f" worst_ps [worst_slack -max]]
    puts $handle [format "%-14s %10d" cells $cells]
    puts $handle [format "%-14s %10.1f" cell_area_um2 $area]
    puts $handle [format "%-14s %10.1f" slvt_pct [expr {100.0 * $slvt / max(1, $cells)}]]
    close $handle
    report_design_area > $reports/$name.area
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/$name.paths
}

# Setup and hold at every corner of the session, and the hold buffers that
# repair added, in ps and um2
proc report_hold {name} {
    global reports
    set cell_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [[block_of_design] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set handle [open $reports/$name.corners w]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        puts $handle [format "%-8s setup %8.1f  hold %8.1f  hold tns %10.1f" $corner \
                          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
                          [total_negative_slack -min -corner $corner]]
    }
    puts $handle [format "%-14s %10d" hold_buffers $hold_cells]
    puts $handle [format "%-14s %10.1f" hold_area_um2 $hold_area]
    puts $handle [format "%-14s %10.2f" hold_area_pct [expr {100.0 * $hold_area / $cell_area}]]
    close $handle
}
