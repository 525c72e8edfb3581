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

# The fragmenter's write stage beside its CRC. The 64 wr_data registers feed
# the packet buffer's SRAM data pins and the CRC, and load either a data
# beat from the port registers at the west edge or the CRC's answer.
# Global placement, by wire length alone, put them at the west end of the
# write channel beside the first SRAM column, and the CRC's 6,700 cells,
# for which the west has no room, east of the SRAM columns: in run r19 the
# CRC's answer crossed the die to wr_data through 26 repeaters, 0.451 ns
# short of 12.7 ns at ss on the flow's routed database (+0.049 ns at
# 13.2 ns), while the paths that a die crossing costs least on had room:
# port registers to wr_data +8.8 ns and wr_data to the SRAM data pins
# +6.4 ns. Hold the registers in an array at MISTLEY_WRITE_STAGE_UM (its
# centre, x y in um), at the east mouth of the write channel between the
# SRAM columns and the CRC, while the placer places the rest around them;
# post_global_place.tcl frees them for legalization.
lassign $::env(MISTLEY_WRITE_STAGE_UM) wx wy
set stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_fragmenter/wr_data\\?\[} [$inst getName]]} {
        lappend stage $inst
    }
}
if {[llength $stage] != 64} {
    error "pre_global_place: [llength $stage] wr_data registers found, 64 expected"
}
set stage [lmap pair [lsort -dictionary -index 0 [lmap inst $stage {list [$inst getName] $inst}]] {lindex $pair 1}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set columns 8
set pitch 0
foreach inst $stage {
    set pitch [expr {max($pitch, [[$inst getMaster] getWidth] + $site_width)}]
}
set pitch [expr {int(ceil(double($pitch) / $site_width)) * $site_width}]
set rows [expr {int(ceil([llength $stage] / double($columns)))}]
set x0 [expr {round($wx * $dbu) - $columns * $pitch / 2}]
set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
set y0 [expr {round($wy * $dbu) - $rows * $row_height / 2}]
set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
set orients [dict create]
foreach r [$block getRows] {
    dict set orients [[$r getBBox] yMin] [$r getOrient]
}
set k 0
foreach inst $stage {
    set column [expr {$k % $columns}]
    set row [expr {$k / $columns}]
    set y [expr {$y0 + $row * $row_height}]
    if {[dict exists $orients $y]} {
        $inst setOrient [dict get $orients $y]
    }
    $inst setLocation [expr {$x0 + $column * $pitch}] $y
    $inst setPlacementStatus FIRM
    incr k
}
puts [format "pre_global_place: %d wr_data registers held in %d rows from (%.1f, %.1f) um" \
    $k $rows [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
