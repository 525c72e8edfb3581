# After global placement

# Stitch the scan chains by location
source $::env(MISTLEY_FLOW)/scan_stitch.tcl

# Connect the supply pins of the port buffers added since the grid was built
global_connect
