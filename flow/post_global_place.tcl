# After global placement

# Move the registers at ports and SRAM outputs beside their pins
source $::env(MISTLEY_FLOW)/pin_registers.tcl

# Stitch the scan chains by location
source $::env(MISTLEY_FLOW)/scan_stitch.tcl

# Connect the supply pins of the port buffers added since the grid was built
global_connect
