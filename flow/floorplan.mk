# Floorplan settings

export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 0.75
export CORE_MARGIN = 10
export FOOTPRINT_TCL = $(MISTLEY_FLOW)/floorplan.tcl
# Cut the rows across the whole 60 um gap between the columns, so that no
# cell lands there. Repair buffers placed in the gap brought their wires down
# beside the west column's read address pins (run r06), and rows left there
# without taps fail the tap rule (run r07).
export MACRO_ROWS_HALO_X = 30
export MACRO_ROWS_HALO_Y = 10
export TAPCELL_TCL = $(MISTLEY_FLOW)/tapcell.tcl
export PDN_TCL = $(MISTLEY_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(MISTLEY_FLOW)/scan_replace.tcl
