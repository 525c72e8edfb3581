# After global routing

# Repair transitions and loads once more on the final global routes. The
# flow's repair runs on the first routes; the incremental routes after it,
# and after hold repair sent nets in the dense east region round long detours
# (run r08: 206 nets with more than 100 um over 1.5 times their half
# perimeter, u_fragmenter/u_crc/_03325_ 2,152 um of wire for 312 um), and 804
# pins broke the 0.5 ns transition limit at ss after routing. The repair
# comes before the diodes: after them the first incremental repair stopped
# with EST-0104 (inconsistent parasitics state) in run r11's first try.
# MISTLEY_GRT_REPAIR_PASSES passes, each stopping when nothing is over.
proc mistley_report_electrical {label} {
    estimate_parasitics -global_routing
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "post_global_route: $label: $slews transition and $caps capacitance violations"
    return [expr {$slews + $caps}]
}
for {set pass 1} {$pass <= $::env(MISTLEY_GRT_REPAIR_PASSES)} {incr pass} {
    if {[mistley_report_electrical "before repair pass $pass"] == 0} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$pass.rpt
}
mistley_report_electrical "after repair"

# Protect gates on long nets with diodes. The margin of 30% covers what
# detailed routing adds, and the SRAM inputs count through their run-time LEF.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
mistley_report_electrical "after the diodes"

