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
# Each signal pin is placed where release 1.5 has it, at the floorplan, and the flow's pin placer does not
# run (ORFS skips it when FOOTPRINT_TCL is set). Release 1.3's pin placer put them in regions beside the
# channels, the output multiplexer, west of the L1 SRAM and along the south edge.
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pin_locations.tcl
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4

# POWER GRID
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
