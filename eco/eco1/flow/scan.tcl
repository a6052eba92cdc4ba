# ============================================================================
# scan.tcl : ECO 1 counter registers in the top's chains
# ============================================================================

source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/eco1/settings.tcl
source flow/eco1/procs.tcl

read_platform $top_srams slow $lane_views
open_stage 4_clock
set block [block_of_design]

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------
# Each link runs from a QN, or a scan_in port's buffer, through repair
# buffers to the next SI or to the scan_out port's buffer.
proc next_link {net} {
    set found {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [load_iterms [lindex $nets $index]] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_out_*_buffer [$inst getName]]} {
                lappend found $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "a scan link from [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# The SI pins of a chain in order, and last the scan_out buffer's input
proc chain_links {bit} {
    set block [block_of_design]
    set net [[[$block findInst [port_buffer_name scan_in\[$bit\]]] findITerm Y] getNet]
    set links {}
    while 1 {
        set iterm [next_link $net]
        lappend links $iterm
        if {[[$iterm getMTerm] getName] ne "SI"} {
            return $links
        }
        set net [[[$iterm getInst] findITerm QN] getNet]
    }
}

proc move_link {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Counter registers into the counters' chain
# ----------------------------------------------------------------------------
# After the counter register of that chain nearest to them, in a path by
# nearest neighbour from there
set counters {}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 32} {incr bit} {
    set inst [$block findInst [format $counter_format $bit]]
    lappend counters $inst
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set center_x [expr {$sum_x / 32}]
set center_y [expr {$sum_y / 32}]

set links [chain_links $counter_chain]
set best ""
set best_distance inf
foreach iterm [lrange $links 0 end-1] {
    set inst [$iterm getInst]
    if {![string match u_register_port.blocks_* [$inst getName]]} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "chain $counter_chain passes no BLOCKS_* counter"
}

set order {}
set remaining $counters
set at [inst_center $best]
while {[llength $remaining] > 0} {
    set nearest 0
    set nearest_distance inf
    for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [inst_center [lindex $remaining $index]] x y
        set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    set inst [lindex $remaining $nearest]
    lappend order $inst
    set at [inst_center $inst]
    set remaining [lreplace $remaining $nearest $nearest]
}

set enable [nearest_copy [[$best findITerm SE] getNet] $center_x $center_y]
set after [next_link [[$best findITerm QN] getNet]]
set previous [$after getNet]
foreach inst $order {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
move_link $after $previous

# ----------------------------------------------------------------------------
# Cuts between the chains
# ----------------------------------------------------------------------------
# The first flops of each later chain join the end of the one before, so
# that every chain grows by 8 and only the links at the cuts change.
set bits $top_chain_bits
set moves {}
for {set index 0} {$index < [llength $bits] - 1} {incr index} {
    lappend moves [lindex $bits $index] [lindex $bits [expr {$index + 1}]] [expr {8 * ($index + 1)}]
}
foreach {before after_bit count} $moves {
    set earlier [chain_links $before]
    set later [chain_links $after_bit]
    set end_net [[lindex $earlier end] getNet]
    set in_net [[lindex $later 0] getNet]
    set cut_net [[lindex $later $count] getNet]
    move_link [lindex $later $count] $in_net
    move_link [lindex $later 0] $end_net
    move_link [lindex $earlier end] $cut_net
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $::env(ECO_SCAN_REPORT) r]
set lane_lines [lsearch -all -inline -regexp [split [read $handle] \n] {chain .* chain [0-9]+$}]
close $handle
set handle [open $reports/scan_chains.txt w]
foreach line $lane_lines {
    puts $handle $line
}
set lengths {}
foreach bit $bits {
    set length [expr {[llength [chain_links $bit]] - 1}]
    lappend lengths $length
    puts $handle [format "chain %2d  %-12s %-12s %5d flops" $bit scan_in\[$bit\] scan_out\[$bit\] $length]
}
close $handle
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths $lengths differ by more than one"
}
puts "scan: counters after [$best getName], chains $lengths"

save_stage 5_scan
