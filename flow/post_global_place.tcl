# After global placement

# Take away the register file's partial blockage (pre_global_place.tcl)
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        puts "post_global_place: partial blockage at [$blockage getMaxDensity]% removed"
        odb::dbBlockage_destroy $blockage
    }
}

# Free the write stage's registers that pre_global_place.tcl held
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_fragmenter/wr_data\\?\[} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "post_global_place: $freed wr_data registers freed"

# Move the registers at ports and SRAM outputs beside their pins
source $::env(MISTLEY_FLOW)/pin_registers.tcl

# Buffer the SRAM address pins against antenna damage
source $::env(MISTLEY_FLOW)/sram_pin_buffers.tcl

# Stitch the scan chains by location
source $::env(MISTLEY_FLOW)/scan_stitch.tcl

# Connect the supply pins of the port buffers added since the grid was built
global_connect
