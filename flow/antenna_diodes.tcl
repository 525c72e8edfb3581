# Antenna diodes after detailed routing, in a session of its own
utl::set_metrics_stage "antennadiodes__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANTENNA_START) 5_1_grt.sdc
source $::env(MISTLEY_FLOW)/antenna_diode_lib.tcl
mistley_antenna_diodes $::env(ANTENNA_ROUND) 1
orfs_write_db $::env(ANTENNA_END)
puts "antenna_diodes: done"
