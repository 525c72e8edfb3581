# Trial (run r18, not in the flow's settings): padding for the cells of
# crowded bins. Tried as the detailed-placement hook of the placement stage,
# in pre_cts.tcl and after the clock tree's repair in post_cts.tcl, and in
# pre_global_route.tcl and before each repair pass's legalization in
# post_global_route.tcl; dropped, see run r18's record.

# Repair adds buffers and sizes cells up where they stand, and detailed
# placement legalizes each one beside where it was put, so that a few bins
# fill up while their neighbours keep room (run r17: 50 um bins of the
# register file at 0.83 of cell area after placement repair and 0.91 after
# the global route's repair, where the detailed route stalled). Before each
# legalization, every movable cell in a square bin of MISTLEY_DENSE_BIN_UM
# whose cell area exceeds MISTLEY_DENSE_BIN of the bin gets a site of
# padding on each side, so that legalization moves the surplus into the
# neighbouring bins and leaves a free site beside the crowded cells' pins.
# Padding lives in the session only; each stage sets it again.
proc mistley_pad_dense {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set size [expr {$::env(MISTLEY_DENSE_BIN_UM) * $dbu}]
    set limit $::env(MISTLEY_DENSE_BIN)
    array set area {}
    array set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        set key "[expr {int(([$box xMin] + [$box xMax]) / 2 / $size)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $size)}]"
        set area($key) [expr {[info exists area($key)] ? $area($key) : 0.0}]
        set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight]}]
        if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
            lappend cells($key) [sta::find_instance [$inst getName]]
        }
    }
    set bins 0
    set padded {}
    set worst 0.0
    foreach key [array names area] {
        set share [expr {$area($key) / double($size) / $size}]
        set worst [expr {max($worst, $share)}]
        if {$share > $limit && [info exists cells($key)]} {
            incr bins
            lappend padded {*}$cells($key)
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    puts [format "dense_padding: %s: densest bin %.2f, %d bins over %.2f, %d cells padded" \
        $label $worst $bins $limit [llength $padded]]
}
