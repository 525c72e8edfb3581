# Timing of the routed design at one corner

# Read the final database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract with the kit's rules for this corner and the kit's resistance per
# cut (the technology LEF gives the cut layers none, so without these every
# via would count as a short). extract_parasitics only fills the database: the
# timer sees the wires once the SPEF is read back. Before this, the routed
# figures had pin loads only and read 1.3 to 1.8 ns better than sign-off.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(MISTLEY_RCX_RULES)
set spef [file join $::env(RESULTS_DIR) routed_$::env(CORNERS).spef]
write_spef $spef
read_spef $spef

# Read the constraints once the wires are known: the port delays count from
# the register nearest the mean clock arrival, which the wires decide
set ::clock_tree_built 1
read_sdc $::env(MISTLEY_SDC)
set_propagated_clock [all_clocks]

puts "routed: corner $::env(CORNERS), period $::env(CLK_PERIOD_NS) ns"
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3

# Count the failing setup endpoints and the instances on their worst paths,
# which a timing ECO would have to touch at most
set failing 0
set touched [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne ""} {
            dict set touched [get_full_name $inst] 1
        }
    }
}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(fill|decap|tapvpwrvgnd|diode)} $master]} {
        incr counted
    }
}
puts "routed: $failing failing setup endpoints"
puts [format "routed: %d instances on failing paths, %.2f%% of %d instances without fill, decap, tap and diode cells" \
    [dict size $touched] [expr {100.0 * [dict size $touched] / $counted}] $counted]

# Worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
