# OUTLINE
# Fixed from the first synthesis: 52% utilization of the macros and the cells less ABC's buffers, a 1.4:1
# die, and the margins of frame_builder (42 sites across, 5 rows up and down).
export DIE_AREA = 0 0 2822.880 2014.740
export CORE_AREA = 20.160 18.900 2802.720 1995.840
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# ABC's buffers are removed before placement, and repair adds back the ones that timing needs.
export REMOVE_ABC_BUFFERS = 1

# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

# MACROS AND PINS
# Pin regions follow the channels, so they are set once the macros are placed, and the flow's pin
# placer puts each pin inside its region.
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export CONTROL_PIN_STRIP = 120
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4

# POWER GRID
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
