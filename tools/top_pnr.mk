# Place-and-route settings for the top

# Copy late registers with far-spread loads (the merge's fill counts, the hub's
# partition select, the reset synchronizer) and share their loads out by place
HHD_TOP_PNR_ARGS = PNR_REGISTER_COPIES=any

# Add the router's routability forecast and late-path list to the placement reports
HHD_TOP_PNR_ARGS += POST_REPAIR_TIMING_POST_PLACE_TCL=$(HHD_ROOT)/tools/hhd_top_placed.tcl
HHD_TOP_PLACED_REPORTS = $(HHD_ROOT)/tools/hhd_top_placed.tcl

# Cover every macro and its halo with a soft blockage after macro placement
HHD_TOP_PNR_ARGS += POST_MACRO_PLACE_TCL=$(HHD_ROOT)/tools/hhd_top_halos.tcl
HHD_TOP_FLOORPLAN_HOOKS = $(HHD_ROOT)/tools/hhd_top_halos.tcl

# Hold the clock trunks to M6 and M7 in global and detailed routing
HHD_TOP_PNR_ARGS += PRE_GLOBAL_ROUTE_TCL=$(HHD_ROOT)/tools/hhd_top_trunk_layers.tcl
HHD_TOP_ROUTE_HOOKS = $(HHD_ROOT)/tools/hhd_top_trunk_layers.tcl

# Mend the markers that detailed routing leaves, ahead of the check for unrouted nets
HHD_TOP_PNR_ARGS += POST_DETAIL_ROUTE_TCL=$(HHD_ROOT)/tools/hhd_top_route_finish.tcl
HHD_TOP_ROUTE_HOOKS += $(HHD_ROOT)/tools/hhd_top_route_finish.tcl
