# Clock tree report at one corner

# Read the database and the constraints against the tree
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "clocks: reading $::env(CLOCK_ODB) at the $::env(CORNERS) corner"
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Extract a routed database with the kit's rules for this corner, and
# estimate any other from its placement
set routed 0
foreach name {clk axil_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getWire] ne "NULL"} {
        set routed 1
    }
}
if {$routed} {
    # Extract with the kit's resistance per cut and read the SPEF back:
    # extract_parasitics alone leaves the timer without the wires
    puts "clocks: extracting with $::env(MISTLEY_RCX_RULES)"
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(MISTLEY_RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) clocks_$::env(CORNERS).spef]
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    puts "clocks: no routing on the clock nets, estimating parasitics from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
puts "clocks: session corner=$::env(CORNERS) parasitics=$parasitics clocks=[llength [all_clocks]]"

# Report the skew of timed paths with the constraints' derates
proc skew_report {check} {
    sta::redirect_string_begin
    set failed [catch {report_clock_skew -$check -digits 4} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "report_clock_skew -$check: $message"
    }
    puts $text
    set found [dict create]
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)\s*$} $line -> name]} {
            set clock $name
        } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $line -> value]} {
            if {$clock eq ""} {
                error "report_clock_skew -$check: skew line before any clock: $line"
            }
            dict set found $clock $value
        }
    }
    return $found
}
set setup_skew [skew_report setup]
set hold_skew [skew_report hold]

# Measure arrivals at the corner's own delays, without the 5% derate, so
# that a spread is the tree's and not the margin's
unset_timing_derate
report_clock_latency -digits 4

# Return the pin's rising arrival in ns, or fail when no clock reaches it
proc rising_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin] ($arrival)"
    }
    return $arrival
}

# Tell a macro by the class of its LEF master
proc is_block {cell} {
    return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Follow a clock from its net through buffers, inverters and clock gates
# to register and macro clock pins
proc trace_tree {root} {
    set tree [dict create registers {} macro_pins {} buffers 0 gates 0 diodes 0 others {}]
    set visited [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            if {[is_block $cell]} {
                dict lappend tree macro_pins $load
                continue
            }
            # Count antenna diodes apart, since repair puts them on clock nets too
            if {[string match "*__diode_*" [get_property [get_lib_cells -of_objects $cell] name]]} {
                dict incr tree diodes
                continue
            }
            if {[get_property $cell is_clock_gate]} {
                dict incr tree gates
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                dict incr tree buffers
            } elseif {[get_property $load is_register_clock]} {
                dict lappend tree registers $load
                continue
            } else {
                dict lappend tree others [get_full_name $load]
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $tree
}

# Map each register to its clock pin
set register_clock [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![is_block $cell]} {
        dict set register_clock [get_full_name $cell] $pin
    }
}
puts "clocks: [dict size $register_clock] edge-triggered registers"

# Trace and measure each clock
set macro_clock [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [get_property $clock sources]
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock $name has no net at its source [get_full_name $source]"
    }
    puts "clocks: tracing $name from [get_full_name $source]"
    set tree [trace_tree [get_nets [[$bterm getNet] getName]]]

    set arrivals {}
    foreach pin [dict get $tree registers] {
        lappend arrivals [rising_arrival $pin]
    }
    set sinks $arrivals
    foreach pin [dict get $tree macro_pins] {
        lappend sinks [rising_arrival $pin]
        dict set macro_clock [get_full_name $pin] [list $pin $name]
    }
    foreach other [dict get $tree others] {
        puts "clocks: $name reaches $other, which is no buffer, clock gate or register clock pin"
    }

    set registers [llength $arrivals]
    set line "clocks: tree clock=$name period=[get_property $clock period] registers=$registers"
    append line " macro_pins=[llength [dict get $tree macro_pins]] buffers=[dict get $tree buffers]"
    append line " gates=[dict get $tree gates] diodes=[dict get $tree diodes] other_loads=[llength [dict get $tree others]]"
    if {$registers} {
        set minimum [tcl::mathfunc::min {*}$arrivals]
        set maximum [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / $registers}]
        set spread [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
        append line [format " insertion_min=%.4f insertion_max=%.4f insertion_mean=%.4f spread=%.4f" \
            $minimum $maximum $mean $spread]
    }
    foreach {check values} [list setup $setup_skew hold $hold_skew] {
        if {[dict exists $values $name]} {
            append line " ${check}_skew=[dict get $values $name]"
        }
    }
    puts $line
}

# Trace each macro's read data to its first registers
proc capture_registers {cell register_clock} {
    set found [dict create]
    set queue {}
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[string match {dout1*} [get_property $pin lib_pin_name]]} {
            lappend queue [list $pin 0]
        }
    }
    if {![llength $queue]} {
        error "[get_full_name $cell] has no dout1 pins"
    }
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry driver depth
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set load_cell [get_cells -of_objects $load]
            set load_name [get_full_name $load_cell]
            if {[dict exists $register_clock $load_name]} {
                dict set found $load_name [dict get $register_clock $load_name]
            } elseif {![is_block $load_cell] && $depth < 8} {
                foreach output [get_pins -of_objects $load_cell -filter "direction==output"] {
                    lappend queue [list $output [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict values $found]
}

# Compare each macro clock pin with its capture registers
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
puts "clocks: $macros macros in the database, [dict size $macro_clock] macro clock pins on the trees"
set measured [dict create]
foreach pin_name [lsort [dict keys $macro_clock]] {
    lassign [dict get $macro_clock $pin_name] pin clock
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![dict exists $measured $cell_name]} {
        set arrivals {}
        foreach register [capture_registers $cell $register_clock] {
            lappend arrivals [rising_arrival $register]
        }
        dict set measured $cell_name $arrivals
    }
    set arrivals [dict get $measured $cell_name]
    set line "clocks: macro instance=$cell_name pin=[get_property $pin lib_pin_name]"
    append line " master=[get_property $cell ref_name] clock=$clock"
    append line [format " arrival=%.4f capture_registers=%d" [rising_arrival $pin] [llength $arrivals]]
    if {[llength $arrivals]} {
        append line [format " capture_min=%.4f capture_max=%.4f" \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    puts $line
}
puts "clocks: done macros=$macros"
