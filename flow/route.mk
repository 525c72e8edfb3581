# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(MISTLEY_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MISTLEY_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(MISTLEY_FLOW)/pre_detail_route.tcl

# No antenna repair after global routing: the diodes go in after detailed
# routing (post_detail_route.tcl, antenna_diodes.tcl); see
# post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Decap inserted before detailed routing, in pF
export MISTLEY_DECAP_PF = 500

# Give the double-width clock rule only to trunks of this span or more. At
# 200 um the trees of run r08, which the flow builds again, give 110 trunks
# the rule, and r08's global route converged with them. Run r10's rebuilt
# trees gave 216 trunks at 200 um and 133 at 400 um, and the first global
# route overflowed at either threshold after 30 minutes, so the trees went
# back to r08's and the threshold back to 200 um.
export MISTLEY_TRUNK_SPAN_UM = 200

# Passes of transition and load repair on fresh global routes, and their
# transition margin in percent (post_global_route.tcl); the other repairs
# keep SLEW_MARGIN
export MISTLEY_GRT_REPAIR_PASSES = 2
export MISTLEY_GRT_SLEW_MARGIN = 30

# Antenna diodes in the detailed router's own session, at most this many
# rounds (post_detail_route.tcl); a round in a session of its own follows
# only for what they leave (flow/backend.mk)
export POST_DETAIL_ROUTE_TCL = $(MISTLEY_FLOW)/post_detail_route.tcl
export MISTLEY_DRT_ANTENNA_ROUNDS = 2
