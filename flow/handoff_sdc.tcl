# Integration constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
puts "handoff: $mode constraints of $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
read_spef $views/${design}_ss.spef

# Read the mode as sign-off reads it, with the extracted tree, so that the
# port delays name the register nearest the mean clock arrival
unset -nocomplain ::env(MISTLEY_FLOW)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts "handoff: $mode clock [get_name $clock] period [get_property $clock period] ns"
}

set sdc $views/${design}_$mode.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"
puts "handoff: done"
