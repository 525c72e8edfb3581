# Flow checks on a placed database

# Read the database named by CHECK_ODB with both corners' Liberty
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "check: FAIL $message"
    incr failures
}

# Make every object query of the SDC fail when it matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {[llength $found] == 0} {
            fail "QUERY $args matches nothing in $::env(CHECK_SDC)"
        }
        return $found
    }]
}
# Read the constraints as sign-off reads them, with the scan enable held
unset -nocomplain ::env(MISTLEY_FLOW)
read_sdc $::env(CHECK_SDC)
puts "check: read $::env(CHECK_SDC)"

# Every endpoint is constrained, and every input and output has a delay
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    fail "check_setup reports:\n$setup_report"
}

# Every macro is placed inside the core, on the grid, apart from the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

# Every supply pin is on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more unconnected supply pins"
}
# Check the grid itself, since cells off their rows before legalization
# touch no rail
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    error "check: $failures failures in $::env(CHECK_ODB) with $::env(CHECK_SDC)"
}
puts "check: PASS $::env(CHECK_ODB) with $::env(CHECK_SDC)"
