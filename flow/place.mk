# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# SCAN CHAINS
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# SPARE CELLS
# One set carries a small metal-only fix (the spare plan of the interface specification): two registers
# of the design's scan and reset type, a multiplexer, a compare pair, decode gates, set and clear logic,
# inverters and a buffer. Every register of the function has a set within SPARE_REACH um; the stage
# places set centres within SPARE_COVER um, which leaves 40 um for the set's own width and height and for
# legalization.
export SPARE_SET = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 \
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 \
    sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_4
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_ROWS = 3
export SPARE_REACH = 200
export SPARE_COVER = 160

# ELECTRICAL REPAIR
# Nets between the two channels route around the lane SRAMs, on Metal5 over them, where a wire extracts
# at about 0.27 fF/um against 0.19 fF/um elsewhere, and the estimate sees a straight line through the
# macros. Repair keeps half of Liberty's slew and capacitance limits in hand, so that those nets pass.
export CAP_MARGIN = 50
export SLEW_MARGIN = 50

# TIMING REPAIR
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.05
