# Repair of nets near the transition limit

# Read the design's transition limit from the round's constraints
proc slew_limit {} {
    set stream [open $::env(MISTLEY_SDC)]
    set text [read $stream]
    close $stream
    if {![regexp {\nset_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "eco: $::round: no set_max_transition on the design in $::env(MISTLEY_SDC)"
    }
    return $limit
}

# List the signal nets with a pin over the given share of the transition
# limit, or over the capacitance limit
proc near_limit_nets {share stage} {
    set limit [slew_limit]
    set_max_transition [expr {$share * $limit}] [current_design]
    set file [file join $::out ${::round}_${stage}_near_limit.rpt]
    report_check_types -max_slew -max_capacitance -violators -format end > $file
    set_max_transition $limit [current_design]
    set nets [dict create]
    set pins 0
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            error "eco: $::round: no net for pin $name in $file"
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} {
            continue
        }
        dict set nets [$db_net getName] $db_net
        incr pins
    }
    close $stream
    progress [format "%s %s: %d signal nets, %d pins over %.3f ns or the capacitance limit" \
        $::round $stage [dict size $nets] $pins [expr {$share * $limit}]]
    return $nets
}

# Worst transition at the pins of a net, at any corner
proc net_worst_slew {name} {
    set net [get_nets $name]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "eco: $::round: no transition at [get_full_name $pin]: $slew"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Repair transitions and capacitance with each net's wire resistance and
# capacitance per unit length scaled until its placement estimate gives at
# least its extracted worst transition (steps of 0.5, from the ratio of
# extracted to estimated wire capacitance up to 12). On run r21's rev A the
# rounded ratio alone left the estimate of u_packet_buffer/g_bank[0].u_low/
# net8130 below the repair's target (scale 1.5, no edit), and sign-off read
# it 0.51 ns after the round.
proc repair_nets_calibrated {nets margin} {
    set ::base_signal_rc [dict create]
    foreach scene [sta::scenes] {
        dict set ::base_signal_rc $scene [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
    }
    set groups [dict create]
    dict for {name net} $nets {
        set extracted_slew [net_worst_slew $name]
        set extracted [wire_cap_ff $name]
        scale_signal_rc 1.0
        est::estimate_parasitic_net [sta::find_net $name]
        set estimated [wire_cap_ff $name]
        set ratio [expr {$estimated > 0 ? $extracted / $estimated : 1.0}]
        set factor [expr {min(12.0, max(1.0, ceil(2.0 * $ratio) / 2.0))}]
        while 1 {
            scale_signal_rc $factor
            est::estimate_parasitic_net [sta::find_net $name]
            sta::delays_invalid
            set estimated_slew [net_worst_slew $name]
            if {$estimated_slew >= $extracted_slew || $factor >= 12.0} {
                break
            }
            set factor [expr {$factor + 0.5}]
        }
        dict lappend groups $factor $name
        progress [format "%s: %s wire %.1f fF extracted, %.1f fF estimated; %.3f ns extracted, %.3f ns at scale %.1f" \
            $::round $name $extracted $estimated $extracted_slew $estimated_slew $factor]
    }
    foreach factor [lsort -real [dict keys $groups]] {
        set group [dict create]
        scale_signal_rc $factor
        foreach name [dict get $groups $factor] {
            dict set group $name [dict get $nets $name]
            est::estimate_parasitic_net [sta::find_net $name]
        }
        sta::delays_invalid
        repair_nets $group $margin
        count_edits "transitions and capacitance repaired on [dict size $group] nets at wire scale $factor"
    }
    scale_signal_rc 1.0
    sta::delays_invalid
}

# Repair the given signal nets, then those that this repair brought over the
# share of the limit: a driver resized there loads the net ahead of it, and
# in run r21's rev A clean-up round u_regfile/_01645_ went from within the
# limit to 0.526 ns so
proc repair_near_limit {first share margin} {
    repair_nets_calibrated $first $margin
    set second [dict create]
    dict for {name net} [near_limit_nets $share repaired] {
        if {![dict exists $first $name]} {
            dict set second $name $net
        }
    }
    if {[dict size $second]} {
        repair_nets_calibrated $second $margin
    }
    near_limit_nets $share edited
}
