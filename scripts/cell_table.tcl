# ============================================================================
# cell_table.tcl : cells by unit and by layout stage
# ============================================================================
# Run once for each stage database (CELL_DB, CELL_LIST), which writes that
# stage's instances to a list, and once more without a database (CELL_LISTS,
# CELL_TABLE), which writes the tables from the lists of every level.

# ----------------------------------------------------------------------------
# Kinds of cell
# ----------------------------------------------------------------------------
# Each layout step names the cells that it adds, so a cell's kind follows
# from its name, and from its master for ties and physical cells. Whatever
# matches no name kept the name that synthesis gave it.
set logic_kinds {
    synthesis  "Synthesized logic"
    tie        "Tie cells"
    port       "Port buffers"
    scan_port  "Scan port buffers"
    timing     "Placement and setup buffers (rebuffer)"
    electrical "Slew, load and length buffers"
    remap      "Remapped logic (setup repair)"
    trunk      "Clock trunk"
    balance    "Clock balance chains"
    tree       "Clock tree buffers"
    hold       "Hold buffers"
}
set physical_kinds {
    tap    "Tap cells"
    decap  "Decaps"
    filler "Fillers"
    spare  "Spare cells and REVISION partners"
}
set uncounted_kinds {tap decap filler spare}

proc cell_kind {name master} {
    if {[string match spare_* $name]} {
        return spare
    }
    switch -regexp -- $master {
        {^TAPCELL} { return tap }
        {^DECAP}   { return decap }
        {^FILLER}  { return filler }
    }
    switch -regexp -- $name {
        {^clock_delay_}                                                 { return balance }
        {^clock_(root|centre|west|east|spine|sram|branch\d+|lane\d+)$}  { return trunk }
        {^clkbuf_}                                                      { return tree }
        {^hold\d+$}                                                     { return hold }
        {^(input|output)\d+$}                                           { return port }
        {^port_buffer_\d+$}                                             { return port }
        {^scan_(in|out)_\d+_buffer$}                                    { return scan_port }
        {^rebuffer\d+$}                                                 { return timing }
        {^(load_slew|max_length)\d+$}                                   { return electrical }
        {^remap\d+$}                                                    { return remap }
    }
    if {[string match TIE* $master]} {
        return tie
    }
    return synthesis
}

proc is_register {master} {
    return [regexp {^(DFF|SDF)} $master]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# The unit of a named cell is its instance path without the cell itself, to
# two levels. Generate loops are no level of their own, and the wrappers of
# clock gates, synchronizers and SRAMs fold into the unit around them.
set unit_depth 2
if {[info exists ::env(CELL_UNIT_DEPTH)]} {
    set unit_depth $::env(CELL_UNIT_DEPTH)
}

proc unit_of_name {name} {
    global unit_depth
    set path [lrange [split [string map {\\ ""} $name] .] 0 end-1]
    set unit {}
    set loops {}
    set depth 0
    foreach part $path {
        if {[regexp {^g_\w+\[\d+\]$} $part]} {
            lappend loops [regsub {\[\d+\]$} $part {[*]}]
            continue
        }
        if {[regexp {(_gate|_sync)$|^u_(icg|macro|sram)$} $part] || $depth == $unit_depth} break
        lappend unit {*}$loops $part
        set loops {}
        incr depth
    }
    return [join $unit .]
}

# ----------------------------------------------------------------------------
# Stage list
# ----------------------------------------------------------------------------
# Cells that synthesis left unnamed take the unit of the registers, SRAMs
# or cells of a unit that they feed at the fewest cell stages, the unit with
# most such loads where several tie. Cells that feed only ports take the
# unit that drives them.
proc pins_toward {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$direction eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc nearest_unit {inst direction} {
    global named nearest
    set key $direction,[$inst getName]
    if {[info exists nearest($key)]} {
        return $nearest($key)
    }
    set nearest($key) {}
    set best {}
    set best_distance 1000000
    array set votes {}
    foreach other [pins_toward $inst $direction] {
        set other_name [$other getName]
        if {[info exists named($other_name)]} {
            set distance 1
            set unit $named($other_name)
        } elseif {[[$other getMaster] isBlock]} {
            continue
        } else {
            lassign [nearest_unit $other $direction] unit distance
            if {$unit eq ""} continue
            incr distance
        }
        if {$distance < $best_distance} {
            set best_distance $distance
            array unset votes
        }
        if {$distance == $best_distance} {
            incr votes($unit)
        }
    }
    foreach unit [lsort [array names votes]] {
        if {$best eq "" || $votes($unit) > $votes($best)} {
            set best $unit
        }
    }
    if {$best ne ""} {
        set nearest($key) [list $best $best_distance]
    }
    return $nearest($key)
}

proc write_stage_list {db_file list_file} {
    global named
    read_db $db_file
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    foreach inst [$block getInsts] {
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            set named([$inst getName]) $unit
        }
    }

    set handle [open $list_file w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        set unit ""
        if {[info exists named($name)]} {
            set unit $named($name)
        } elseif {![$master isBlock] && [cell_kind $name [$master getName]] ni $::uncounted_kinds} {
            set unit [lindex [nearest_unit $inst loads] 0]
            if {$unit eq ""} {
                set unit [lindex [nearest_unit $inst drivers] 0]
            }
        }
        puts $handle [join [list $name [$master getName] [format %.6f $area] [$master isBlock] $unit] \t]
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Table helpers
# ----------------------------------------------------------------------------
proc grouped {value {decimals 0}} {
    set text [format %.${decimals}f [expr {abs($value)}]]
    regexp {^(\d+)(\.\d+)?$} $text -> whole fraction
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return [expr {$value < 0 && $text != 0 ? "-" : ""}]$whole$fraction
}

# A paragraph, wrapped to 78 columns
proc write_paragraph {handle text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            puts $handle $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $handle $line
    puts $handle ""
}

proc signed {value} {
    if {$value == 0} {
        return ""
    }
    return [expr {$value > 0 ? "+" : ""}][grouped $value]
}

# Simple table: widths from the contents, figures aligned right
proc write_table {handle header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set line {}
    puts $handle $rule
    foreach cell $header width $widths {
        lappend line [format %-${width}s $cell]
    }
    puts $handle [string trimright [join $line "  "]]
    puts $handle $rule
    foreach row $rows {
        set line {}
        set index 0
        foreach cell $row width $widths {
            set align [expr {$index && [regexp {^[-+]?[0-9,.]*$} $cell] ? "" : "-"}]
            lappend line [format %${align}${width}s $cell]
            incr index
        }
        puts $handle [string trimright [join $line "  "]]
    }
    puts $handle $rule
    puts $handle ""
}

proc read_stage_list {file} {
    set cells {}
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name master area block unit
        dict set cells $name [list $master $area $block $unit]
    }
    close $handle
    return $cells
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc write_tables {lists levels stages table_file} {
    global logic_kinds physical_kinds
    set handle [open $table_file w]
    puts $handle ".. Generated by scripts/cell_table.tcl (make cell-table) from the stage databases, not edited by hand"
    puts $handle ".. [string repeat = 76]"
    puts $handle ".. cell_table.rst : cells by unit and by layout stage"
    puts $handle ".. [string repeat = 76]"
    puts $handle ""

    foreach {level label} $levels {
        set data($level,[lindex $stages 0]) [read_stage_list $lists/$level.[lindex $stages 0].cells]
    }

    # Units at synthesis
    foreach {level label} $levels {
        set cells 0
        set registers 0
        set area 0.0
        set macro_area 0.0
        array unset unit_cells
        array unset unit_registers
        array unset unit_area
        array unset unit_macros
        dict for {name entry} $data($level,[lindex $stages 0]) {
            lassign $entry master cell_area block unit
            set kind [cell_kind $name $master]
            if {$kind in $::uncounted_kinds} continue
            if {$unit eq ""} {
                set unit "(no unit)"
            }
            foreach array {unit_cells unit_registers unit_area unit_macros} {
                if {![info exists ${array}($unit)]} {
                    set ${array}($unit) 0
                }
            }
            if {$block} {
                if {$unit ne "(no unit)"} {
                    set unit_macros($unit) [expr {$unit_macros($unit) + $cell_area}]
                }
                continue
            }
            incr unit_cells($unit)
            incr cells
            set unit_area($unit) [expr {$unit_area($unit) + $cell_area}]
            set area [expr {$area + $cell_area}]
            if {[is_register $master]} {
                incr unit_registers($unit)
                incr registers
            }
        }
        set rows {}
        set units [lsort [array names unit_cells]]
        if {"(no unit)" in $units} {
            set units [concat [lsearch -all -inline -not -exact $units "(no unit)"] [list "(no unit)"]]
        }
        foreach unit $units {
            if {$unit_cells($unit) == 0 && $unit_macros($unit) == 0} continue
            lappend rows [list "``$unit``" [grouped $unit_cells($unit)] [grouped $unit_registers($unit)] \
                              [grouped $unit_area($unit) 1] \
                              [expr {$unit_macros($unit) > 0 ? [grouped $unit_macros($unit) 1] : ""}]]
            set macro_area [expr {$macro_area + $unit_macros($unit)}]
        }
        lappend rows [list Total [grouped $cells] [grouped $registers] [grouped $area 1] [grouped $macro_area 1]]
        puts $handle "The cells of the $label's synthesized netlist are given by unit in the table"
        puts $handle "below. Cells without a name of their own are counted with the unit whose"
        puts $handle "registers or SRAMs they feed at the fewest cell stages. Area is in um2, with"
        puts $handle "every flop before its scan swap."
        puts $handle ""
        write_table $handle {Unit Cells Registers Area "SRAM area"} $rows
    }

    # Changes by stage
    foreach {level label} $levels {
        foreach stage [lrange $stages 1 end] {
            set data($level,$stage) [read_stage_list $lists/$level.$stage.cells]
        }
    }
    set shown {}
    set unchanged {}
    foreach stage [lrange $stages 1 end] {
        set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
        set any 0
        foreach {level label} $levels {
            array unset delta
            array unset swapped
            array unset resized
            set delta_area 0.0
            set before $data($level,$previous)
            set after  $data($level,$stage)
            dict for {name entry} $after {
                lassign $entry master area
                if {![dict exists $before $name]} {
                    incr delta([cell_kind $name $master])
                } elseif {[lindex [dict get $before $name] 0] ne $master} {
                    if {[regexp {^DFF} [lindex [dict get $before $name] 0]] && [regexp {^SDF} $master]} {
                        incr swapped(all)
                    } else {
                        incr resized(all)
                    }
                }
            }
            dict for {name entry} $before {
                if {![dict exists $after $name]} {
                    incr delta([cell_kind $name [lindex $entry 0]]) -1
                }
            }
            foreach {kind text} $logic_kinds {
                set change($level,$stage,$kind) [expr {[info exists delta($kind)] ? $delta($kind) : 0}]
                if {$change($level,$stage,$kind)} {
                    set any 1
                }
            }
            foreach {kind text} $physical_kinds {
                set change($level,$stage,$kind) [expr {[info exists delta($kind)] ? $delta($kind) : 0}]
            }
            set change($level,$stage,swapped) [expr {[info exists swapped(all)] ? $swapped(all) : 0}]
            set change($level,$stage,resized) [expr {[info exists resized(all)] ? $resized(all) : 0}]
            if {$change($level,$stage,swapped) || $change($level,$stage,resized)} {
                set any 1
            }
        }
        if {$any} {
            lappend shown $stage
        } else {
            lappend unchanged $stage
        }
    }

    foreach {level label} $levels {
        # Counts and area of each kind at synthesis and as built
        set first $data($level,[lindex $stages 0])
        set last  $data($level,[lindex $stages end])
        foreach {kind text} [concat $logic_kinds $physical_kinds] {
            set start($kind) 0
            set built($kind) 0
            set built_area($kind) 0.0
        }
        dict for {name entry} $first {
            lassign $entry master area block
            if {$block} continue
            incr start([cell_kind $name $master])
        }
        dict for {name entry} $last {
            lassign $entry master area block
            if {$block} continue
            set kind [cell_kind $name $master]
            incr built($kind)
            set built_area($kind) [expr {$built_area($kind) + $area}]
        }

        set rows {}
        set total_start 0
        set total_built 0
        set total_area 0.0
        foreach {kind text} $logic_kinds {
            set row [list $text [grouped $start($kind)]]
            set used [expr {$start($kind) || $built($kind)}]
            foreach stage $shown {
                lappend row [signed $change($level,$stage,$kind)]
                if {$change($level,$stage,$kind)} {
                    set used 1
                }
            }
            lappend row [grouped $built($kind)] [grouped $built_area($kind) 1]
            if {$used} {
                lappend rows $row
            }
            incr total_start $start($kind)
            incr total_built $built($kind)
            set total_area [expr {$total_area + $built_area($kind)}]
        }

        # Running totals after each stage
        set row [list "Logic cells after the stage" [grouped $total_start]]
        set area_row [list "Logic area after the stage" [grouped [stage_area $first] 1]]
        foreach stage $shown {
            lappend row [grouped [stage_count $data($level,$stage)]]
            lappend area_row [grouped [stage_area $data($level,$stage)] 1]
        }
        lappend rows [concat $row [list [grouped $total_built] [grouped $total_area 1]]]
        lappend rows [concat $area_row [list "" ""]]
        foreach {key text} {swapped "Flops swapped to scan" resized "Cells resized in place"} {
            set row [list $text ""]
            foreach stage $shown {
                lappend row [expr {$change($level,$stage,$key) ? [grouped $change($level,$stage,$key)] : ""}]
            }
            lappend rows [concat $row [list "" ""]]
        }

        puts $handle "What each layout stage of the $label adds (+) or removes (-) is given by kind"
        puts $handle "of cell in the table below, as the net change of the cell count. Resized"
        puts $handle "cells keep their name and change only their master. Area is in um2."
        puts $handle ""
        write_table $handle [concat Kind Synthesis $shown Built Area] $rows
    }
    if {[llength $unchanged]} {
        set names [lmap stage $unchanged {string cat `` $stage ``}]
        if {[llength $names] > 1} {
            set names [list [join [lrange $names 0 end-1] ", "] and [lindex $names end]]
        }
        write_paragraph $handle "No logic cell is added, removed or resized by the stages [join $names { }]."
    }

    # Physical cells
    set rows {}
    foreach {kind text} $physical_kinds {
        set row [list $text]
        set stage_names {}
        foreach stage $stages {
            foreach {level label} $levels {
                if {[info exists change($level,$stage,$kind)] && $change($level,$stage,$kind) && $stage ni $stage_names} {
                    lappend stage_names $stage
                }
            }
        }
        if {![llength $stage_names]} {
            foreach {level label} $levels {
                if {[dict size [filter_kind $data($level,[lindex $stages 0]) $kind]]} {
                    set stage_names [list [lindex $stages 0]]
                }
            }
        }
        lappend row [join $stage_names ", "]
        foreach {level label} $levels {
            set found [filter_kind $data($level,[lindex $stages end]) $kind]
            set area 0.0
            dict for {name entry} $found {
                set area [expr {$area + [lindex $entry 1]}]
            }
            lappend row [grouped [dict size $found]] [grouped $area 1]
        }
        lappend rows $row
    }
    set header [list Kind "Added by"]
    foreach {level label} $levels {
        lappend header "[string totitle $label] cells" "[string totitle $label] area"
    }
    puts $handle "The physical cells, which hold no logic, and the spare cells, which are"
    puts $handle "unconnected until a metal change, are given in the table below as built."
    puts $handle "They are left out of every cell count and cell area above."
    puts $handle ""
    write_table $handle $header $rows
    close $handle
}

proc filter_kind {cells wanted} {
    return [dict filter $cells script {name entry} {
        expr {[cell_kind $name [lindex $entry 0]] eq $wanted}
    }]
}

proc stage_count {cells} {
    set count 0
    dict for {name entry} $cells {
        lassign $entry master area block
        if {!$block && [cell_kind $name $master] ni $::uncounted_kinds} {
            incr count
        }
    }
    return $count
}

proc stage_area {cells} {
    set total 0.0
    dict for {name entry} $cells {
        lassign $entry master area block
        if {!$block && [cell_kind $name $master] ni $::uncounted_kinds} {
            set total [expr {$total + $area}]
        }
    }
    return $total
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
if {[info exists ::env(CELL_DB)]} {
    write_stage_list $::env(CELL_DB) $::env(CELL_LIST)
} else {
    write_tables $::env(CELL_LISTS) $::env(CELL_LEVELS) $::env(CELL_STAGES) $::env(CELL_TABLE)
}
