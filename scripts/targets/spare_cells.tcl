# ============================================================================
# spare_cells.tcl : spare cell measures of a loaded layout
# ============================================================================

namespace eval spare {
    # Cells of one cluster, by kind of master
    variable mix {
        INV 2  BUF 1  NAND2 1  NOR2 1  AND4 2  OR4 2  AOI22 1  OAI22 1  XOR2 1
        DFFHQN 2  TIELO 1  TIEHI 1
    }

    # Limits in um and percent
    variable area_low       0.75
    variable area_high      1.50
    variable distance_limit 20.0
    variable unit_reach     15.0
    variable eco_reach      25.0
    variable eco_wide       10
    variable eco_two_input   2
    variable eco_inverter    1
    # Both ties of a REVISION bit must stay within one short wire of the
    # read data gate, so that a metal change of the bit is one via and one
    # wire of a few tracks.
    variable revision_reach  5.0
    # Halo of every macro in both floorplans
    variable halo            2.0
    variable register_file   [file normalize [file dirname [info script]]/../../rtl/top/register_port.sv]

    # Units at the top that need two clusters near their registers, with
    # the registers that their centre leaves out, as the spare stage does
    variable top_units {
        register_port     u_register_port.                    {*axi_errors*}
        axi_master        u_block_writer.u_axi_write_master.  {}
        input_distributor u_input_distributor.                {}
    }

    variable report {}
}

# ----------------------------------------------------------------------------
# Names, kinds and places
# ----------------------------------------------------------------------------
# Names as synthesis wrote them, without the escapes of the database
proc spare::plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc spare::kind {master_name} {
    if {[regexp {^([A-Z]+[0-9]*)x(p?[0-9]+)_} $master_name -> kind]} {
        return $kind
    }
    return $master_name
}

proc spare::is_flop {master_name} {
    return [regexp {^(DFF|SDF)} $master_name]
}

proc spare::is_tie {kind} {
    return [expr {$kind in {TIELO TIEHI}}]
}

# Every standard cell but taps, fillers and decaps
proc spare::is_standard {master} {
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc spare::um {value} {
    variable dbu
    return [expr {$value / $dbu}]
}

proc spare::centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc spare::manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spare::box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc spare::grown {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc spare::inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc spare::mean {points} {
    if {![llength $points]} {
        error "no points to average"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc spare::xy {point} {
    return [format "(%.2f, %.2f)" {*}$point]
}

proc spare::note {line} {
    variable report
    lappend report $line
}

# Input pins on a net other than the given pin, and ports
proc spare::loads {net {except ""}} {
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $except && [$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc spare::signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set io [[$iterm getMTerm] getIoType]
        if {($direction eq "input" && $io eq "INPUT") || ($direction eq "output" && $io eq "OUTPUT")} {
            lappend found $iterm
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------
proc spare::any {block} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc spare::collect {block level} {
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]
    variable clusters  [dict create]
    variable partners  [dict create]
    variable strays    {}
    variable spares    {}
    variable logic     {}
    variable registers {}
    variable standard_area 0.0
    variable spare_area    0.0
    variable macros    {}
    variable core      [list [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] yMin]] \
                            [um [[$block getCoreArea] xMax]] [um [[$block getCoreArea] yMax]]]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [plain_name $inst]
        if {[$master isBlock]} {
            lappend macros $inst
        }
        if {![is_standard $master]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {![string match spare_* $name]} {
            set standard_area [expr {$standard_area + $area}]
            lappend logic $inst
            if {[is_flop [$master getName]]} {
                lappend registers $inst
            }
            continue
        }
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
        if {[regexp {^spare_c([0-9]+)_[a-z0-9]+$} $name -> number]} {
            dict lappend clusters [scan $number %d] $inst
        } elseif {$level eq "top" && [regexp {^spare_revision_([0-7])$} $name -> bit]} {
            dict lappend partners $bit $inst
        } else {
            lappend strays $name
        }
    }
    if {$standard_area <= 0.0} {
        error "the layout holds no standard cells"
    }

    variable centroids [dict create]
    dict for {number members} $clusters {
        dict set centroids $number [mean [lmap inst $members {centre $inst}]]
    }
}

# Distances from a point to every cluster centroid, nearest first
proc spare::cluster_distances {point} {
    variable centroids
    set found {}
    dict for {number centroid} $centroids {
        lappend found [list $number [manhattan $point $centroid]]
    }
    return [lsort -real -index 1 $found]
}

proc spare::registers_under {prefix {excluded {}}} {
    variable registers
    set found {}
    foreach inst $registers {
        set name [plain_name $inst]
        if {![string match *$prefix* $name]} continue
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
# Each returns {figure pass}, and an error where it cannot measure.
proc spare::measure_clusters {} {
    variable clusters
    variable centroids
    set totals [dict create]
    note "Clusters (centroid in um, cells by kind of master)"
    foreach number [lsort -integer [dict keys $clusters]] {
        set kinds [dict create]
        foreach inst [dict get $clusters $number] {
            dict incr kinds [kind [[$inst getMaster] getName]]
            dict incr totals [kind [[$inst getMaster] getName]]
        }
        set text [join [lmap {kind count} $kinds {string cat "$kind $count"}] ", "]
        note [format "  c%-4d %-20s %2d cells  %s" $number [xy [dict get $centroids $number]] \
                  [llength [dict get $clusters $number]] $text]
    }
    note "Cells by kind: [join [lmap {kind count} $totals {string cat "$kind $count"}] {, }]"
    set count [dict size $clusters]
    return [list $count [expr {$count >= 1}]]
}

# Clusters whose kinds differ from the planned mix, and spares named apart
# from the clusters and REVISION partners
proc spare::measure_mix {} {
    variable clusters
    variable mix
    variable strays
    set faults 0
    dict for {number members} $clusters {
        set kinds [dict create]
        foreach inst $members {
            dict incr kinds [kind [[$inst getMaster] getName]]
        }
        set wanted [dict create {*}$mix]
        if {[lsort -stride 2 $kinds] ne [lsort -stride 2 $wanted]} {
            note "  cluster c$number differs from the mix: $kinds"
            incr faults
        }
    }
    foreach name $strays {
        note "  $name is no cluster cell or REVISION partner"
        incr faults
    }
    return [list $faults [expr {$faults == 0}]]
}

proc spare::measure_area {} {
    variable spare_area
    variable standard_area
    variable area_low
    variable area_high
    set share [expr {100.0 * $spare_area / $standard_area}]
    note [format "Spare area %.2f um2 over %.2f um2 of other standard cells: %.3f%%" \
              $spare_area $standard_area $share]
    return [list [format %.3f $share] [expr {$share >= $area_low && $share <= $area_high}]]
}

# The region whose logic a cluster must be near: the core in a lane, and at
# the top the spine, which runs between the lanes' facing edges over the
# core's height. Cells in the channels beside the spine are left out there.
# Regions whose logic cells must lie within the distance limit of a
# cluster: the lane's core, or the top's two spine strips, from the lanes'
# spine-side edges to the outer edges of the spine SRAMs. The top's centre,
# between the SRAM columns, is measured and reported apart, without a limit.
proc spare::measured_region {level} {
    variable core
    variable macros
    if {$level eq "lane"} {
        return [list [list $core] "the core [format {(%.2f, %.2f) to (%.2f, %.2f)} {*}$core]" {}]
    }
    set lanes {}
    set srams {}
    foreach inst $macros {
        if {[regexp {^u_lane[0-9]+$} [plain_name $inst]]} {
            lappend lanes [box $inst]
        } else {
            lappend srams [box $inst]
        }
    }
    set middle [expr {([lindex $core 0] + [lindex $core 2]) / 2.0}]
    set west {}
    set east {}
    foreach lane $lanes {
        if {([lindex $lane 0] + [lindex $lane 2]) / 2.0 < $middle} {
            lappend west [lindex $lane 2]
        } else {
            lappend east [lindex $lane 0]
        }
    }
    if {[llength $west] != 2 || [llength $east] != 2} {
        error "[llength $west] west and [llength $east] east lanes, two of each expected"
    }
    if {![llength $srams]} {
        error "no spine SRAM found"
    }
    set sram_west [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 0}]]
    set sram_east [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 2}]]
    set strips [list [list [tcl::mathfunc::max {*}$west] [lindex $core 1] $sram_west [lindex $core 3]] \
                     [list $sram_east [lindex $core 1] [tcl::mathfunc::min {*}$east] [lindex $core 3]]]
    set centre [list $sram_west [lindex $core 1] $sram_east [lindex $core 3]]
    set text [join [lmap strip $strips {format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$strip}] " and "]
    return [list $strips "the spine strips, $text" $centre]
}

proc spare::measure_distance {level} {
    variable logic
    variable centroids
    variable distance_limit
    variable macros
    variable halo
    if {![dict size $centroids]} {
        error "no cluster to measure from"
    }
    lassign [measured_region $level] regions text centre_region
    set halos [lmap inst $macros {grown [box $inst] $halo}]
    set points [dict values $centroids]
    set measured {}
    set apart {}
    set outside 0
    set in_halo 0
    foreach inst $logic {
        set point [centre $inst]
        set in_region 0
        foreach region $regions {
            if {[inside $point $region]} {
                set in_region 1
            }
        }
        if {!$in_region} {
            incr outside
            if {$centre_region ne "" && [inside $point $centre_region]} {
                lappend apart [list $inst [lindex [lsort -real [lmap centroid $points {manhattan $point $centroid}]] 0]]
            }
            continue
        }
        set near_macro 0
        foreach zone $halos {
            if {[inside $point $zone]} {
                set near_macro 1
                break
            }
        }
        if {$near_macro} {
            incr in_halo
            continue
        }
        lassign $point x y
        set nearest 1e9
        foreach centroid $points {
            set distance [expr {abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        lappend measured [list $inst $nearest]
    }
    if {![llength $measured]} {
        error "no logic cell lies in $text"
    }
    set measured [lsort -real -decreasing -index 1 $measured]
    note "Region: $text, cells within $halo um of a macro aside"
    note [format "  %d logic cells measured, %d in macro halos, %d outside the region" \
              [llength $measured] $in_halo $outside]
    note "  Distance is Manhattan, from the cell's centre to the centroid of the nearest cluster."
    foreach entry [lrange $measured 0 4] {
        lassign $entry inst distance
        note [format "  %-50s %-20s %6.2f um" [plain_name $inst] [xy [centre $inst]] $distance]
    }
    if {[llength $apart]} {
        set apart [lsort -real -decreasing -index 1 $apart]
        lassign [lindex $apart 0] inst distance
        note [format "  Spine centre, without a limit: %d logic cells, largest distance %.2f um at %s %s" \
                  [llength $apart] $distance [plain_name $inst] [xy [centre $inst]]]
    }
    set worst [lindex $measured 0 1]
    return [list [format %.2f $worst] [expr {$worst <= $distance_limit}]]
}

# Every input of a cluster's gates and flops on the net of the cluster's
# tie-low, which reaches nothing else. The tie-high drives nothing.
proc spare::measure_inputs {} {
    variable clusters
    set faults 0
    dict for {number members} $clusters {
        set low_nets {}
        set high_nets {}
        foreach inst $members {
            set kind [kind [[$inst getMaster] getName]]
            if {![is_tie $kind]} continue
            foreach iterm [signal_iterms $inst output] {
                if {$kind eq "TIELO" && [$iterm getNet] ne "NULL"} {
                    lappend low_nets [$iterm getNet]
                } elseif {$kind eq "TIEHI"} {
                    lappend high_nets $iterm
                }
            }
        }
        if {[llength $low_nets] != 1} {
            note "  cluster c$number has [llength $low_nets] tie-low nets, one expected"
            incr faults
            continue
        }
        set low [lindex $low_nets 0]
        foreach inst $members {
            if {[is_tie [kind [[$inst getMaster] getName]]]} continue
            foreach iterm [signal_iterms $inst input] {
                set net [$iterm getNet]
                set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
                if {$net eq "NULL"} {
                    note "  $pin is unconnected"
                    incr faults
                } elseif {$net ne $low} {
                    note "  $pin is on [$net getName], not on the tie-low net [$low getName]"
                    incr faults
                }
            }
        }
        foreach load [loads $low] {
            if {[string match *dbBTerm* $load]} {
                note "  tie net [$low getName] reaches port [$load getName]"
                incr faults
            } elseif {[$load getInst] ni $members} {
                note "  tie net [$low getName] reaches [plain_name [$load getInst]]"
                incr faults
            }
        }
        foreach iterm $high_nets {
            set count [llength [loads [$iterm getNet] $iterm]]
            if {$count} {
                note "  tie-high of cluster c$number drives $count loads on [[$iterm getNet] getName]"
                incr faults
            }
        }
    }
    return [list $faults [expr {$faults == 0}]]
}

# Outputs of gates, flops and REVISION partners drive nothing. The cluster
# ties drive the cluster's own inputs and are judged with the inputs.
proc spare::measure_outputs {} {
    variable spares
    set faults 0
    foreach inst $spares {
        set name [plain_name $inst]
        set kind [kind [[$inst getMaster] getName]]
        if {[is_tie $kind] && ![string match spare_revision_* $name]} continue
        foreach iterm [signal_iterms $inst output] {
            set count [llength [loads [$iterm getNet] $iterm]]
            if {$count} {
                note "  $name/[[$iterm getMTerm] getName] drives $count loads on [[$iterm getNet] getName]"
                incr faults
            }
        }
    }
    return [list $faults [expr {$faults == 0}]]
}

# Nets of the scan chains: those of every design SI pin, of the scan ports
# and of the lanes' scan pins, each followed back through the repair
# buffers and inverters to the net that drives it
proc spare::chain_nets {block} {
    set starts {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set block_master [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($block_master && [regexp {^scan_(in|out)} $pin])} {
                lappend starts [$iterm getNet]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_(in|out)} [$bterm getName]]} {
            lappend starts [$bterm getNet]
        }
    }
    set found [dict create]
    foreach net $starts {
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            if {[dict exists $found $net]} break
            dict set found $net 1
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return [dict keys $found]
}

# No pin of a spare, its flops' D and CLK among them, on a chain net
proc spare::measure_scan {block} {
    variable spares
    set nets [chain_nets $block]
    if {![llength $nets]} {
        error "no scan chain is found"
    }
    set chain [dict create]
    foreach net $nets {
        dict set chain $net 1
    }
    set faults 0
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $chain $net]} {
                note "  [plain_name $inst]/[[$iterm getMTerm] getName] is on chain net [$net getName]"
                incr faults
            }
        }
    }
    note "  [llength $nets] chain nets, [llength $spares] spares looked at"
    return [list $faults [expr {$faults == 0}]]
}

# A DEF has no dont_touch, so it is judged only where the database keeps it.
proc spare::measure_placement {dont_touch_kept} {
    variable spares
    set faults 0
    foreach inst $spares {
        set name [plain_name $inst]
        set status [$inst getPlacementStatus]
        set flop [is_flop [[$inst getMaster] getName]]
        if {$status ni {FIRM LOCKED}} {
            note "  $name is $status"
            incr faults
        }
        if {$dont_touch_kept && !$flop && ![$inst isDoNotTouch]} {
            note "  $name is not dont_touch"
            incr faults
        }
    }
    if {!$dont_touch_kept} {
        note "  dont_touch is not held in a DEF and was not judged"
    }
    return [list $faults [expr {$faults == 0}]]
}

# The nearest clusters to a unit's registers. Gives the distance of the
# cluster of the given rank (1 the nearest).
proc spare::measure_unit {label prefix rank {excluded {}}} {
    variable unit_reach
    set found [registers_under $prefix $excluded]
    if {![llength $found]} {
        error "no register of $prefix is found"
    }
    set points [lmap inst $found {centre $inst}]
    set centroid [mean $points]
    # The unit's centre is its register with the most of the unit's
    # registers within the reach, ties to the one nearest the mean: a unit
    # spread over the die has its mean where it has no registers.
    set best {}
    foreach point $points {
        set near 0
        foreach other $points {
            if {[manhattan $point $other] <= $unit_reach} {
                incr near
            }
        }
        set distance [manhattan $point $centroid]
        if {$best eq "" || $near > [lindex $best 0]
                || ($near == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $near $distance $point]
        }
    }
    lassign $best near - centre
    set distances [cluster_distances $centre]
    if {[llength $distances] < $rank} {
        error "[llength $distances] clusters, $rank needed near $label"
    }
    set shown [lrange $distances 0 [expr {$rank + 1}]]
    note [format "%s: %d registers, mean %s; centre %s with %d registers within %.1f um; nearest clusters %s" \
              $label [llength $found] [xy $centroid] [xy $centre] $near $unit_reach \
              [join [lmap entry $shown {format "c%d %.2f um" {*}$entry}] ", "]]
    set distance [lindex $distances [expr {$rank - 1}] 1]
    return [list [format %.2f $distance] [expr {$distance <= $unit_reach}]]
}

# Two ties a REVISION bit: the design's and a partner of the other value,
# abutting in one row, both fixed, beside the read data gate that the
# design's tie drives
proc spare::measure_revision {block} {
    variable partners
    variable revision_reach
    set designs [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_register_port\.u_revision\.g_bit\[([0-7])\]\.g_(high|low)\.u_tie$} \
                 [plain_name $inst] -> bit value]} {
            dict lappend designs $bit [list $inst $value]
        }
    }
    set good 0
    note "REVISION ties"
    for {set bit 0} {$bit < 8} {incr bit} {
        set faults {}
        set text ""
        if {![dict exists $designs $bit] || [llength [dict get $designs $bit]] != 1} {
            lappend faults "[expr {[dict exists $designs $bit] ? [llength [dict get $designs $bit]] : 0}] design ties"
        }
        if {![dict exists $partners $bit]} {
            lappend faults "no partner spare_revision_$bit"
        }
        if {![llength $faults]} {
            lassign [lindex [dict get $designs $bit] 0] design value
            set partner [lindex [dict get $partners $bit] 0]
            set design_kind [kind [[$design getMaster] getName]]
            set partner_kind [kind [[$partner getMaster] getName]]
            set wanted [expr {$value eq "high" ? "TIEHI" : "TIELO"}]
            set other [expr {$value eq "high" ? "TIELO" : "TIEHI"}]
            if {$design_kind ne $wanted} {
                lappend faults "design tie is $design_kind"
            }
            if {$partner_kind ne $other} {
                lappend faults "partner is $partner_kind"
            }
            foreach inst [list $design $partner] {
                if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                    lappend faults "[plain_name $inst] is [$inst getPlacementStatus]"
                }
            }
            set one [$design getBBox]
            set two [$partner getBBox]
            set abut [expr {[$one xMax] == [$two xMin] || [$two xMax] == [$one xMin]}]
            if {[$one yMin] != [$two yMin] || !$abut} {
                lappend faults "ties do not abut in one row"
            }
            set gates {}
            foreach iterm [signal_iterms $design output] {
                lappend gates {*}[loads [$iterm getNet] $iterm]
            }
            set nearest ""
            set reach 1e9
            foreach gate $gates {
                if {[string match *dbBTerm* $gate]} continue
                set point [centre [$gate getInst]]
                set distance [expr {max([manhattan $point [centre $design]], [manhattan $point [centre $partner]])}]
                if {$distance < $reach} {
                    set reach $distance
                    set nearest [$gate getInst]
                }
            }
            if {$nearest eq ""} {
                lappend faults "design tie drives no gate"
            } else {
                set text [format "%s %s, gate %s at %.2f um" [plain_name $design] [xy [centre $design]] \
                              [plain_name $nearest] $reach]
                if {$reach > $revision_reach} {
                    lappend faults [format "gate %.2f um away" $reach]
                }
            }
        }
        if {![llength $faults]} {
            incr good
        }
        note [format "  bit %d %-4s %s%s" $bit [expr {[llength $faults] ? "FAIL" : "pass"}] $text \
                  [expr {[llength $faults] ? " ([join $faults {, }])" : ""}]]
    }
    return [list $good [expr {$good == 8}]]
}

# The register that the register port reads at AXI_ERRORS, and its width,
# from the RTL
proc spare::counter_register {} {
    variable register_file
    set handle [open $register_file r]
    set text [read $handle]
    close $handle
    if {![regexp {AXI_ERRORS_IDX\s*:\s*read_value\s*=\s*(\w+)\s*;} $text -> name]} {
        error "$register_file reads no register at AXI_ERRORS_IDX"
    }
    if {![regexp "logic\\s*\\\[(\\d+):0\\\]\\s*$name\\s*;" $text -> msb]} {
        error "$register_file declares no vector $name"
    }
    return [list $name [expr {$msb + 1}]]
}

# Spare gates near the AXI_ERRORS flops, which a metal-only saturation of
# the counter needs. Gives {wide two_input inverter}.
proc spare::eco_readiness {} {
    variable clusters
    variable eco_reach
    lassign [counter_register] register width
    set flops {}
    set bits {}
    foreach inst [registers_under u_register_port.$register] {
        if {[regexp "^u_register_port\\.$register\\\[(\\d+)\\\]" [plain_name $inst] -> bit]} {
            lappend flops $inst
            lappend bits $bit
        }
    }
    if {[llength [lsort -unique $bits]] != $width || [llength $flops] != $width} {
        error "[llength $flops] flops of u_register_port.$register on [llength [lsort -unique $bits]] bits, $width expected"
    }
    set centroid [mean [lmap inst $flops {centre $inst}]]
    set spread [tcl::mathfunc::max {*}[lmap inst $flops {manhattan [centre $inst] $centroid}]]
    set groups {AND4 wide OR4 wide NAND2 two_input NOR2 two_input XOR2 two_input INV inverter}
    set counts [dict create wide 0 two_input 0 inverter 0]
    set listed {}
    dict for {number members} $clusters {
        foreach inst $members {
            set kind [kind [[$inst getMaster] getName]]
            if {![dict exists $groups $kind]} continue
            set distance [manhattan [centre $inst] $centroid]
            if {$distance <= $eco_reach} {
                dict incr counts [dict get $groups $kind]
                lappend listed [list [plain_name $inst] [[$inst getMaster] getName] $distance]
            }
        }
    }
    note [format "ECO 2 readiness: spare gates within %.0f um of the centroid %s of the %d flops of u_register_port.%s (AXI_ERRORS)" \
              $eco_reach [xy $centroid] $width $register]
    note [format "  The farthest of those flops is %.2f um from their centroid." $spread]
    foreach entry [lsort -real -index 2 $listed] {
        note [format "  %-22s %-22s %6.2f um" {*}$entry]
    }
    note "  [dict get $counts wide] AND4 or OR4, [dict get $counts two_input] 2-input, [dict get $counts inverter] inverters"
    return $counts
}

# ----------------------------------------------------------------------------
# All measures of a level
# ----------------------------------------------------------------------------
# Figure names and limits of a level
proc spare::figures {level} {
    variable area_low
    variable area_high
    variable distance_limit
    variable unit_reach
    variable top_units
    variable eco_wide
    variable eco_two_input
    variable eco_inverter
    set rows [list clusters 1 mix 0 area [format %.2f-%.2f $area_low $area_high] distance $distance_limit \
                  inputs 0 outputs 0 scan 0 placement 0]
    if {$level eq "lane"} {
        lappend rows select_header $unit_reach
    } else {
        foreach {label prefix excluded} $top_units {
            lappend rows $label $unit_reach
        }
        lappend rows revision 8 eco2_wide $eco_wide eco2_two_input $eco_two_input eco2_inverter $eco_inverter
    }
    return $rows
}

# Rows of {figure value limit pass}. A figure that cannot be measured gives
# the value none and fails.
proc spare::measure {block level dont_touch_kept} {
    variable report {}
    variable top_units
    if {$level ni {lane top}} {
        error "level must be lane or top, not $level"
    }
    collect $block $level

    set values [dict create]
    set steps [list clusters measure_clusters mix measure_mix area measure_area distance [list measure_distance $level] \
                   inputs measure_inputs outputs measure_outputs scan [list measure_scan $block] \
                   placement [list measure_placement $dont_touch_kept]]
    if {$level eq "lane"} {
        lappend steps select_header [list measure_unit "select and header control" u_select_header. 1 \
                                          {*queue* *_data*}]
    } else {
        foreach {label prefix excluded} $top_units {
            lappend steps $label [list measure_unit $label $prefix 2 $excluded]
        }
        lappend steps revision [list measure_revision $block]
    }
    foreach {figure step} $steps {
        note "-- $figure"
        if {[catch {{*}$step} result]} {
            note "  cannot measure: $result"
            puts stderr "spares $figure: $result"
        } else {
            dict set values $figure $result
        }
    }
    if {$level eq "top"} {
        note "-- eco2"
        if {[catch {eco_readiness} counts]} {
            note "  cannot measure: $counts"
            puts stderr "spares eco2: $counts"
        } else {
            foreach {figure key} {eco2_wide wide eco2_two_input two_input eco2_inverter inverter} {
                set limit [dict get [figures top] $figure]
                dict set values $figure [list [dict get $counts $key] [expr {[dict get $counts $key] >= $limit}]]
            }
        }
    }

    set rows {}
    foreach {figure limit} [figures $level] {
        if {[dict exists $values $figure]} {
            lassign [dict get $values $figure] value pass
        } else {
            set value none
            set pass 0
        }
        lappend rows [list $figure $value $limit $pass]
    }
    return $rows
}
