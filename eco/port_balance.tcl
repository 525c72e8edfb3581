# Port registers of a clock near their mean arrival, on the routed database
# with its extracted wires (rev A's ECO stage, eco/reva.tcl)
#
# The clock-tree stage puts the port registers of clk on leaves near their
# mean arrival on the placement's estimate (flow/clock_balance.tcl); the
# routed wires move the arrivals again (run r16: 0.61 ns off the mean at
# the clock-tree stage by the flow's estimate, 0.79 ns in sign-off). Here
# each port register further than window ns from the mean at the slow
# corner, on the extracted wires, moves to a register leaf of its clock
# domain (the same clock gate, or none: mistley_clock_domain)
# whose driver stands within reach um and whose registers arrive nearer the mean, at most two to a
# leaf over all passes, for up to three passes. The two clock nets of each move
# are estimated from their placement until the round extracts them again,
# and are routed again by the round (eco_reroute). Every other net keeps
# the start's extracted wires (::spef_files); the round's other edits come
# after this step, since the timer's parasitics are laid anew here. Uses the procedures of
# flow/clock_balance.tcl.
# Largest clock-pin transition at ss of a leaf that may take a moved
# register (see eco_balance_port_registers)
set ::eco_leaf_slew_ns 0.18
# Registers moved onto each leaf by this stage's steps together, two at most
set ::eco_leaf_taken [dict create]

proc eco_balance_port_registers {clock window reach} {
    set block [ord::get_db_block]
    set total_moved 0
    # At most two registers moved onto a leaf over all passes (four in run
    # r19): in run r18 four a pass over three passes overloaded leaves
    # (31 register clock pins over 150 ps at tt in sign-off, 218 ps on
    # u_tdm_store/input_data[31]).
    #
    # In run r19 the clock-tree stage had moved four registers onto each of
    # the tdm_store leaves clknet_leaf_99_clk_regs and clknet_leaf_103_clk_regs
    # and this step four more: sign-off found 39 register clock pins over
    # 150 ps at tt, worst 246 ps on u_tdm_store/input_word[0] (0.373 ns at
    # ss on the extracted wires), all on those two leaves and on
    # u_regfile/clock_leaf_copy_net7218. This step cannot tell which
    # registers the clock-tree stage moved, so it counts its own moves (two
    # a leaf at most) and takes no leaf whose clock pins already reach
    # ::eco_leaf_slew_ns at ss on the timer's present wires: 0.18 ns, where
    # 150 ps at tt is about 0.228 ns at ss (ratio 1.52 on r19's leaf 99),
    # which leaves room for the wire that a moved register adds.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set registers [eco_port_registers $clock]
        if {![llength $registers]} {
            error "eco: no port register of $clock found"
        }
        set arrivals [dict create]
        foreach inst $registers {
            dict set arrivals [$inst getName] [mistley_clock_arrival $inst]
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        foreach value $values {
            set worst [expr {max($worst, abs($value - $mean))}]
        }
        progress [format "%s: %s pass %d: %d port registers, mean arrival %.3f ns at ss, worst %.3f ns from it" \
            $::round $clock $pass [llength $registers] $mean $worst]
        set leaves {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [mistley_clock_root $net] ne $clock} continue
            set sample ""
            set points {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                if {![mistley_is_register [$iterm getInst]]} continue
                if {$sample eq ""} {
                    set sample [$iterm getInst]
                }
            }
            set points [eco_leaf_driver_point $net]
            if {$sample ne "" && [llength $points]} {
                lappend leaves [list $net [mistley_clock_arrival $sample] $points [mistley_clock_domain $net] \
                    [eco_leaf_slew $net]]
            }
        }
        set moved 0
        foreach inst $registers {
            set arrival [dict get $arrivals [$inst getName]]
            if {abs($arrival - $mean) <= $window} continue
            set clock_pin [$inst findITerm CLK]
            lassign [$clock_pin getAvgXY] found x y
            set domain [mistley_clock_domain [$clock_pin getNet]]
            set best ""
            set best_offset [expr {abs($arrival - $mean) - 0.05}]
            foreach leaf $leaves {
                lassign $leaf net leaf_arrival points leaf_domain leaf_slew
                if {$net eq [$clock_pin getNet] || $leaf_domain ne $domain} continue
                if {[dict exists $::eco_leaf_taken [$net getName]] && [dict get $::eco_leaf_taken [$net getName]] >= 2} continue
                if {$leaf_slew >= $::eco_leaf_slew_ns} continue
                set offset [expr {abs($leaf_arrival - $mean)}]
                if {$offset >= $best_offset} continue
                foreach {leaf_x leaf_y} $points {
                    if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach * 1000} {
                        set best_offset $offset
                        set best $net
                        break
                    }
                }
            }
            if {$best eq ""} {
                progress [format "%s: %s at %.3f ns, no leaf within %d um nearer the mean" \
                    $::round [$inst getName] $arrival $reach]
                continue
            }
            set old [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $best
            foreach net [list $old $best] {
                dict set ::eco_reroute [$net getName] $net
            }
            dict incr ::eco_leaf_taken [$best getName]
            incr moved
            progress [format "%s: %s from %.3f ns onto %s" $::round [$inst getName] $arrival [$best getName]]
        }
        # A clock buffer whose every register moved away drives a net
        # without loads, which the global router gives no guide and the
        # detailed router then stops on (DRT-0222 on
        # u_regfile/clock_leaf_copy7412 in run r18's first make final).
        # Such buffers go, with their output nets, up the tree while a
        # buffer is left without loads; the net that fed each is routed
        # again.
        if {$moved} {
            eco_remove_unloaded_clock_buffers
        }
        # The timer's parasitics afresh after connections changed behind
        # it, as at the round's start: with only the changed nets estimated
        # again, the repair that follows stops on them (EST-0104,
        # inconsistent parasitics state; run r17's first make final). The
        # extracted wires are read again for every other net (read_spef
        # warns, STA-1651, of each moved pin on its old net), and every net
        # changed so far is then estimated from its placement. Tried on
        # run r17's clock-tree database with its placement estimate
        # written and read back as the start's files: 389 registers moved,
        # and the repair that followed ran through.
        if {$moved} {
            estimate_parasitics -placement
            foreach {corner spef} $::spef_files {
                read_spef -corner $corner $spef
            }
            dict for {name net} $::eco_reroute {
                est::estimate_parasitic_net [sta::find_net $name]
            }
            sta::delays_invalid
        }
        incr total_moved $moved
        if {!$moved} break
    }
    progress "$::round: $clock: $total_moved port registers moved to other leaves"
    return $total_moved
}

# The port registers of a clock as sign-off counts them: those that a port
# reaches through logic (mistley_port_registers), and the ends of the scan
# chains, whose scan input or output pins the functional mode times as
# ports too. In run r19 sign-off's port skew was 0.509 ns at ss, the one
# register over being the first of chain 4
# (u_packet_buffer/g_bank[3].u_low/rd_data[0], SCD on scan_in[4]) at
# 4.575 ns against a mean of 5.085 ns, which the clock-tree stage's set,
# without the scan ports, leaves out.
proc eco_port_registers {clock} {
    set found [dict create]
    foreach inst [mistley_port_registers $clock] {
        dict set found [$inst getName] $inst
    }
    set ends 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_(in|out)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[mistley_is_register $inst]} {
                    if {$input && [[$iterm getMTerm] getName] ne "SCD"} continue
                    set clock_net [[$inst findITerm CLK] getNet]
                    if {$clock_net ne "NULL" && [mistley_clock_root $clock_net] eq $clock} {
                        if {![dict exists $found [$inst getName]]} {
                            incr ends
                        }
                        dict set found [$inst getName] $inst
                    }
                } elseif {[regexp {__(buf|inv|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend queue [$other getNet]
                        }
                    }
                }
            }
        }
    }
    set ::eco_scan_ends $ends
    return [dict values $found]
}

# Unload the register leaves of a clock whose clock pins reach limit ns at
# the slow corner on the extracted wires: their registers farthest from the
# leaf's driver move, up to four a leaf, to another leaf of the same clock
# domain whose driver stands within reach um of the register, whose clock
# pins stay under ::eco_leaf_slew_ns, and whose registers' clock arrives
# within 0.1 ns of the register's own, so that no path's clock moves by
# more. The clock-tree stage moves up to four port registers onto a leaf
# without a transition check (run r20's tree: 85 moves, ten leaves with
# four), and in run r19 sign-off found two such leaves over 150 ps at tt.
# The two nets of each move are routed again by the round (eco_reroute).
proc eco_unload_slow_leaves {clock limit reach} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [mistley_clock_root $net] ne $clock} continue
        set sample ""
        set points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![mistley_is_register [$iterm getInst]]} continue
            if {$sample eq ""} {
                set sample [$iterm getInst]
            }
        }
        set points [eco_leaf_driver_point $net]
        if {$sample ne "" && [llength $points]} {
            lappend leaves [list $net [mistley_clock_arrival $sample] $points [mistley_clock_domain $net] \
                [eco_leaf_slew $net]]
        }
    }
    set moved 0
    set slow 0
    # The slowest leaf first, so that it has the first choice of room
    foreach leaf [lsort -real -decreasing -index 4 $leaves] {
        lassign $leaf net leaf_arrival points domain leaf_slew
        if {$leaf_slew < $limit} continue
        incr slow
        # The leaf's driver, and its registers farthest from it first
        set dx 0
        set dy 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found dx dy
            }
        }
        set candidates {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![mistley_is_register [$iterm getInst]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend candidates [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
        }
        set unloaded 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            if {$unloaded >= 4} break
            lassign $candidate distance clock_pin x y
            set inst [$clock_pin getInst]
            set arrival [mistley_clock_arrival $inst]
            set best ""
            set best_offset 0.1
            foreach other $leaves {
                lassign $other other_net other_arrival other_points other_domain other_slew
                if {$other_net eq $net || $other_domain ne $domain || $other_slew >= $::eco_leaf_slew_ns} continue
                if {[dict exists $::eco_leaf_taken [$other_net getName]] && [dict get $::eco_leaf_taken [$other_net getName]] >= 2} continue
                set offset [expr {abs($other_arrival - $arrival)}]
                if {$offset >= $best_offset} continue
                foreach {other_x other_y} $other_points {
                    if {abs($other_x - $x) + abs($other_y - $y) <= $reach * 1000} {
                        set best_offset $offset
                        set best $other_net
                        break
                    }
                }
            }
            if {$best eq ""} continue
            $clock_pin disconnect
            $clock_pin connect $best
            foreach changed [list $net $best] {
                dict set ::eco_reroute [$changed getName] $changed
            }
            dict incr ::eco_leaf_taken [$best getName]
            incr unloaded
            incr moved
            progress [format "%s: %s from %s (%.3f ns at ss) onto %s, clock %.3f ns" $::round [$inst getName] \
                [$net getName] $leaf_slew [$best getName] $arrival]
        }
    }
    if {$moved} {
        eco_remove_unloaded_clock_buffers
        estimate_parasitics -placement
        foreach {corner spef} $::spef_files {
            read_spef -corner $corner $spef
        }
        dict for {name changed} $::eco_reroute {
            est::estimate_parasitic_net [sta::find_net $name]
        }
        sta::delays_invalid
    }
    progress "$::round: $clock: $slow leaves at $limit ns or more at ss, $moved registers moved off them"
    return $moved
}

# The place of a clock net's driver, as a list of x and y; a moved
# register must stand within reach of the target leaf's driver. Measured
# from the leaf's registers instead, a leaf crept along the north edge in
# run r19, pass by pass: clknet_leaf_99_clk_regs, driven from x = 2,044 um,
# took port registers up to x = 2,662 um (0.373 ns at ss).
proc eco_leaf_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    return {}
}

# Largest transition at the register clock pins of a clock net, at the
# slow corner on the timer's present parasitics
proc eco_leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
        if {$pin eq ""} {
            error "eco: the timer has no pin [[$iterm getInst] getName]/CLK"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Number of loads (input pins) on a net
proc eco_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Remove the clock buffers and inverters that drive a net of eco_reroute
# without loads, and their nets, up the tree while the net that fed a
# removed buffer is left without loads; the nets that fed them go into
# eco_reroute in place of the removed ones
proc eco_remove_unloaded_clock_buffers {} {
    set removed 0
    set queue [dict keys $::eco_reroute]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        if {![dict exists $::eco_reroute $name]} continue
        set net [dict get $::eco_reroute $name]
        if {[eco_net_loads $net] > 0 || [llength [$net getBTerms]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
            error "eco: clock net $name has no load left and no buffer to remove"
        }
        set feed ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set feed [$iterm getNet]
            }
        }
        progress "$::round: [$driver getName] removed with $name, whose registers all moved"
        dict unset ::eco_reroute $name
        # The stage holds the clock buffers dont_touch
        $driver setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$feed ne ""} {
            dict set ::eco_reroute [$feed getName] $feed
            lappend queue [$feed getName]
        }
    }
    return $removed
}
