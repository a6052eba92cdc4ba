# ============================================================================
# merge.tcl : a new term merged into a gate of an existing tree
# ============================================================================
# A read data bit gains the term T = S & c (S the shared decode, c the
# counter bit). Its register's D pin must see D | T. Each gate is read as an
# OR of AND groups (SOP) or an AND of OR groups (POS), perhaps inverted, and
# the term goes into the nearest gate that a wider cell of the same form can
# replace: an extra group, or one more input in every group. Where no such
# cell exists, the term is pushed into the gate's inputs by the rules
#   SOP | T = (one group | T), and a group | T needs every input | T
#   POS | T = every group | T, and a group | T needs one input | T
# and their duals for & N (N = !T). A BUF passes the term to its input, so
# hold buffers stay. A gate whose output has other loads is cloned for this
# pin, so those loads keep their signal. Where no gate can take the term,
# an OR2 or AND2 is placed at the pin, and the report says so.

set merge_log {}
set merge_removed {}
set merge_added {}
set merge_stages 0
set merge_freed {}

# Form of a master: {inverted SOP|POS {{pins of group} ...}}, or ""
proc gate_form {master_name} {
    if {![regexp {^(AOI|OAI|AO|OA|NAND|NOR|AND|OR|INV|BUF)[0-9]*x} $master_name -> family]} {
        return ""
    }
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    set pins [lsort $pins]
    set inverted [expr {$family in {AOI OAI NAND NOR INV}}]
    set type [expr {$family in {OA OAI OR NOR} ? "POS" : "SOP"}]
    if {$family in {AO OA AOI OAI}} {
        set groups {}
        foreach letter [lsort -unique [lmap pin $pins {string index $pin 0}]] {
            lappend groups [lsearch -all -inline -glob $pins ${letter}*]
        }
    } else {
        set groups [list $pins]
    }
    return [list $inverted $type $groups]
}

proc group_sizes {groups} {
    return [lsort -integer [lmap group $groups {llength $group}]]
}

# Masters of the kit by form, built once
proc index_forms {} {
    global form_index
    if {[info exists form_index]} return
    array set form_index {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
            set form [gate_form $name]
            if {$form eq ""} continue
            lassign $form inverted type groups
            set key [list $inverted $type [group_sizes $groups] $vt]
            lappend form_index($key) $name
        }
    }
}

# The smallest whole-drive master of a form with at least the given drive
# (else the strongest), or a fractional one where no whole drive exists
proc master_of_form {inverted type sizes vt {least_drive 0}} {
    global form_index
    index_forms
    set key [list $inverted $type [lsort -integer $sizes] $vt]
    if {![info exists form_index($key)]} {
        return ""
    }
    set whole {}
    set fractional {}
    foreach name $form_index($key) {
        regexp {x([0-9p]+)_} $name -> drive
        set value [string map {p .} $drive]
        if {[string match *xp* $name]} {
            lappend fractional [list $value $name]
        } else {
            lappend whole [list $value $name]
        }
    }
    foreach candidates [list $whole $fractional] {
        if {[llength $candidates] == 0} continue
        set sorted [lsort -real -index 0 $candidates]
        foreach candidate $sorted {
            if {[lindex $candidate 0] >= $least_drive} {
                return [lindex $candidate 1]
            }
        }
        return [lindex $sorted end 1]
    }
    return ""
}

proc drive_of {master_name} {
    if {![regexp {x([0-9p]+)_} $master_name -> drive]} {
        return 0
    }
    return [string map {p .} $drive]
}

# Literal nets of a bit, made when first needed
proc term_net {bit kind} {
    global merge_terms eco_prefix merge_added
    if {[info exists merge_terms($bit,$kind)]} {
        return $merge_terms($bit,$kind)
    }
    set select $merge_terms(select)
    set count $merge_terms($bit,count)
    switch $kind {
        N {
            set net [new_net ${eco_prefix}read_nand_$bit]
            set inst [new_cell ${eco_prefix}read_nand_$bit NAND2x1_ASAP7_75t_L [list A $select B $count Y $net]]
        }
        T {
            set net [new_net ${eco_prefix}read_and_$bit]
            set inst [new_cell ${eco_prefix}read_and_$bit AND2x2_ASAP7_75t_L [list A $select B $count Y $net]]
        }
    }
    lappend merge_added [$inst getName]
    set merge_terms($bit,$kind) $net
    return $net
}

# How the term can reach a pin: 2 through a gate of a known form that
# drives this pin alone, 1 through a clone of such a gate, 0 not at all
proc pin_score {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        return 0
    }
    set gate [$driver getInst]
    set master_name [[$gate getMaster] getName]
    if {[gate_form $master_name] eq ""} {
        return 0
    }
    set single [expr {[llength [load_iterms $net]] == 1 && [llength [$net getBTerms]] == 0}]
    if {$single && [string match BUF* $master_name]} {
        set through [pin_score [$gate findITerm A]]
        return [expr {$through > 0 ? $through : 2}]
    }
    return [expr {$single ? 2 : 1}]
}

# The gate with a new master: the old gate's groups keep their nets, new
# groups or inputs take the term's literals. $added: list of {group_index
# literal_net} for inputs added to old groups, and {new literal_nets} for a
# new group.
proc replace_gate {gate new_master old_groups added_inputs new_group bit {clone_for ""}} {
    global merge_log merge_removed merge_added eco_prefix
    lassign [gate_form $new_master] inverted type new_groups
    set old_name [$gate getName]
    set old_master [[$gate getMaster] getName]

    # Old groups go to new groups of their size (one larger where an input is
    # added), the new group to what is left
    set wanted {}
    set index 0
    foreach group $old_groups {
        set size [expr {[llength $group] + ([dict exists $added_inputs $index] ? 1 : 0)}]
        lappend wanted [list $size $index]
        incr index
    }
    if {$new_group ne ""} {
        lappend wanted [list [llength $new_group] new]
    }
    set free $new_groups
    set connections {}
    foreach item [lsort -integer -decreasing -index 0 $wanted] {
        lassign $item size which
        set slot -1
        for {set i 0} {$i < [llength $free]} {incr i} {
            if {[llength [lindex $free $i]] == $size} {
                set slot $i
                break
            }
        }
        if {$slot < 0} {
            error "no group of $size inputs in $new_master"
        }
        set target [lindex $free $slot]
        set free [lreplace $free $slot $slot]
        if {$which eq "new"} {
            set nets $new_group
        } else {
            set nets {}
            foreach pin [lindex $old_groups $which] {
                lappend nets [[$gate findITerm $pin] getNet]
            }
            if {[dict exists $added_inputs $which]} {
                lappend nets [dict get $added_inputs $which]
            }
        }
        foreach pin $target net $nets {
            lappend connections $pin $net
        }
    }
    set name ${eco_prefix}merge_$bit\_[llength $merge_added]
    if {$clone_for eq ""} {
        lappend connections Y [[$gate findITerm Y] getNet]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend ::merge_freed [$iterm getNet]
            }
        }
    } else {
        set output [new_net $name]
        lappend connections Y $output
    }
    set location [$gate getLocation]
    set orient [$gate getOrient]
    if {$clone_for eq ""} {
        odb::dbInst_destroy $gate
        lappend merge_removed $old_name
        set how "replaced"
    } else {
        $clone_for disconnect
        $clone_for connect $output
        set how "cloned"
    }
    set inst [new_cell $name $new_master $connections]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend merge_added $name
    lappend merge_log [format "bit %2d  %-8s %-20s %-24s -> %-24s %s" $bit $how $old_name $old_master $new_master $name]
    return $inst
}

# A two-input gate at the pin: old OP literal
proc insert_at_pin {iterm operation bit} {
    global merge_log merge_added merge_stages eco_prefix eco_at
    set old [$iterm getNet]
    set name ${eco_prefix}merge_$bit\_[llength $merge_added]
    set net [new_net $name]
    if {$operation eq "or"} {
        set inst [new_cell $name OR2x2_ASAP7_75t_L [list A $old B [term_net $bit T] Y $net]]
    } else {
        set inst [new_cell $name AND2x2_ASAP7_75t_L [list A $old B [term_net $bit N] Y $net]]
    }
    $iterm disconnect
    $iterm connect $net
    lassign [inst_center [$iterm getInst]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend merge_added $name
    incr merge_stages
    lappend merge_log [format "bit %2d  %-28s stage added: %s at %s/%s" $bit $name \
                           [[$inst getMaster] getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Choice by slack
# ----------------------------------------------------------------------------
# Each way of merging the term costs the paths through the changed gate
# about this much at SS (ps): a wider cell of whole drive, a buffer made a
# gate, a fractional-drive cell, and a gate added at a pin. Of the ways
# that leave at least merge_target of setup slack on the paths that they
# slow, the one with the fewest new cells is taken, else the one that
# leaves the most slack.
array set merge_cost {wider 20.0 buffer 15.0 fractional 40.0 added 20.0}
set merge_target 35.0

# The term's own path counts too: the decode is ready merge_select_arrival
# (ps, set by the edit from the request's arrival), its NAND2 or AND2 takes
# about term_delay more, and the gate that takes it gate_delay.
set term_delay 40.0
set gate_delay 40.0

proc pin_property {inst pin property} {
    set value [get_property [sta::find_pin "[$inst getName]/$pin"] $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

# Latest time by which a pin's signal must settle, at SS
proc required_time {inst pin} {
    set times {}
    foreach edge {rise fall} {
        set value [pin_property $inst $pin required_max_$edge]
        if {$value ne ""} {
            lappend times $value
        }
    }
    if {$times eq ""} {
        return 1e6
    }
    return [tcl::mathfunc::min {*}$times]
}

proc arrival_time {inst pin} {
    set times {}
    foreach edge {rise fall} {
        set value [pin_property $inst $pin arrival_max_$edge]
        if {$value ne ""} {
            lappend times $value
        }
    }
    return [tcl::mathfunc::max {*}$times]
}

# Slack of the term's path into a gate output, literal "pair" (the decode
# itself) or a NAND2 or AND2 of it
proc term_slack {inst pin literal} {
    global merge_select_arrival term_delay gate_delay
    set arrival [expr {$merge_select_arrival + $gate_delay + ($literal eq "pair" ? 0.0 : $term_delay)}]
    return [expr {[required_time $inst $pin] - $arrival}]
}

proc setup_slack {inst pin} {
    set value [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
    if {$value eq "" || $value eq "INF"} {
        return 1e6
    }
    return $value
}

# Options are {slack cells plan}.
proc better {one other} {
    global merge_target
    set one_meets [expr {[lindex $one 0] >= $merge_target}]
    set other_meets [expr {[lindex $other 0] >= $merge_target}]
    if {$one_meets != $other_meets} {
        return $one_meets
    }
    if {$one_meets && [lindex $one 1] != [lindex $other 1]} {
        return [expr {[lindex $one 1] < [lindex $other 1]}]
    }
    return [expr {[lindex $one 0] > [lindex $other 0]}]
}

proc best_of {options} {
    set best ""
    foreach option $options {
        if {$best eq "" || [better $option $best]} {
            set best $option
        }
    }
    return $best
}

# The master that takes the term at a gate, given the operation on its
# uninverted function: {master literal_kind}, literal_kind "pair" (S and c
# as a new group), "group_N" (N as a new group) or "every_T"/"every_N" (one
# more input in every group)
proc wider_master {form operation vt fractional {least_drive 0}} {
    lassign $form inverted type groups
    set sizes [group_sizes $groups]
    set whole [expr {($type eq "SOP" && $operation eq "or") || ($type eq "POS" && $operation eq "and")}]
    if {$whole} {
        set sizes [concat $sizes [expr {$type eq "SOP" ? 2 : 1}]]
        set kind [expr {$type eq "SOP" ? "pair" : "group_N"}]
    } else {
        set sizes [lmap size $sizes {expr {$size + 1}}]
        set kind [expr {$operation eq "or" ? "every_T" : "every_N"}]
    }
    set master [master_of_form $inverted $type $sizes $vt $least_drive]
    if {$master eq "" || [string match *xp* $master] != $fractional} {
        return ""
    }
    return [list $master $kind]
}

# Whether a register's output drives the pin, through buffers at most
proc from_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [driver_iterm $net]] ne ""} {
        set master [[$driver getInst] getMaster]
        if {[$master isSequential]} {
            return 1
        }
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Best plan for a pin to see old OP term
proc plan_pin {iterm operation depth} {
    global merge_cost
    set inst [$iterm getInst]
    set pin_slack [setup_slack $inst [[$iterm getMTerm] getName]]
    # A gate is added only on a register's own feedback, never on a path
    # from the ports.
    set value [expr {min($pin_slack - $merge_cost(added), [term_slack $inst [[$iterm getMTerm] getName] T])}]
    if {![from_register $iterm]} {
        set value [expr {$value - 1e4}]
    }
    set options [list [list $value 1 [list added]]]
    set net [$iterm getNet]
    if {$depth > 4 || [pin_score $iterm] == 0} {
        return [lindex $options 0]
    }
    set gate [[driver_iterm $net] getInst]
    set master_name [[$gate getMaster] getName]
    set shared [expr {[llength [load_iterms $net]] != 1 || [llength [$net getBTerms]] > 0}]
    set form [gate_form $master_name]
    set out_slack [setup_slack $gate Y]
    lassign $form inverted type groups
    set gate_operation $operation
    if {$inverted} {
        set gate_operation [expr {$operation eq "or" ? "and" : "or"}]
    }
    # A wider cell is slower, so it takes at least the old drive and a
    # low threshold where the old cell had the regular one.
    set vt [string map {R L} [vt_of $master_name]]
    set least_drive [drive_of $master_name]

    if {[string match BUF* $master_name]} {
        if {!$shared && [pin_score [$gate findITerm A]] > 0} {
            lassign [plan_pin [$gate findITerm A] $operation $depth] value cells plan
            lappend options [list $value $cells [list through $plan]]
        }
        set wider [wider_master $form $gate_operation $vt 0 2]
        if {$wider ne ""} {
            set value [expr {min($out_slack - $merge_cost(buffer), [term_slack $gate Y [lindex $wider 1]])}]
            lappend options [list $value $shared [list wider {*}$wider $shared]]
        }
        return [best_of $options]
    }

    foreach {fractional cost} [list 0 $merge_cost(wider) 1 $merge_cost(fractional)] {
        set wider [wider_master $form $gate_operation $vt $fractional $least_drive]
        if {$wider ne ""} {
            set value [expr {min($out_slack - $cost, [term_slack $gate Y [lindex $wider 1]])}]
            lappend options [list $value $shared [list wider {*}$wider $shared]]
        }
    }

    # Into the inputs, of a copy where the gate has other loads
    set whole [expr {($type eq "SOP" && $gate_operation eq "or") || ($type eq "POS" && $gate_operation eq "and")}]
    if {$whole} {
        set group_options {}
        foreach group $groups {
            set value 1e6
            set cells $shared
            set parts {}
            foreach pin $group {
                lassign [plan_pin [$gate findITerm $pin] $gate_operation [expr {$depth + 1}]] pin_value pin_cells pin_plan
                set value [expr {min($value, $pin_value)}]
                incr cells $pin_cells
                lappend parts $pin $pin_plan
            }
            lappend group_options [list $value $cells $parts]
        }
        set chosen [best_of $group_options]
    } else {
        set value 1e6
        set cells $shared
        set parts {}
        foreach group $groups {
            set pin_options {}
            foreach pin $group {
                lassign [plan_pin [$gate findITerm $pin] $gate_operation [expr {$depth + 1}]] pin_value pin_cells pin_plan
                lappend pin_options [list $pin_value $pin_cells [list $pin $pin_plan]]
            }
            lassign [best_of $pin_options] pin_value pin_cells pin_part
            set value [expr {min($value, $pin_value)}]
            incr cells $pin_cells
            lappend parts {*}$pin_part
        }
        set chosen [list $value $cells $parts]
    }
    lassign $chosen value cells parts
    lappend options [list $value $cells [list inputs $gate_operation $shared $parts]]
    return [best_of $options]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc apply_plan {iterm operation plan bit} {
    set kind [lindex $plan 0]
    if {$kind eq "added"} {
        insert_at_pin $iterm $operation $bit
        return
    }
    set net [$iterm getNet]
    set gate [[driver_iterm $net] getInst]
    set master_name [[$gate getMaster] getName]
    lassign [gate_form $master_name] inverted type groups
    switch $kind {
        wider {
            lassign $plan kind new_master literal_kind shared
            set clone_for [expr {$shared ? $iterm : ""}]
            switch $literal_kind {
                pair {
                    replace_gate $gate $new_master $groups {} [list [selected] [counter_bit $bit]] $bit $clone_for
                }
                group_N {
                    replace_gate $gate $new_master $groups {} [list [term_net $bit N]] $bit $clone_for
                }
                default {
                    set literal [term_net $bit [string index $literal_kind end]]
                    set added {}
                    for {set index 0} {$index < [llength $groups]} {incr index} {
                        dict set added $index $literal
                    }
                    replace_gate $gate $new_master $groups $added {} $bit $clone_for
                }
            }
        }
        inputs {
            lassign $plan kind gate_operation shared parts
            if {$shared} {
                set gate [replace_gate $gate $master_name $groups {} {} $bit $iterm]
            }
            foreach {pin pin_plan} $parts {
                apply_plan [$gate findITerm $pin] $gate_operation $pin_plan $bit
            }
        }
        through {
            apply_plan [$gate findITerm A] $operation [lindex $plan 1] $bit
        }
    }
}

proc selected {} {
    global merge_terms
    return $merge_terms(select)
}

proc counter_bit {bit} {
    global merge_terms
    return $merge_terms($bit,count)
}
