# Clock-tree shaping after the tree builder (post_cts.tcl): branch buffers
# moved to their loads, and port registers put on leaves near the mean
# arrival of the port registers. The procedures read the database and the
# timer as the calling session has them.

# Depth of a clock cell below its clock's first buffer
proc mistley_clock_depth {inst memo_name} {
    upvar 1 $memo_name memo
    set name [$inst getName]
    if {[info exists memo($name)]} {
        return $memo($name)
    }
    set memo($name) 0
    set depth 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set parent [$driver getInst]
            if {[regexp {__clkbuf_|__clkinv_|__buf_|dlclkp} [[$parent getMaster] getName]]} {
                set depth [expr {[mistley_clock_depth $parent memo] + 1}]
            }
        }
    }
    set memo($name) $depth
    return $depth
}

# Move each branch buffer of the trees (a clkbuf that drives clock buffers
# only) that stands more than reach um outside the box of its loads onto the
# load nearest their median, deepest first, with the tree's dummy loads on
# that net. The builder sets its branch buffers at the centres of its
# H-tree, and in run r16 six level-5 and level-6 buffers of clk_regs stood in
# the packet-buffer columns, 0.6 to 1.4 mm east of all their loads in the
# west strip: each of their nets carried 1.1 to 1.9 mm of wire to many pins
# (up to 0.56 pF), over the 0.5 ns transition limit at ss on 62 clock pins
# at placement, and 0.7 to 1.1 ns late for the port registers below them.
# Moved, the long wire hangs on the net above, to a single pin.
proc mistley_relocate_branches {reach} {
    set block [ord::get_db_block]
    set branches {}
    array set memo {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver ""
        set has_loads 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] in {CLK GATE clk0 clk1}} {
                set leaf 1
                break
            }
            set has_loads 1
        }
        if {$leaf || $driver eq "" || !$has_loads} continue
        if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} continue
        # The clock pins' buffers, their repeaters and the AXI4-Lite delay
        # chain stand where post_cts.tcl puts them
        if {[regexp {_pin_buffer|_repeater_|axil_clk_delay} [$driver getName]]} continue
        lappend branches [list [mistley_clock_depth $driver memo] $driver]
    }
    set moved 0
    set total 0.0
    foreach entry [lsort -integer -decreasing -index 0 $branches] {
        set driver [lindex $entry 1]
        set loads {}
        set dummies {}
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set has_output 0
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set has_output 1
                }
            }
            if {!$has_output} {
                lappend dummies [$iterm getInst]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y]
        }
        if {![llength $loads]} continue
        set xs [lsort -integer [lmap point $loads { lindex $point 0 }]]
        set ys [lsort -integer [lmap point $loads { lindex $point 1 }]]
        lassign [$driver getLocation] old_x old_y
        set outside [expr {(max(0, [lindex $xs 0] - $old_x, $old_x - [lindex $xs end]) \
                            + max(0, [lindex $ys 0] - $old_y, $old_y - [lindex $ys end])) / 1000.0}]
        if {$outside <= $reach} continue
        set median_x [lindex $xs [expr {[llength $xs] / 2}]]
        set median_y [lindex $ys [expr {[llength $ys] / 2}]]
        set best ""
        set best_distance inf
        foreach point $loads {
            set distance [expr {abs([lindex $point 0] - $median_x) + abs([lindex $point 1] - $median_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $point
            }
        }
        lassign $best new_x new_y
        $driver setLocation $new_x $new_y
        foreach dummy $dummies {
            $dummy setLocation $new_x $new_y
        }
        incr moved
        set total [expr {$total + (abs($new_x - $old_x) + abs($new_y - $old_y)) / 1000.0}]
    }
    puts [format "clock_balance: %d of %d branch buffers moved onto their loads, %.0f um in all" \
        $moved [llength $branches] $total]
}

# Registers and their clock: sequential cells with a CLK pin
proc mistley_is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [regexp {__s?df|__sdf} [[$inst getMaster] getName]]}
}

# The port whose net a clock net comes from, through buffers and gates
proc mistley_clock_root {net} {
    global mistley_root_memo
    set key [$net getName]
    if {[info exists mistley_root_memo($key)]} {
        return $mistley_root_memo($key)
    }
    set mistley_root_memo($key) ""
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                    set root [mistley_clock_root [$input getNet]]
                }
            }
        }
    }
    set mistley_root_memo($key) $root
    return $root
}

# The clock domain of a clock net as a register sees it: the clock gate
# that it comes from (or the port, where no gate lies between), with the
# number of inversions after it. A register may move only onto a leaf of
# the same domain: the gates of the register file's profile tables and of
# the counters' snapshots enable their registers, and a register moved
# onto another gate's leaf, or onto a free-running one, would load at the
# wrong edges (run r18's first rev A: gate-level simulation of the final
# netlist failed in every run after the ECO stage's moves).
proc mistley_clock_domain {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName]:[expr {$inversions % 2}]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven [$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            return "[$driver getName]:[expr {$inversions % 2}]"
        }
        if {[regexp {__(clk)?inv_} $master]} {
            incr inversions
        } elseif {![regexp {__(clk)?buf_|__clkdlybuf} $master]} {
            return "[$driver getName]:[expr {$inversions % 2}]"
        }
        set next ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] eq "A"} {
                set next [$input getNet]
            }
        }
        if {$next eq ""} {
            return "[$driver getName]:[expr {$inversions % 2}]"
        }
        set net $next
    }
    error "clock_balance: clock net [$net getName] more than 64 cells from its root"
}

# Registers of a clock on port paths: reached from an input port forward,
# or from an output port backward, through logic, with the scan and test
# ports and the clocks left out (functional mode holds them)
proc mistley_port_registers {clock} {
    global mistley_root_memo
    array unset mistley_root_memo
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        if {[[$bterm getNet] getSigType] eq "CLOCK" || [regexp {^(scan_|test_mode)} [$bterm getName]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [list [$bterm getNet] 0]]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[mistley_is_register $inst]} {
                    if {$input && [[$iterm getMTerm] getName] ni {D SCD}} continue
                    set clock_net [[$inst findITerm CLK] getNet]
                    if {$clock_net ne "NULL" && [mistley_clock_root $clock_net] eq $clock} {
                        dict set found [$inst getName] $inst
                    }
                } elseif {$depth < 40 && ![regexp {clkbuf|clkinv|dlclkp|conb|diode|tap|fill|decap} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend queue [list [$other getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}

proc mistley_clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# Put each port register of a clock whose clock arrives more than window ns
# from the port registers' mean onto a register leaf of the same clock
# domain (mistley_clock_domain) whose driver stands within reach um and
# whose registers arrive nearer the mean, at most four registers to a leaf over all passes, for
# up to five passes with the timer
# read again between them. Sign-off holds the port registers of a block
# with macros within 0.5 ns of their mean; in run r16 rd_err arrived
# 0.79 ns after it, on a leaf under the slow west-strip branches. On r16's
# tree at placement this took the worst port register of clk from 0.85 to
# 0.41 ns off the mean. The estimate comes from the calling session's
# parasitics.
proc mistley_balance_port_registers {clock window reach corner} {
    set total_moved 0
    # At most four registers moved onto a leaf over all passes: in run
    # r18 four a pass over three passes overloaded leaves (31 register
    # clock pins over 150 ps at tt in sign-off, 218 ps on
    # u_tdm_store/input_data[31])
    set taken [dict create]
    for {set pass 1} {$pass <= 5} {incr pass} {
        estimate_parasitics -placement
        set registers [mistley_port_registers $clock]
        if {![llength $registers]} {
            error "clock_balance: no port register of $clock found"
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
        puts [format "clock_balance: %s pass %d: %d port registers, mean arrival %.3f ns at %s, worst %.3f ns from it" \
            $clock $pass [llength $registers] $mean $corner $worst]
        # Register leaves of this clock: arrival of their first register
        # and the places of their registers
        set leaves {}
        foreach net [[ord::get_db_block] getNets] {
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
            # A moved register must stand within reach of the leaf's
            # driver. Counted from the leaf's registers, moved ones
            # included, a leaf crept pass by pass: in run r19
            # clknet_leaf_99_clk_regs, driven from x = 2,044 um, took port
            # registers up to x = 2,662 um along the north edge here, and
            # sign-off read 246 ps at tt at its clock pins
            set points {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    set points [list $x $y]
                }
            }
            if {$sample ne "" && [llength $points]} {
                lappend leaves [list $net [mistley_clock_arrival $sample] $points [mistley_clock_domain $net]]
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
                lassign $leaf net leaf_arrival points leaf_domain
                if {$net eq [$clock_pin getNet] || $leaf_domain ne $domain} continue
                if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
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
                puts [format "clock_balance: %s at %.3f ns, no leaf within %d um nearer the mean" [$inst getName] $arrival $reach]
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $best
            dict incr taken [$best getName]
            incr moved
            puts [format "clock_balance: %s from %.3f ns onto %s" [$inst getName] $arrival [$best getName]]
        }
        incr total_moved $moved
        if {!$moved} break
    }
    # The timer's parasitics again after the last moves: repair stops on
    # a stale estimate (EST-0104)
    estimate_parasitics -placement
    puts "clock_balance: $clock: $total_moved port registers moved to other leaves"
}

# Registers that stand far from the rest of their clock's registers, taken
# off the clock net before the tree builder (pre_cts.tcl), so that its tree
# covers the others alone. The AXI4-Lite registers stand in the west strip
# and their reset synchronizer at the axil_rst_n pin on the south edge, 1.3
# to 1.6 mm away: the builder's tree centred between the two, and in run
# r17's first tree a leaf of the west strip hung on a level-3 net whose
# buffer stood beside the synchronizer, 2.3 mm away (0.76 ns transition at
# ss, and port registers of axil_clk 4.43 to 6.63 ns at ss).
proc mistley_take_off_clock {patterns} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![mistley_is_register $inst]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend taken [list [$inst getName] [[$clock_pin getNet] getName]]
                $clock_pin disconnect
                break
            }
        }
    }
    return $taken
}

# Give each register taken off its clock a leaf buffer of its own beside it,
# fed from the net of its clock's pin-to-root chain (the pin buffer, the
# delay buffers and the repeaters of post_cts.tcl) whose driver stands
# nearest, and put delay cells ahead of that leaf buffer until the register's
# clock arrives within 0.1 ns of the mean arrival of the clock's port
# registers at the slow corner.
proc mistley_own_leaves {taken} {
    set block [ord::get_db_block]
    foreach entry $taken {
        lassign $entry inst_name clock_name
        set inst [$block findInst $inst_name]
        set clock_pin [$inst findITerm CLK]
        # The chain from the clock's pin to the tree's root: nets of one load
        set chain {}
        set net [[$block findBTerm $clock_name] getNet]
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} break
            set load_inst [[lindex $loads 0] getInst]
            set output ""
            foreach iterm [$load_inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq ""} break
            lappend chain $output
            set net $output
        }
        if {![llength $chain]} {
            error "clock_balance: no pin-to-root chain of $clock_name found for $inst_name"
        }
        lassign [$clock_pin getAvgXY] found x y
        set best ""
        set best_distance inf
        foreach net $chain {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $net
                }
            }
        }
        # Target: the mean of the clock's other port registers
        estimate_parasitics -placement
        set others [mistley_port_registers $clock_name]
        if {![llength $others]} {
            error "clock_balance: no port register of $clock_name to take the mean of"
        }
        set target [expr {[tcl::mathop::+ {*}[lmap other $others { mistley_clock_arrival $other }]] / [llength $others]}]
        $clock_pin connect $best
        # The timer's parasitics again after the connection: the resizer
        # stops on a stale estimate (EST-0104)
        estimate_parasitics -placement
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -load_pins [get_pins $inst_name/CLK] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
            -location $location -buffer_name own_leaf -net_name own_leaf_net
        [sta::sta_to_db_net [get_nets -of_objects [get_pins $inst_name/CLK]]] setSigType CLOCK
        estimate_parasitics -placement
        set delays 0
        while {[mistley_clock_arrival $inst] < $target - 0.1 && $delays < 24} {
            set leaf_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/CLK]] \
                -filter "direction==output"]]
            # Ahead of the first cell of the register's own chain
            set first $leaf_buffer
            while {1} {
                set input_net [get_nets -of_objects [get_pins -of_objects $first -filter "direction==input"]]
                if {[get_full_name $input_net] eq [$best getName]} break
                set first [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction==output"]]
            }
            insert_buffer -load_pins [get_pins -of_objects $first -filter "direction==input"] \
                -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -location $location \
                -buffer_name own_leaf_delay -net_name own_leaf_delay_net
            [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $first -filter "direction==input"]]] setSigType CLOCK
            incr delays
            estimate_parasitics -placement
        }
        puts [format "clock_balance: %s on a leaf of its own from %s with %d delay cells, %.3f ns at slow against a mean of %.3f ns" \
            $inst_name [$best getName] $delays [mistley_clock_arrival $inst] $target]
    }
}
