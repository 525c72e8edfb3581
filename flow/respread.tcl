# Trial (run r17, not in the flow's settings): spread what placement repair
# added. After repair_design the repaired netlist is placed again by the
# global placer's incremental mode at the flow's density, with every buffer
# and inverter taken off its place first (the mode places only cells
# without one: with all placed it skips, GPL-0156), and with the registers
# (among them those at the pins and the SRAM capture registers), the clock
# gates, the SRAM pin buffers and the port buffers held where they stand;
# detailed placement then legalizes. Run as POST_RESIZE_TCL.
global_connect
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {__s?df|__s?dlclkp|__conb} $master] || [regexp {^(sram_pin_buffer_|input|output)} $name]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
        incr freed
    }
}
puts "respread: [llength $held] cells held, $freed buffers and inverters to be placed again"
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "respread: done"
