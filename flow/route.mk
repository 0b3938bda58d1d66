# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# FILL
# Decap cells break Metal1 spacing (M1.b) on this kit, so the rows take plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL REPORT
# The extraction is timed at each corner as sign-off times it.
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl
