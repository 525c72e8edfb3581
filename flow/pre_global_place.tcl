# Before global placement: room for repair in the register file

# Placement repair and the global route's repair passes add buffers and size
# cells up where the register file's fan-out trees stand, and detailed
# placement legalizes them beside where they were put. In run r17 the
# register file's 50 um bins went from 0.37 of cell area after global
# placement to 0.83 after placement repair and 0.91 after the global route's
# repair, and the detailed route stalled with 103 violations in one such
# bin. A partial placement blockage over the register file's area holds the
# global placer to MISTLEY_RF_MAX_DENSITY percent of the sites there (the
# placer fills the rest with fixed dummies), so that the register file's
# logic spreads over a larger area. post_global_place.tcl removes the
# blockage before anything else, so that repair and legalization may use
# the room it kept free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MISTLEY_RF_BOX_UM) x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
$blockage setMaxDensity $::env(MISTLEY_RF_MAX_DENSITY)
puts "pre_global_place: partial blockage at $::env(MISTLEY_RF_MAX_DENSITY)% over ($x0, $y0) to ($x1, $y1) um"
