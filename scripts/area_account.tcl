# Cell area by cause

proc fail {message} {
    puts "area_account: error: $message"
    exit 1
}

foreach name {AREA_DB AREA_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# Read the database and the synthesized netlist's database
proc read_database {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "cannot read $path: $message"
    }
    if {[$database getChip] eq "NULL" || [[$database getChip] getBlock] eq "NULL"} {
        fail "$path holds no design"
    }
    return $database
}
puts "area_account: reading $::env(AREA_DB)"
if {![file readable $::env(AREA_DB)]} {
    fail "cannot read $::env(AREA_DB)"
}
if {[catch {read_db $::env(AREA_DB)} message]} {
    fail "cannot read $::env(AREA_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(AREA_DB) holds no design"
}
puts "area_account: reading $::env(AREA_REFERENCE)"
set reference [[[read_database $::env(AREA_REFERENCE)] getChip] getBlock]

proc area {master} {
    set dbu [[$master getDb] getDbuPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc library_cell {master} {
    return [regexp {^sky130_fd_sc_hd__} [$master getName]]
}

# Masters of the synthesized netlist
set synthesized [dict create]
set reference_area 0.0
set reference_cells 0
foreach inst [$reference getInsts] {
    set master [$inst getMaster]
    dict set synthesized [$inst getName] [$master getName]
    if {[$master isBlock]} continue
    if {![library_cell $master]} {
        fail "unknown master [$master getName] of [$inst getName] in the synthesized netlist"
    }
    set reference_area [expr {$reference_area + [area $master]}]
    incr reference_cells
}
puts "area_account: $reference_cells cells in the synthesized netlist"

# Classes of added instances: name, master, label, counted in the cell area
set rules {
    fill {^FILLER_} {__fill_} "fill" 0
    tap {^TAP_} {__tapvpwrvgnd_} "taps" 0
    decap {^DECAP_} {__decap_} "decaps" 0
    antenna {^(ANTENNA_|antenna_diode_|eco_antenna_diode_)} {__diode_} "antenna diodes" 1
    tie {} {__conb_} "tie cells" 1
    port {^(input|output)[0-9]+$} {__(buf|bufbuf|clkbuf)_} "port buffers" 1
    hold {(^|/)hold[0-9]+$} {__(dlygate|clkdlybuf|dlymetal|buf|clkbuf)} "hold buffers" 1
    wire {(^|/)wire[0-9]+$} {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_} "repair buffers wire*" 1
    load_slew {(^|/)load_slew[0-9]+$} {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_} "repair buffers load_slew*" 1
    max_cap {(^|/)max_cap[0-9]+$} {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_} "repair buffers max_cap*" 1
    max_length {(^|/)max_length[0-9]+$} {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_} "repair buffers max_length*" 1
    split {(^|/)split[0-9]+$} {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_} "repair buffers split*" 1
    rebuffer {(^|/)rebuffer[0-9]+$} {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_} "repair buffers rebuffer*" 1
    pin_buffer {_pin_buffer|_repeater_|_delay_} {__(clkbuf|buf|dlygate|clkdlybuf)} "clock pin, repeater, delay buffers" 1
    clock_load {^clkload[0-9]+$} {__(clkinv|clkbuf|inv|buf)} "clock-tree dummy loads" 1
    clock_tree {(^|/)(clkbuf_|delaybuf_)} {__(clkbuf|clkinv|buf|inv)_} "clock-tree buffers" 1
    clock_shaped {(^|/)(clock_leaf_copy|clock_group_buffer|clock_repeater|sram_clock_buffer|clock_fanout)[0-9]+$} {__clkbuf_} "clock leaf copies, fan-out level, group buffers, repeaters, SRAM clock buffers" 1
    sram_pin {(^|/)sram_pin_buffer_[0-9]+$} {__buf_} "SRAM address pin buffers" 1
    scan_enable {^scan_enable_(leaf|branch)_} {__(buf|bufbuf|clkbuf)_} "scan-enable tree" 1
}
set order {logic clock_gate scan resized removed}
set label [dict create logic "synthesis logic, unchanged" clock_gate "synthesis clock gates, unchanged" \
    scan "scan flops (area over dfxtp)" resized "resized synthesis cells" removed "synthesis cells removed"]
set counted [dict create logic 1 clock_gate 1 scan 1 resized 1 removed 1]
foreach {class name_pattern master_pattern text in_area} $rules {
    lappend order $class
    dict set label $class $text
    dict set counted $class $in_area
}
foreach class $order {
    dict set count $class 0
    dict set total $class 0.0
    dict set growth $class 0.0
}

proc add {class cells area change} {
    dict incr ::count $class $cells
    dict set ::total $class [expr {[dict get $::total $class] + $area}]
    dict set ::growth $class [expr {[dict get $::growth $class] + $change}]
}

# Classify each instance by its name in the synthesized netlist, or else by
# name and master. An instance that fits no class, or a master that is
# neither a library cell nor a macro, stops the script.
set db [ord::get_db]
set macros 0
set macro_area 0.0
set final_area 0.0
set final_cells 0
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + [area $master]}]
        dict set seen $name 1
        continue
    }
    if {![library_cell $master]} {
        fail "unknown master $master_name of $name"
    }
    set cell_area [area $master]

    # Cells of the synthesized netlist
    if {[dict exists $synthesized $name]} {
        dict set seen $name 1
        set was [$db findMaster [dict get $synthesized $name]]
        if {$was eq "NULL" || ![library_cell $was]} {
            fail "$name was [dict get $synthesized $name] at synthesis, which is not a library cell"
        }
        set was_area [area $was]
        set final_area [expr {$final_area + $cell_area}]
        incr final_cells
        if {[$was getName] eq $master_name} {
            if {[regexp {__s?dlclkp_} $master_name]} {
                add clock_gate 1 $cell_area 0.0
            } else {
                add logic 1 $cell_area 0.0
            }
        } elseif {[regexp {__df} [$was getName]] && [regexp {__sdf} $master_name]} {
            # Count the scan twin of the synthesized drive, and any other drive as resizing
            set twin [$db findMaster [regsub {__df} [$was getName] {__sdf}]]
            if {$twin eq "NULL"} {
                fail "$name: no scan twin of [$was getName]"
            }
            add scan 1 $cell_area [expr {[area $twin] - $was_area}]
            if {[$twin getName] ne $master_name} {
                add resized 0 0.0 [expr {$cell_area - [area $twin]}]
            }
        } else {
            add resized 1 $cell_area [expr {$cell_area - $was_area}]
        }
        continue
    }

    # Added cells, by name and master
    set found ""
    foreach {class name_pattern master_pattern text in_area} $rules {
        if {$name_pattern ne "" && ![regexp $name_pattern $name]} continue
        if {$name_pattern eq "" && ![regexp $master_pattern $master_name]} continue
        if {![regexp $master_pattern $master_name]} {
            fail "$name looks like a $class cell but its master is $master_name"
        }
        set found $class
        break
    }
    if {$found eq ""} {
        fail "no class for $name ($master_name)"
    }
    add $found 1 $cell_area $cell_area
    if {[dict get $counted $found]} {
        set final_area [expr {$final_area + $cell_area}]
        incr final_cells
    }
}

# Synthesized cells that are gone
foreach {name master_name} $synthesized {
    if {[dict exists $seen $name]} continue
    set was [$db findMaster $master_name]
    if {$was eq "NULL"} {
        fail "$name was $master_name at synthesis, which is not in the database's libraries"
    }
    add removed 1 0.0 [expr {-[area $was]}]
}

# Check that the classes add up to the whole change
set change [expr {$final_area - $reference_area}]
set sum 0.0
foreach class $order {
    if {[dict get $counted $class]} {
        set sum [expr {$sum + [dict get $growth $class]}]
    }
}
if {abs($sum - $change) > 0.01} {
    fail [format "classes add up to %.2f um2 of growth, the databases differ by %.2f um2" $sum $change]
}

# Print the table
set rule [string repeat - 86]
puts ""
puts [format "%-38s %8s %13s %13s %9s" class cells "area (um2)" "growth (um2)" "share"]
puts $rule
proc row {text cells area change} {
    set share [expr {$::change == 0 ? 0.0 : 100.0 * $change / $::change}]
    puts [format "%-38s %8d %13.1f %+13.1f %8.1f%%" $text $cells $area $change $share]
}
foreach class $order {
    if {[dict get $counted $class]} {
        row [dict get $label $class] [dict get $count $class] [dict get $total $class] [dict get $growth $class]
    }
}
puts $rule
puts [format "%-38s %8d %13.1f" "synthesized netlist" $reference_cells $reference_area]
puts [format "%-38s %8d %13.1f %+13.1f %8.1f%%" "cells of $::env(AREA_DB)" $final_cells $final_area $change 100.0]
puts [format "%-38s %8s %13s %+13.1f%%" "" "" "" [expr {100.0 * $change / $reference_area}]]
puts ""
puts "outside the cell area:"
foreach class $order {
    if {![dict get $counted $class]} {
        puts [format "%-38s %8d %13.1f" [dict get $label $class] [dict get $count $class] [dict get $total $class]]
    }
}
puts [format "%-38s %8d %13.1f" macros $macros $macro_area]
puts ""

# Slack and wire length at each added buffer, when timing inputs are given
if {![info exists ::env(AREA_SPEF)] || $::env(AREA_SPEF) eq ""} {
    puts "area_account: no AREA_SPEF, slack of the added buffers not reported"
    exit 0
}
foreach name {AREA_LIBERTY AREA_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach liberty $::env(AREA_LIBERTY) {
    read_liberty $liberty
}
puts "area_account: reading $::env(AREA_SPEF)"
read_spef $::env(AREA_SPEF)
read_sdc $::env(AREA_SDC)
set_propagated_clock [all_clocks]
set period [get_property [lindex [all_clocks] 0] period]
foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
}
set large [expr {0.2 * $period}]
puts [format "area_account: setup slack at %s, large slack taken as over %.2f ns (20%% of %.2f ns)" \
    $::env(AREA_SPEF) $large $period]

# Half perimeter of a net's pins in microns
proc net_span {net} {
    if {$net eq "NULL"} {
        return 0.0
    }
    set box [$net getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / [[$net getBlock] getDbUnitsPerMicron]}]
}

set buffer_classes {port wire load_slew max_cap max_length split rebuffer scan_enable}
foreach class $buffer_classes {
    dict set slack_count $class [dict create negative 0 small 0 large 0 untimed 0 long 0]
}
set long_wire 300.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $synthesized $name]} continue
    set class ""
    foreach {rule name_pattern master_pattern text in_area} $rules {
        if {$name_pattern ne "" && [regexp $name_pattern $name]} {
            set class $rule
            break
        }
    }
    if {$class ni $buffer_classes} continue
    set length 0.0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set length [expr {$length + [net_span [$iterm getNet]]}]
        }
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    set slack [get_property [get_pins $name/$output] slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
        set bin untimed
    } elseif {$slack < 0} {
        set bin negative
    } elseif {$slack > $large} {
        set bin large
    } else {
        set bin small
    }
    dict set slack_count $class $bin [expr {[dict get $slack_count $class $bin] + 1}]
    if {$length > $long_wire} {
        dict set slack_count $class long [expr {[dict get $slack_count $class long] + 1}]
    }
}
puts ""
puts [format "%-22s %8s %9s %9s %9s %9s %12s" class cells negative small large untimed "over [expr {int($long_wire)}] um"]
puts [string repeat - 86]
foreach class $buffer_classes {
    set bins [dict get $slack_count $class]
    set cells [expr {[dict get $bins negative] + [dict get $bins small] + [dict get $bins large] + [dict get $bins untimed]}]
    if {$cells == 0} continue
    puts [format "%-22s %8d %9d %9d %9d %9d %12d" [dict get $label $class] $cells \
        [dict get $bins negative] [dict get $bins small] [dict get $bins large] [dict get $bins untimed] [dict get $bins long]]
}
puts ""
puts "area_account: done"
