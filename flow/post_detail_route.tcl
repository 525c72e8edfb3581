# After detailed routing, in the detailed router's own session

# Keep the route before any diode, for a round in a session of its own if
# this one stops
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source $::env(MISTLEY_FLOW)/antenna_diode_lib.tcl
for {set round 1} {$round <= $::env(MISTLEY_DRT_ANTENNA_ROUNDS)} {incr round} {
    if {[mistley_antenna_diodes drt_$round 0] == 0} {
        break
    }
}
