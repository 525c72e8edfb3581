# Placement settings

# Spread the logic of the east region, which has room to spare, so that pin
# access on met1 is not crowded. At 0.45 the register file's densest 100 um
# bins held 0.70 of cell area after repair (run r16), and 0.53 at 0.35; but
# at 0.35 and 0.40 the logic spread into the mouths of the packet buffer's
# read and write channels, and the global route's overflow after three
# iterations, on run r17's clock tree, rose from 878 at 0.45 to 1,417 at
# 0.40 and 2,246 at 0.35 (run r17's trials)
export PLACE_DENSITY = 0.45
# Hold the global placer to MISTLEY_RF_MAX_DENSITY percent of the sites in
# the register file's area (x0 y0 x1 y1 in um; where run r17's global
# placement put its cells), and take the blockage away after it
# (pre_global_place.tcl)
export PRE_GLOBAL_PLACE_TCL = $(MISTLEY_FLOW)/pre_global_place.tcl
export MISTLEY_RF_BOX_UM ?= 1800 1275 2500 1525
export MISTLEY_RF_MAX_DENSITY ?= 50
# Centre of the fragmenter's write stage (wr_data), held during global
# placement at the east mouth of the write channel beside the CRC (x y in
# um; pre_global_place.tcl)
export MISTLEY_WRITE_STAGE_UM ?= 1700 566
export POST_GLOBAL_PLACE_TCL = $(MISTLEY_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(MISTLEY_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(MISTLEY_FLOW)/connect_supplies.tcl

# Timing-driven global placement repaired no net in 15 minutes at 60,000
# cells, so placement follows wire length and the resizer repairs after it
export GPL_TIMING_DRIVEN = 0

# The placer's routing estimate counts the SRAMs' met1 to met4 blockage as
# overflow (42% of tiles at 60,000 cells), so it only inflated cells
export GPL_ROUTABILITY_DRIVEN = 0

# Buffer the ports with buf_4. The resizer's own pick, a clock delay cell,
# keeps its footprint through repair and adds 0.4 ns to every port path.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# Pad the tie cells before each legalization
export PRE_DETAIL_PLACE_TCL = $(MISTLEY_FLOW)/conb_padding.tcl
# Buffer an SRAM address pin whose driver stands further away than this
# (flow/sram_pin_buffers.tcl, after global placement)
export MISTLEY_SRAM_PIN_REACH_UM = 100

# Repair transitions and loads to 85% of their limits: sign-off's extracted
# wires read slightly more load than the flow's estimates, and in run r07
# 1,508 pins lay within 10% over the 0.5 ns limit
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
