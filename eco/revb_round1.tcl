# Rev B timing ECO, first round

# Bring input port buffers back beside their pins (pull_port_buffers in
# eco_round.tcl); rev A's stage does the same, so this finds work only
# where rev A left some
set pulled [pull_port_buffers 100]
progress "$round: [llength $pulled] buffers moved beside their input pins"

# Look for other work at 12.7 ns. Clock nets over the transition limit are
# not work for this round, since the tree is frozen.
lassign [slack_summary slow max] setup_wns
lassign [slack_summary fast min] hold_wns
if {$setup_wns >= 0 && $hold_wns >= 0 && [dict size $start_violations] == 0 && ![llength $pulled]} {
    set nothing_to_do 1
    progress "$round: no setup, hold, transition or capacitance miss at $::env(CLK_PERIOD_NS) ns, nothing to do"
    return
}

# Close setup by sizing and buffering alone. Pin swaps, cloned gates and
# removed buffers would change the frozen netlist beyond those, and the
# buffer share keeps all rounds inside the touched-cell cap.
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -max_buffer_percent 0.5
    count_edits "setup repaired"
} else {
    progress [format "%s: no setup miss (%.3f ns), none repaired" $round $setup_wns]
}

# Mend hold at ff where it is short of a small margin
repair_timing -hold -hold_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
count_edits "hold repaired"

# Repair the signal nets now over the transition or capacitance limit
lassign [split_clock_nets [violating_nets]] violations
if {[dict size $violations]} {
    repair_nets_scaled $violations 20
} else {
    progress "$round: no signal net over the transition or capacitance limit"
}
report_round edited
