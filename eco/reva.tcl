# Rev A timing ECO edits

# Buffer each SRAM input that breaks the antenna rule beside its pin. The
# long wire then ends on the buffer's gate, four times the SRAM pin's gate
# area, since five rounds of diodes did not bring these nets under the ratio.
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
# Put the port registers of clk on leaves near their mean arrival, on the
# extracted wires (eco/port_balance.tcl). Sign-off allows 0.5 ns; the window
# of 0.2 ns about the mean of this wider set of port registers (every
# register that a port reaches through logic) keeps a subset within 0.4 ns
# of its own mean. This step comes first of the round's edits, since it
# lays the timer's parasitics anew. On run r16's rev A this moved 263
# registers and took the worst from 0.98 to 0.35 ns off the mean by this
# count (0.79 ns in sign-off before), with 152 clock nets to route again.
source $::env(MISTLEY_FLOW)/clock_balance.tcl
source [file join [file dirname $::env(ECO_EDITS)] port_balance.tcl]
if {![info exists ::eco_reroute]} {
    set ::eco_reroute [dict create]
}
# First take registers off leaves whose clock pins reach 0.21 ns at ss
# (150 ps at tt is about 0.228 ns at ss), onto leaves of the same domain
# nearby with the same clock arrival (eco_unload_slow_leaves)
set unload_moves 0
foreach clock {clk axil_clk} {
    incr unload_moves [eco_unload_slow_leaves $clock 0.21 200]
}
set port_moves [eco_balance_port_registers clk 0.2 200]

# Move input port buffers back beside their pins, after the port
# registers' step, which reads the extracted wires again. The flow's
# constraints leave the reset pins untimed, and in run r13 the rst_n
# buffer stood 420 um from its pin and synchronizer.
set pulled [pull_port_buffers 100]
progress "$round: [llength $pulled] buffers moved beside their input pins"

# Look for other work at 13.2 ns
lassign [slack_summary slow max] setup_wns
lassign [slack_summary fast min] hold_wns
if {$setup_wns >= 0 && $hold_wns >= 0 && [dict size $start_violations] == 0 && ![llength $antenna_pins]
    && ![llength $pulled] && !$port_moves && !$unload_moves} {
    set nothing_to_do 1
    progress "$round: no setup, hold, transition, capacitance or antenna miss, nothing to do"
    return
}

set buffered 0
set gate_pins {}
foreach pin_name $antenna_pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco: $round: no instance $inst_name for antenna pin $pin_name"
    }
    if {![[$inst getMaster] isBlock]} {
        lappend gate_pins [$inst findITerm $term]
        continue
    }
    set iterm [$inst findITerm $term]
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
        set x [expr {[$macro xMin] / double($dbu) - 4.0}]
    } else {
        set x [expr {[$macro xMax] / double($dbu) + 4.0}]
    }
    incr buffered
    set pin [get_pins "$inst_name/$term"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name eco_antenna_$buffered -net_name eco_antenna_net_$buffered
}
count_edits "$buffered SRAM inputs buffered against the antenna ratio"

# Repair the nets that broke the transition or capacitance limit at the
# start, each with a margin, since the new wires are only estimated until
# they are extracted, and with each net's wires scaled to its extracted
# length (repair_nets_scaled in eco_round.tcl)
repair_nets_scaled $start_violations 20

# Leave the clock nets over the limit as they are. Run r12 routed them
# again here (opened and routed afresh as they stood): sign-off then found
# port skew 1.007 ns at ss against 0.771 ns on the flow's own database,
# 317 pins over the transition limit at tt against 220, and a hold miss of
# 24 ps at ff on a scan input, since the new routes moved the clock
# arrivals after the hold repair below; the nets' cause is their length,
# which a reroute does not change.
set clock_pins 0
dict for {name net} $start_clock_violations {
    incr clock_pins [dict get $start_violating_pins $name]
}
progress "$round: [dict size $start_clock_violations] clock nets with $clock_pins pins over the limit left as built"

# Repair hold at ff where it is short of a margin for the new wires. The
# round routes the double-width clock trunks again after this repair
# (eco_round.tcl), which moves clock arrivals: in run r12, with a margin of
# 0.02 ns, two scan inputs ended 24 ps short at ff.
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
count_edits "hold repaired"

# Mend any setup miss that the new buffers cost
lassign [slack_summary slow max] setup_wns
if {$setup_wns < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    count_edits "setup repaired"
} else {
    progress [format "%s: no setup miss after the edits (%.3f ns), none repaired" $round $setup_wns]
}
report_round edited

# Put a diode beside every other gate pin over the ratio at the start, so
# that its net is routed again with the rest in the round's one detailed
# route: a diode pass after it costs a detailed route of its own (37 minutes
# on four threads for 88 nets in the trial on run r11). Legalization places
# the diodes with the other new cells. This comes after the timing edits:
# the timer stops on a net changed behind it (EST-0104, inconsistent
# parasitics state), and it reads the wires again after routing.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes_placed 0
foreach iterm $gate_pins {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[incr diodes_placed]]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
}
progress "$round: $diodes_placed diodes beside gate pins over the antenna ratio"

# Double the size of each buffer whose input is over the ratio, so that its
# larger gate takes the wire. On run r13 the met1 wire at
# u_fragmenter/wire652/A (buf_2) stayed at 444.48 against 400 through the
# diodes of the flow's session and of four diode passes here. This comes
# after the timing edits, as the diodes above do: a resized cell before
# them stops the repair with EST-0104. Clock buffers are kept as built
# (marked dont-touch above), and only their diode stands: run r21's stage
# stopped on ODB-0368 at the swap of axil_clk_delay_117446.
set upsized 0
set kept_clock 0
foreach iterm $gate_pins {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        incr kept_clock
        continue
    }
    if {![regexp {^(sky130_fd_sc_hd__(?:clk)?buf_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        continue
    }
    set bigger [[ord::get_db] findMaster $family[expr {2 * $size}]]
    if {$bigger ne "NULL" && [$inst swapMaster $bigger]} {
        incr upsized
    }
}
progress "$round: $upsized buffers over the antenna ratio at their input upsized, $kept_clock clock cells kept"
