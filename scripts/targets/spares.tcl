# ============================================================================
# spares.tcl : spare cell clusters and REVISION ties of a routed level
# ============================================================================

source [file dirname [info script]]/check.tcl
source [file dirname [info script]]/spare_cells.tcl

# A .odb is read as it is and keeps dont_touch. A DEF is read with the kit's
# LEFs and MACRO_LEFS, and its spares are judged without dont_touch.
proc read_layout {layout} {
    if {[string match *.odb $layout]} {
        read_db $layout
        return 1
    }
    read_kit_lefs [optional_files MACRO_LEFS]
    read_def $layout
    return 0
}

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# With SPARE_BREAK set, the layout is written there with the output of the
# first cluster's first inverter driving the second inverter's input, and
# nothing is measured.
if {[info exists ::env(SPARE_BREAK)] && $::env(SPARE_BREAK) ne ""} {
    if {[catch {
        read_layout [input_file LAYOUT]
        set block [ord::get_db_block]
        set driver ""
        set load ""
        foreach inst [$block getInsts] {
            if {[regexp {^spare_c[0-9]+_inv0$} [$inst getName]] && $driver eq ""} {
                set driver $inst
                set load [$block findInst [string map {_inv0 _inv1} [$inst getName]]]
            }
        }
        if {$driver eq "" || $load eq "NULL"} {
            error "no cluster with two inverters"
        }
        # The database refuses to connect a dont_touch cell or net.
        set tie_net [[$load findITerm A] getNet]
        $driver setDoNotTouch 0
        $load setDoNotTouch 0
        if {$tie_net ne "NULL"} {
            $tie_net setDoNotTouch 0
        }
        set net [odb::dbNet_create $block spare_broken_net]
        [$driver findITerm Y] connect $net
        [$load findITerm A] disconnect
        [$load findITerm A] connect $net
        $driver setDoNotTouch 1
        $load setDoNotTouch 1
        if {$tie_net ne "NULL"} {
            $tie_net setDoNotTouch 1
        }
        file mkdir [file dirname $::env(SPARE_BREAK)]
        if {[string match *.odb $::env(SPARE_BREAK)]} {
            write_db $::env(SPARE_BREAK)
        } else {
            write_def $::env(SPARE_BREAK)
        }
        puts "[$driver getName]/Y now drives [$load getName]/A in $::env(SPARE_BREAK)"
    } message]} {
        puts stderr "spares: $message"
        exit 1
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
set level none
set rows {}
if {[catch {
    set level  [input_value LEVEL]
    set layout [input_file LAYOUT]
    set report_file [input_value REPORT_DIR]/spares_$level.txt
    file mkdir [file dirname $report_file]
    file delete $report_file

    set from_db [read_layout $layout]
    set block [ord::get_db_block]
    set rows [spare::measure $block $level $from_db]

    set handle [open $report_file w]
    puts $handle "Spare cells of $level in $layout"
    puts $handle ""
    foreach line $spare::report {
        puts $handle $line
    }
    puts $handle ""
    foreach row $rows {
        lassign $row figure value limit pass
        puts $handle [format "%-18s %-10s %-10s %s" $figure $value $limit [expr {$pass ? "pass" : "FAIL"}]]
    }
    close $handle
    puts stderr "wrote $report_file"
} message]} {
    puts stderr "spares: $message"
    if {$level ni {lane top}} {
        puts "CHECK spares_$level FAIL none -"
        exit 1
    }
    set rows [lmap {figure limit} [spare::figures $level] {list $figure none $limit 0}]
}

set failed 0
foreach row $rows {
    lassign $row figure value limit pass
    puts "CHECK spares_${level}_$figure [expr {$pass ? "PASS" : "FAIL"}] $value $limit"
    incr failed [expr {!$pass}]
}
exit [expr {$failed ? 1 : 0}]
