# Rev B timing ECO, second round

# Repair what the first round left at 12.7 ns, read on its extracted wires:
# the first round repairs its own new nets on their placement estimate, and
# its trial on run r13 left one: a wire repeater (clkbuf_1) that it put
# before an SRAM data input drove 133.9 fF once routed. The nets over a
# limit are repaired as in rev A's clean-up round (near_limit.tcl). No cell
# is moved here; setup and hold are repaired by sizing and buffering alone,
# as in the first round.
source [file join [file dirname $::env(ECO_EDITS)] near_limit.tcl]
set over_start [near_limit_nets 1.0 start]
lassign [slack_summary slow max] setup_wns
lassign [slack_summary fast min] hold_wns
if {$setup_wns >= 0 && $hold_wns >= 0 && [dict size $over_start] == 0} {
    set nothing_to_do 1
    progress "$round: no setup, hold, transition or capacitance miss at $::env(CLK_PERIOD_NS) ns, nothing to do"
    return
}
if {[dict size $over_start]} {
    repair_near_limit $over_start 0.95 20
} else {
    progress "$round: no signal net over the transition or capacitance limit"
}
lassign [slack_summary slow max] setup_wns
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -max_buffer_percent 0.5
    count_edits "setup repaired"
} else {
    progress [format "%s: no setup miss (%.3f ns), none repaired" $round $setup_wns]
}
repair_timing -hold -hold_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
count_edits "hold repaired"
report_round edited
