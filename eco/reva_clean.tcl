# Rev A clean-up round: what the rev A ECO stage's last detailed route left
#
# 1. Routing violations. In run r16 the stage's diode pass put a diode
#    beside an input of u_regfile/net3596 in the dense register-file region
#    at x = 2,110 um, y = 1,460 um, and its detailed route ended after its
#    24 iterations with 5 met1 and met2 shorts and spacing violations
#    there, held from its 14th iteration on. The nets that those markers
#    name, and every signal net of the cells within 3 um of them, lose
#    their wires and are routed again from a fresh global route, with the
#    clock trunks on their own guides (eco_round.tcl).
# 2. Transitions and loads. The stage repairs on its start's extracted
#    wires, and its routes and diode passes then lay new ones: in run r19
#    the stage's repair ended at 16 pins over the limit by the estimate, and
#    its routed result held 17, up to 1.09 ns on register-file nets that its
#    diode passes had routed again. The signal nets over a limit on this
#    round's extracted start are repaired, each with its estimate scaled
#    to its extracted transition, and then the nets that this repair
#    brought over 0.95 of the limit (near_limit.tcl). Clock nets stay as
#    built. make final runs this round four times, each on the routed and
#    extracted result of the one before.
# 3. Antennas. Three diode passes in run r19's stage left 6 nets over the
#    ratio, each with up to six diodes within 10 um of the gate pin: the
#    long wire is a single met1 or met2 piece at the pin, which the diodes,
#    joined on another layer, do not share. A buf_8 beside each such gate
#    pin of a signal net takes that wire on a gate 3 to 4.7 times larger
#    (0.7425 um2 against 0.159 to 0.2475) and leaves the pin a short net;
#    at an SRAM pin (0.06 um2 in the run-time LEF) it stands just outside
#    the macro. Clock pins are left to the diode passes that follow the
#    route.
# Hold is then repaired at ff with the stage's margin, and setup at ss if
# the new buffers cost a miss. The start's last report of the detailed
# router lies in the start round's own report and result folders.

source [file join [file dirname $::env(ECO_EDITS)] near_limit.tcl]
set over_start [near_limit_nets 1.0 start]

set start_results [file dirname $::env(ECO_START_ODB)]
set start_round [string map {eco_ {}} [file tail $start_results]]
set start_reports [string map {/results/ /reports/} $start_results]
if {$start_reports eq $start_results} {
    error "eco: $round: no report folder beside $start_results"
}

# The last detailed route of the start round: its last diode pass, or its
# first route when no diode pass ran
set report ""
set passes [lsort -dictionary [glob -nocomplain [file join $start_reports 5_route_drc_diodes_${start_round}_*.rpt]]]
if {[llength $passes]} {
    set report [lindex $passes end]
} else {
    set routes [lsort -dictionary [glob -nocomplain [file join $start_results ${start_round}_route_drc_*.rpt]]]
    if {[llength $routes]} {
        set report [lindex $routes end]
    }
}
set marker_nets {}
set boxes {}
set markers 0
if {$report eq ""} {
    # The start round routed nothing in detail and kept its wires
    progress "$round: the start round ran no detailed route"
    set stream [open /dev/null]
} else {
    progress "$round: last detailed route of $start_round: [file tail $report]"
    set stream [open $report]
}
# Read its markers: the nets and boxes
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $marker_nets} {
                lappend marker_nets $name
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|violation type)} $line]} {
        error "eco: $round: unread line in $report: $line"
    }
}
close $stream
if {$markers != [llength $boxes]} {
    error "eco: $round: $markers markers but [llength $boxes] boxes in $report"
}

# The antenna pins on this round's start
set pin_name ""
set antenna_pins {}
set stream [open [file join $out ${round}_before_antennas.rpt]]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
        continue
    }
    if {[string match *VIOLATED* $line] && $pin_name ni $antenna_pins} {
        lappend antenna_pins $pin_name
    }
}
close $stream

if {$markers == 0 && [dict size $over_start] == 0 && ![llength $antenna_pins]} {
    set nothing_to_do 1
    progress "$round: no routing violation, no signal net over a limit and no antenna pin left, nothing to do"
    return
}
progress "$round: $markers routing violations, [dict size $over_start] signal nets over a limit, [llength $antenna_pins] antenna pins"

# Name the nets to route again: those of the markers, and the signal nets
# of every cell within 3 um of a marker, the clock trunks aside (they are
# routed on their own guides once anything is routed)
set dbu [$block getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set ::eco_reroute [dict create]
foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: $round: no net $name from $report"
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        dict set ::eco_reroute [$net getName] $net
    }
}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set xl [expr {int($x0 * $dbu) - $margin}]
    set yl [expr {int($y0 * $dbu) - $margin}]
    set xh [expr {int($x1 * $dbu) + $margin}]
    set yh [expr {int($y1 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] < $xl || [$bbox xMin] > $xh || [$bbox yMax] < $yl || [$bbox yMin] > $yh} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
                dict set ::eco_reroute [$net getName] $net
            }
        }
    }
}
progress "$round: $markers violations in [file tail $report] on [llength $marker_nets] nets; [dict size $::eco_reroute] nets within 3 um to route again"

# Stop the detailed route after as many iterations as a diode pass
set ::env(DETAILED_ROUTE_END_ITERATION) $::env(ECO_DIODE_END_ITER)

# Repair the signal nets over the transition or load limit
if {[dict size $over_start]} {
    repair_near_limit $over_start 0.95 20
}

# A buf_8 beside each gate or SRAM pin of a signal net over the antenna ratio
set buffered 0
set left_pins 0
foreach pin_name $antenna_pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco: $round: no instance $inst_name for antenna pin $pin_name"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $round: no net at antenna pin $pin_name"
    }
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} {
        incr left_pins
        continue
    }
    lassign [$iterm getAvgXY] found x y
    # Put the buffer for an SRAM pin 4 um outside the macro edge nearest the
    # pin. In run r23 a repair buffer of din0[28] on g_bank[0].u_high, at the
    # pin's top edge, landed 211 um off below the macro, and the met4 wire
    # back over the macro broke the side-area ratio.
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        set offset [expr {4 * $dbu}]
        set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
                       [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
        set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        switch $nearest {
            0 { set x [expr {[$macro xMin] - $offset}] }
            1 { set x [expr {[$macro xMax] + $offset}] }
            2 { set y [expr {[$macro yMin] - $offset}] }
            3 { set y [expr {[$macro yMax] + $offset}] }
        }
    }
    set pin [get_pins "$inst_name/$term"]
    if {$pin eq ""} {
        error "eco: $round: the timer has no pin $pin_name"
    }
    incr buffered
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clean_antenna_$buffered -net_name eco_clean_antenna_net_$buffered
}
count_edits "$buffered gate and SRAM pins over the antenna ratio buffered, $left_pins clock pins left to the diode passes"

# Hold at ff with the stage's margin, and setup at ss if the buffers cost it
if {[dict size $over_start] || $buffered} {
    repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    count_edits "hold repaired"
    lassign [slack_summary slow max] setup_wns
    if {$setup_wns < 0} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
        count_edits "setup repaired"
    }
    report_round edited
}
