# Registers at their pins

# Global placement puts a register at the centroid of its nets, which for a
# register at a port or an SRAM output can lie millimetres from its pin. Move
# each such register beside its pin, and let detailed placement legalize it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
    return [regexp {__s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

# Registers whose data pin a net reaches, through buffers and inverters
proc registers_on {net depth} {
    set found {}
    if {$depth > 3} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_on [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The register that drives a net, through buffers and inverters
proc register_driving {net depth} {
    if {$depth > 3} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {[is_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [register_driving [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return NULL
}

# Whether an input port other than a clock, reset or test control reaches
# a register's data pin through logic alone. In run r07 the tdm_ready
# register, held at its pin on the north edge, left 0.18 ns at 12.7 ns on the
# path from rad_ready on the east edge.
proc fed_by_input_port {register} {
    set data [get_pins -quiet [$register getName]/D]
    if {$data eq ""} {
        return 0
    }
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_ports -quiet [get_full_name $start]] ne ""
            && ![regexp {^(clk|axil_clk|rst_n|axil_rst_n|scan_en|test_mode|scan_in)} [get_full_name $start]]} {
            return 1
        }
    }
    return 0
}

# Put an instance at a point, kept inside the core
proc move_to {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# Capture registers beside each macro's read data pins, in the channel
set offset [expr {round(4 * $dbu)}]
set captures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMax] - [$macro yMin] > [$macro yMax] - [$pin yMin]} {
            set y [expr {[$macro yMax] + $offset}]
        } else {
            set y [expr {[$macro yMin] - $offset - round(2.72 * $dbu)}]
        }
        foreach register [registers_on [$iterm getNet] 0] {
            move_to $register $x $y
            incr captures
        }
    }
}
puts "pin_registers: moved $captures capture registers beside the SRAM read data pins"

# Port registers and the reset synchronizers beside their pins
set ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[regexp {^(clk|axil_clk|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]]} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [registers_on $net 0]
        # Take the second stage of a synchronizer along with the first
        foreach register $registers {
            foreach iterm [$register getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach next [registers_on [$iterm getNet] 3] {
                        if {[string match "u_*_reset/*" [$next getName]]} {
                            lappend registers $next
                        }
                    }
                }
            }
        }
    } else {
        set registers [register_driving $net 0]
        if {$registers eq "NULL"} {
            set registers {}
        } elseif {[fed_by_input_port $registers]} {
            # Leave it where global placement put it, between its logic and
            # the pin: its input side starts at a port's budget, and its
            # output side has the output budget's whole remainder
            puts "pin_registers: [$registers getName] left in place, fed from an input port"
            set registers {}
        }
    }
    foreach register $registers {
        move_to $register $x $y
        incr ports
    }
    # The reset pins also feed the test-mode bypass gates of their
    # synchronizers. Global placement put those gates by the reset tree:
    # in run r12 the core reset's stood 430 um from rst_n, the port buffer
    # was placed between them, and the path from rst_n to the first
    # synchronizer stage took 0.87 ns (slack +0.039 ns at 13.2 ns in
    # sign-off, -0.211 ns at 12.7 ns). Move the synchronizer's other cells
    # beside the pin too, so that the port buffer lands there.
    if {[$bterm getName] in {rst_n axil_rst_n}} {
        set prefixes {}
        foreach register $registers {
            if {[regexp {^(u_\w+_reset/)} [$register getName] -> prefix] && $prefix ni $prefixes} {
                lappend prefixes $prefix
            }
        }
        set gates 0
        foreach inst [$block getInsts] {
            foreach prefix $prefixes {
                if {[string first $prefix [$inst getName]] == 0 && ![is_register $inst]} {
                    move_to $inst $x $y
                    incr gates
                }
            }
        }
        puts "pin_registers: moved $gates gates of the [$bterm getName] synchronizer beside its pin"
    }
}
puts "pin_registers: moved $ports port and reset registers beside their pins"
