# Rows and taps

# Cut the rows around each macro by its halo, then tap every row
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Remove the taps that fell inside a hard blockage, where no cell is placed
set block [ord::get_db_block]
set boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend boxes [$blockage getBBox]
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set cell [$inst getBBox]
    foreach box $boxes {
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
            [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "tapcell: removed $removed taps inside hard blockages"
