# Hand-off views at one extraction corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
puts "handoff: $corner corner of $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Extract with the kit's rules for this corner and the kit's resistance per
# cut, which the technology LEF leaves out
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
puts "handoff: extracting with $::env(HANDOFF_RCX_RULES)"
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set spef $views/${design}_$corner.spef
write_spef $spef
puts "handoff: wrote $spef"

# Write the abstract and both netlists once, in the ss session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "handoff: wrote $views/$design.lef"
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    puts "handoff: wrote $views/$design.v"
    write_verilog -include_pwr_gnd $views/${design}_supplies.v
    puts "handoff: wrote $views/${design}_supplies.v"
}

# The typical corner gives parasitics only
if {$corner eq "tt"} {
    puts "handoff: done"
    exit
}

# Read the functional constraints as sign-off reads them, once the wires are
# known. The flow's own form of the file leaves scan_en and test_mode free.
read_spef $spef
unset -nocomplain ::env(MISTLEY_FLOW)
set ::clock_tree_built 1

# Drive every input but the clocks from the specification's buffer. The file
# puts the buffer on all inputs, so a model would carry its delay into the
# clock insertion that the chip's tree balances.
set source [open $::env(HANDOFF_SDC)]
set constraints [read $source]
close $source
set pattern {(\nset_driving_cell [^\n]*)\[all_inputs\]}
if {![regsub -all $pattern $constraints {\1[all_inputs -no_clocks]} constraints]} {
    error "handoff: no set_driving_cell on all_inputs in $::env(HANDOFF_SDC)"
}
set model_sdc $::env(RESULTS_DIR)/handoff_model_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $constraints
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts "handoff: constraints at $::env(CLK_PERIOD_NS) ns, clock ports without a driving cell"

# Write the timing model of the routed block
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "handoff: wrote $liberty"
puts "handoff: done"
