# ============================================================================
# check_placed.tcl : placed-design gate of continuous integration
# ============================================================================
# Environment: CHECK_LEVEL (lane or top), CHECK_DB (a placed .odb),
# CHECK_SDC (one or more constraint files, one mode each), and
# CHECK_SELF_TEST=1 to damage copies and expect each check to fail.

source flow/common/flow.tcl
source flow/$::env(CHECK_LEVEL)/settings.tcl

if {$::env(CHECK_LEVEL) eq "lane"} {
    read_platform $lane_srams
} else {
    read_platform $top_srams {slow} [list rfc_lane $::env(LANE_VIEW)]
}
read_db $::env(CHECK_DB)

set failures 0

proc verdict {name count what} {
    global failures
    if {$count == 0} {
        puts "CHECK $name PASS 0"
    } else {
        puts "CHECK $name FAIL $count $what"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Constraints: every name matches, every endpoint is constrained
# ----------------------------------------------------------------------------
# An SDC line that matches nothing is only a warning in the timer, so its
# messages are captured and counted.
proc check_constraints {sdc} {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    set unmatched 0
    foreach line [split "$text\n$message" "\n"] {
        if {[regexp -nocase {not found|matches no|no such} $line]} {
            puts "  $line"
            incr unmatched
        }
    }
    if {$status} {
        incr unmatched
    }
    verdict "sdc_matches:[file tail $sdc]" $unmatched "lines match nothing"

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set unconstrained 0
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {unconstrained endpoints} $line]} {
            set listing 1
            continue
        }
        # Spare flops have their clock tied low, so their pins are unclocked.
        if {$listing && [string trim $line] ne "" && ![regexp {(^|/)spare_} [string trim $line]]} {
            incr unconstrained
        }
    }
    verdict "constrained:[file tail $sdc]" $unconstrained "unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros: placed, inside the core, apart from each other
# ----------------------------------------------------------------------------
proc check_macros {} {
    set block [block_of_design]
    set core [$block getCoreArea]
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
            puts "  $name is not placed"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "  $name lies outside the core"
            incr bad
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "  $name overlaps $other"
                incr bad
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    verdict macros $bad "illegal macros"

    set status [catch {check_placement} message]
    verdict placement $status "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin of every instance is on a supply net
# ----------------------------------------------------------------------------
proc check_supplies {} {
    set open 0
    foreach inst [[block_of_design] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    verdict supplies $open "supply pins off their nets"
}

# Constraints accumulate in the timer, so the damaged files of the self-test
# are read before the real ones: the first names a port that does not exist,
# the second sets the clock alone and leaves every port unconstrained.
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]
set missed 0
if {$self_test} {
    foreach {name bad_sdc} [list sdc_matches tests/cases/ci/unmatched.sdc \
                                 constrained tests/cases/ci/clock_only.sdc] {
        set before $failures
        check_constraints $bad_sdc
        if {$failures == $before} {
            puts "SELF-TEST $name MISSED"
            incr missed
        }
    }
    set failures 0
}

foreach sdc $::env(CHECK_SDC) {
    check_constraints $sdc
}
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each damage must turn its check to FAIL; a check that stays PASS on a
# damaged copy fails the self-test.
if {$self_test} {
    set clean_failures $failures

    set block [block_of_design]
    set macro {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro $inst
            break
        }
    }
    set before $failures
    set core [$block getCoreArea]
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {[$core xMax] - 10}] [$core yMin]
    check_macros
    if {$failures == $before} {
        puts "SELF-TEST macros MISSED"
        incr missed
    }

    set before $failures
    foreach inst [$block getInsts] {
        set cut 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
                set cut 1
                break
            }
        }
        if {$cut} break
    }
    check_supplies
    if {$failures == $before} {
        puts "SELF-TEST supplies MISSED"
        incr missed
    }

    set failures $clean_failures
    if {$missed} {
        puts "SELF-TEST FAIL $missed checks missed their damage"
        exit 1
    }
    puts "SELF-TEST PASS every check failed on its damage"
}

if {$failures} {
    puts "CHECK placed FAIL $failures"
    exit 1
}
puts "CHECK placed PASS"
