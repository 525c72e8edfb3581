# Antenna diodes on a detailed route

# The global router's antenna repair after detailed routing stops in run
# r08 (GRT-0183, heap underflow during 3D maze routing on
# u_tdm_store/net790, with diodes alone and with congestion allowed alike).
# Here a diode goes beside each gate pin over the ratio, only the nets with a
# new diode lose their wires, the global router routes those nets alone, and
# the detailed router routes them against the rest. Returns the number of
# nets still over the ratio. With end_iter the detailed router stops after
# that many iterations; the flow's own rounds give none and run to the
# router's default.
proc mistley_antenna_diodes {round reroute_ndr {end_iter ""}} {
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the gate pins over the ratio
set report [file join $::env(REPORTS_DIR) antenna_diodes_$round.rpt]
set violations [check_antennas -report_file $report]
puts "antenna_diodes: round $round, $violations nets over the ratio"
if {$violations == 0} {
    puts "antenna_diodes: nothing to repair"
    return 0
}
set pins {}
set net_name ""
set pin_name ""
set stream [open $report]
foreach line [split [read $stream] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
        continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
        continue
    }
    if {[string match *VIOLATED* $line] && [lsearch -exact $pins $pin_name] < 0} {
        lappend pins $pin_name
    }
}
close $stream
if {![llength $pins]} {
    error "antenna_diodes: $violations nets over the ratio, but no violated pin read from $report"
}

# Put a diode beside each pin, on the pin's net
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set new {}
set nets {}
foreach pin_name $pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "antenna_diodes: no instance $inst_name for pin $pin_name"
    }
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
        # Beside a macro pin, just outside the macro's nearest edge
        set box [$inst getBBox]
        set gaps [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 4 * $dbu}] $y] \
                       [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 2 * $dbu}] $y] \
                       [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 4 * $dbu}]] \
                       [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 2 * $dbu}]]]
        set nearest inf
        foreach {gap point} $gaps {
            if {$gap < $nearest} {
                set nearest $gap
                lassign $point x y
            }
        }
    }
    set diode [odb::dbInst_create $block $diode_master antenna_diode_${round}_[llength $new]]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend new $diode
    if {[lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
    }
}
puts "antenna_diodes: [llength $new] diodes beside [llength $pins] pins on [llength $nets] nets"

# Legalize the diodes alone, with the tie cells kept off their neighbours
# as in every other legalization (a diode beside a tie cell failed the
# padding check of a later ECO round)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set failed 1
foreach limit {50 150 400} {
    set failed [catch {detailed_placement -max_displacement $limit} message]
    if {!$failed} {
        break
    }
    puts "antenna_diodes: no site within $limit um for every diode ($message)"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The check that follows holds sites and overlaps. With the padding still
# set it also failed on ten tie cells that the decap insertion had put
# against their neighbours before detailed routing (run r11), which no
# diode touched; the legalization above kept the padding for the diodes.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {$failed} {
    error "antenna_diodes: diodes not legalized within 400 um"
}
puts "antenna_diodes: diodes legalized within $limit um"
check_placement
global_connect

# Route the nets with a new diode again. In a session of its own, the nets
# with a non-default rule go too: the detailed router, started on a routed
# database, reads the stored wires of the double-width clock trunks wrongly
# and writes them back with segments missing (run r08: 70 of the 110 trunks
# came out of that session open, a path of one point where a segment had
# been, while the detailed router's own output had no such path). Routed
# afresh there, they come out whole. In the detailed router's own session
# (post_detail_route.tcl) they keep their wires.
set ndr_nets 0
if {$reroute_ndr} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
            lappend nets [$net getName]
            incr ndr_nets
        }
    }
}
puts "antenna_diodes: $ndr_nets nets with a non-default rule routed again"
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
global_route -allow_congestion -critical_nets_percentage 0
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_diodes_$round.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
if {$end_iter ne ""} {
    lappend arguments -droute_end_iter $end_iter
}
detailed_route {*}$arguments
set left [check_antennas]
puts "antenna_diodes: round $round, $left nets over the ratio after repair"
return $left
}
