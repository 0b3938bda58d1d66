PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# LEVELS
# frame_builder is the released level. frame_builder_bw10 is built from the same RTL with FB_BW10 for the
# 10 MHz channel, with its own settings and scripts in flow/bw10 and its own build folder.
LEVEL ?= frame_builder
ifeq ($(LEVEL),frame_builder)
include $(PROJECT_ROOT)/flow/config.mk
LEVEL_CONFIG = $(FLOW_DIR)/config.mk
else ifeq ($(LEVEL),frame_builder_bw10)
include $(PROJECT_ROOT)/flow/bw10/config.mk
LEVEL_CONFIG = $(LEVEL_DIR)/config.mk
include $(LEVEL_DIR)/eco.mk
WORK_HOME ?= $(PROJECT_ROOT)/build/bw10
else
$(error LEVEL is frame_builder or frame_builder_bw10, not $(LEVEL))
endif

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LEVEL_CONFIG) \
    WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/eco
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LEVEL_CONFIG) \
    WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts route final eco views report-place report-cts check-floorplan check-floorplan-fails image \
    image-route check-clock-tree check-clock-tree-fails scan-shift scan-shift-fails check-topmetal2 \
    check-topmetal2-fails check-spares check-spares-fails check-macro-drc check-macro-drc-fails check-views \
    check-views-fails FORCE

# STAGE INPUTS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is
# redone when the content of its inputs changes, not their dates. The floorplan takes the synthesized database, which
# the floorplan reads, rather than the netlist, whose src attributes carry RTL line numbers, so that an
# RTL edit that leaves the logic as it was redoes synthesis alone.
ifeq ($(LEVEL),frame_builder)
SYNTH_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.mk $(VERILOG_FILES) $(FLOW_SDC) \
    $(CONSTRAINTS_DIR)/func.sdc
FLOORPLAN_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.mk $(RESULTS)/1_synth.odb \
    $(RESULTS)/1_synth.sdc $(addprefix $(FLOW_DIR)/,layer_rc.tcl rc_scales.tcl outline.tcl tracks.tcl fastroute.tcl scan.tcl \
    srams.tcl macros.tcl pin_locations.tcl rows.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/place.mk $(FLOW_DIR)/place_repair.tcl $(FLOW_DIR)/scan_chains.tcl \
    $(addprefix $(FLOW_DIR)/,post_global_place.tcl spares.tcl spare_centres.py) $(RESULTS)/2_floorplan.odb \
    $(RESULTS)/2_floorplan.sdc
CTS_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/cts.mk $(addprefix $(FLOW_DIR)/,srams.tcl locations.tcl \
    clock_tree.tcl clock_fanout.tcl clock_leaves.tcl clock_sizing.tcl clock_balance.tcl post_cts.tcl route_layers.tcl) $(FLOW_SDC) \
    $(CONSTRAINTS_DIR)/func.sdc $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
ROUTE_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/route_layers.tcl \
    $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
FINAL_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/final_corners.tcl $(RESULTS)/5_route.odb \
    $(RESULTS)/5_route.sdc
VIEWS_INPUTS = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/rc_scales.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc /opt/signoff/sdc.tcl \
    $(addprefix $(ECO_RESULTS)/6_final.,odb spef v gds)
ECO_INPUTS = $(FLOW_DIR)/config.mk $(FLOW_DIR)/eco.mk $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/route_layers.tcl \
    $(FLOW_DIR)/final_corners.tcl $(FLOW_SDC) \
    $(CONSTRAINTS_DIR)/func.sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef
else
SYNTH_INPUTS = $(LEVEL_DIR)/config.mk $(LEVEL_DIR)/synth.mk $(DESIGN_JSON) $(VERILOG_FILES) $(FLOW_SDC) \
    $(CONSTRAINTS_DIR)/func.sdc
FLOORPLAN_INPUTS = $(LEVEL_DIR)/config.mk $(LEVEL_DIR)/floorplan.mk $(RESULTS)/1_synth.odb \
    $(RESULTS)/1_synth.sdc $(addprefix $(FLOW_DIR)/,layer_rc.tcl rc_scales.tcl outline.tcl tracks.tcl fastroute.tcl scan.tcl \
    rows.tcl) $(addprefix $(LEVEL_DIR)/,srams.tcl macros.tcl pin_locations.tcl pdn.tcl)
PLACE_INPUTS = $(LEVEL_DIR)/config.mk $(FLOW_DIR)/place.mk $(FLOW_DIR)/place_repair.tcl $(FLOW_DIR)/scan_chains.tcl \
    $(addprefix $(FLOW_DIR)/,post_global_place.tcl spares.tcl spare_centres.py) $(RESULTS)/2_floorplan.odb \
    $(RESULTS)/2_floorplan.sdc
CTS_INPUTS = $(LEVEL_DIR)/config.mk $(LEVEL_DIR)/cts.mk $(addprefix $(LEVEL_DIR)/,srams.tcl clock_tree.tcl \
    clock_balance.tcl post_cts.tcl) $(addprefix $(FLOW_DIR)/,locations.tcl clock_fanout.tcl clock_leaves.tcl \
    clock_sizing.tcl route_layers.tcl) $(FLOW_SDC) $(CONSTRAINTS_DIR)/func.sdc $(RESULTS)/3_place.odb \
    $(RESULTS)/3_place.sdc
ROUTE_INPUTS = $(LEVEL_DIR)/config.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/route_layers.tcl \
    $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
FINAL_INPUTS = $(LEVEL_DIR)/config.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/final_corners.tcl $(RESULTS)/5_route.odb \
    $(RESULTS)/5_route.sdc
VIEWS_INPUTS = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/rc_scales.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc /opt/signoff/sdc.tcl \
    $(addprefix $(ECO_RESULTS)/6_final.,odb spef v gds)
ECO_INPUTS = $(LEVEL_DIR)/config.mk $(FLOW_DIR)/eco.mk $(LEVEL_DIR)/eco.mk $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/route_layers.tcl \
    $(FLOW_DIR)/final_corners.tcl $(FLOW_SDC) \
    $(CONSTRAINTS_DIR)/func.sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef
endif

define stamp
$(STAMPS)/$(1).sha256: FORCE | $(2)
	@mkdir -p $$(@D)
	@sha256sum $$($(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,,SYNTH_INPUTS))
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb,FLOORPLAN_INPUTS))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb,PLACE_INPUTS))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb,CTS_INPUTS))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb,ROUTE_INPUTS))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb,FINAL_INPUTS))
$(eval $(call stamp,eco,$(RESULTS)/6_final.gds,ECO_INPUTS))
$(eval $(call stamp,views,$(ECO_RESULTS)/6_final.gds,VIEWS_INPUTS))

# STAGES
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(ORFS) do-route

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.sha256
	$(ORFS) do-finish do-gds

# ECO ON THE ROUTED DATABASE
# A variant of its own, started from copies of the base variant's final database, SDC and SPEF. ORFS
# then writes its 6_final views and GDS from the 6_1_fill files that flow/eco.tcl writes.
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sha256
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/*
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_in.spef
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(ORFS_ECO) do-6_report do-gds

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty models at the slow, typical and fast corners, netlist, SPEF, an SDC for
# each mode and corner and the list of spare cells, all from the ECO variant, under build/views
# (frame_builder_bw10's under its own build folder). The SDCs are written by flow/views.tcl with every
# port delay as a number, so constraints/ is not copied.
VIEWS = $(if $(filter frame_builder,$(LEVEL)),$(PROJECT_ROOT)/build/views,$(WORK_HOME)/views)
views: $(VIEWS)/$(DESIGN_NAME).lef
$(VIEWS)/$(DESIGN_NAME).lef: $(STAMPS)/views.sha256
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_SPEF=$(ECO_RESULTS)/6_final.spef VIEWS_OUT=$(VIEWS) \
	    VIEWS_SRAMS="$(SRAMS)" $(OPENROAD) $(FLOW_DIR)/views.tcl
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN_NAME).spef

# VIEWS CHECK
# The views as the chip reads them: the LEF against the routed die and the pin edges, each Liberty
# model and SDC in OpenSTA with the final netlist, and the spare list against the routed layout. It reads
# what make views last wrote.
check-views:
	CHECK_VIEWS=$(VIEWS) CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SRAMS="$(SRAMS)" \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_views.tcl

# The same check on a copy whose LEF is 10 um wider, has cell_valid on TopMetal2 and a TopMetal1
# obstruction over the supply pins, whose functional slow SDC sources a file, whose shift fast SDC loads
# a port that the netlist lacks and whose spare list lacks a cell must miss each.
VIEWS_BROKEN = $(VIEWS)_broken
check-views-fails:
	bash $(PROJECT_ROOT)/scripts/break_views.sh $(VIEWS) $(VIEWS_BROKEN)
	! CHECK_VIEWS=$(VIEWS_BROKEN) CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SRAMS="$(SRAMS)" \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_views.tcl > $(VIEWS_BROKEN)/check_views.log
	grep "^MISS   LEF size is the die " $(VIEWS_BROKEN)/check_views.log
	grep "^MISS   nothing on TopMetal2 .*pin cell_valid" $(VIEWS_BROKEN)/check_views.log
	grep "^MISS   SDC func slow stand-alone .*source /opt/signoff/sdc.tcl" $(VIEWS_BROKEN)/check_views.log
	grep "^MISS   SDC shift fast reads .*cell_spare" $(VIEWS_BROKEN)/check_views.log
	grep "^MISS   supply pins free of obstructions " $(VIEWS_BROKEN)/check_views.log
	grep "^MISS   spare list .* 1 missing" $(VIEWS_BROKEN)/check_views.log

# REPORTS
report-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_report_timing

report-cts: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_report_timing

# FLOORPLAN CHECK
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The same check on a copy of the placed database with lane 4 turned from MX to R0 must miss, and so must
# one on a copy with scan chain 14 cut at its first flop, one with a die setting a site wider, one with
# cell_first listed at another place, and one with lanes 4 and 6 moved down onto lanes 1 and 3.
check-floorplan-fails: $(RESULTS)/3_place.odb
	ROTATE_DB_IN=$(RESULTS)/3_place.odb ROTATE_DB_OUT=$(RESULTS)/3_place_lane4_r0.odb \
	    $(OPENROAD) $(FLOW_DIR)/rotate_lane_sram.tcl
	! CHECK_DB=$(RESULTS)/3_place_lane4_r0.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan_lane4_r0.log
	grep "^MISS .*lane 4 orientation" $(RESULTS)/check_floorplan_lane4_r0.log
	CUT_DB_IN=$(RESULTS)/3_place.odb CUT_DB_OUT=$(RESULTS)/3_place_chain14_cut.odb \
	    $(OPENROAD) $(FLOW_DIR)/cut_scan_chain.tcl
	! CHECK_DB=$(RESULTS)/3_place_chain14_cut.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan_chain14_cut.log
	grep "^MISS .*scan chain 14 " $(RESULTS)/check_floorplan_chain14_cut.log
	! DIE_AREA="0 0 2669.760 1905.120" CHECK_DB=$(RESULTS)/3_place.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan_die.log
	grep "^MISS .*setting DIE_AREA" $(RESULTS)/check_floorplan_die.log
	sed 's/^\(place_pin -pin_name {cell_first} .* -location {[0-9.]*\) [0-9.]*}/\1 1000.000}/' \
	    $(FLOW_DIR)/pin_locations.tcl > $(RESULTS)/pin_locations_moved.tcl
	! FOOTPRINT_TCL=$(RESULTS)/pin_locations_moved.tcl CHECK_DB=$(RESULTS)/3_place.odb \
	    CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	    > $(RESULTS)/check_floorplan_pin.log
	grep "^MISS .*pin locations" $(RESULTS)/check_floorplan_pin.log
	SEAM_DB_IN=$(RESULTS)/3_place.odb SEAM_DB_OUT=$(RESULTS)/3_place_seam_closed.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/close_seams.tcl
	! CHECK_DB=$(RESULTS)/3_place_seam_closed.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan_seam.log
	grep "^MISS .*lanes 1 and 4 a seam apart" $(RESULTS)/check_floorplan_seam.log
	grep "^MISS .*lanes 3 and 6 a seam apart" $(RESULTS)/check_floorplan_seam.log

# PICTURE
image: $(WORK_HOME)/$(DESIGN_NAME)_$(FLOW_VARIANT)_place.png
$(WORK_HOME)/$(DESIGN_NAME)_$(FLOW_VARIANT)_place.png: $(RESULTS)/3_place.odb $(FLOW_DIR)/snapshot.tcl \
    $(FLOW_DIR)/snapshot.py
	SNAPSHOT_DB=$< SNAPSHOT_BOXES=$(RESULTS)/3_place.boxes $(OPENROAD) $(FLOW_DIR)/snapshot.tcl
	klayout -zz -rd boxes_file=$(RESULTS)/3_place.boxes -rd png_file=$@ -r $(FLOW_DIR)/snapshot.py

# CHECKS ON THE ROUTED LAYOUT
# They read the ECO variant, which is what sign-off reads and what is handed on.

# ROUTED PICTURE
# The routing layers of the ECO variant's GDS, with the spare sets marked in yellow.
image-route: $(WORK_HOME)/$(DESIGN_NAME)_$(FLOW_VARIANT)_route.png
$(WORK_HOME)/$(DESIGN_NAME)_$(FLOW_VARIANT)_route.png: $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/route_snapshot.py \
    $(FLOW_DIR)/spare_boxes.tcl
	SPARE_BOXES_DB=$(ECO_RESULTS)/6_final.odb SPARE_BOXES_OUT=$(WORK_HOME)/spare_boxes.txt \
	    $(OPENROAD) $(FLOW_DIR)/spare_boxes.tcl
	klayout -zz -rd gds_file=$< -rd lyp_file=$(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp -rd png_file=$@ \
	    -rd spares_file=$(WORK_HOME)/spare_boxes.txt -r $(FLOW_DIR)/route_snapshot.py

# CLOCK TREE CHECK
# Insertion delay and skew of both clocks on the routed layout, at each mode and corner.
check-clock-tree: $(ECO_RESULTS)/6_final.gds
	CHECK_DB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) $(PROJECT_ROOT)/scripts/clock_tree_check.tcl

# The same check on a copy whose second clk trunk buffer is a delay cell must miss.
check-clock-tree-fails: $(ECO_RESULTS)/6_final.gds
	SLOW_DB_IN=$(ECO_RESULTS)/6_final.odb SLOW_DB_OUT=$(ECO_RESULTS)/6_final_slow_trunk.odb \
	    $(OPENROAD) $(FLOW_DIR)/slow_trunk.tcl
	! CHECK_DB=$(ECO_RESULTS)/6_final_slow_trunk.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/clock_tree_check.tcl > $(RESULTS)/clock_tree_slow_trunk.log
	grep "^MISS .* clk .*insertion delay" $(RESULTS)/clock_tree_slow_trunk.log

# SCAN SHIFT SIMULATION
scan-shift: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/scan_shift.py $(ECO_RESULTS)/6_final.v $(WORK_HOME)/scan_shift

# The same simulation on a copy of the netlist with chain 5 cut in the middle must miss there.
scan-shift-fails: $(ECO_RESULTS)/6_final.gds
	! $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/scan_shift.py $(ECO_RESULTS)/6_final.v $(WORK_HOME)/scan_shift_cut \
	    --cut 5 > $(WORK_HOME)/scan_shift_cut.log
	grep "^MISS   chain 5:" $(WORK_HOME)/scan_shift_cut.log

# TOPMETAL2 KEEP-OUT
check-topmetal2: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/topmetal2_check.py $< --top $(DESIGN_NAME)

# Two TopMetal2 lines 3 um apart, one 6 um wide, must miss TM2.bR.
check-topmetal2-fails:
	mkdir -p $(WORK_HOME)/topmetal2
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/topmetal2_bad_gds.py $(WORK_HOME)/topmetal2/topmetal2_bad.gds
	! $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/topmetal2_check.py $(WORK_HOME)/topmetal2/topmetal2_bad.gds \
	    > $(WORK_HOME)/topmetal2/topmetal2_bad.log
	grep "^MISS   TM2.bR" $(WORK_HOME)/topmetal2/topmetal2_bad.log

# MACRO AREA DRC
# The kit's main and extra DRC rules on the nine SRAM macros and what is drawn within 5 um of them, each
# master also alone, so that the kit's own markers are told apart (scripts/macro_drc.sh).
check-macro-drc: $(ECO_RESULTS)/6_final.gds
	MACRO_DRC_PARTS=$(NUM_CORES) bash $(PROJECT_ROOT)/scripts/macro_drc.sh $< $(DESIGN_NAME) 9 \
	    $(WORK_HOME)/macro_drc

# The same on two lane SRAMs back to back without a seam (scripts/macro_drc.py pair) must miss NW.b and
# M2.b, which are main rules; the extra rules are left out of this run for its time.
check-macro-drc-fails:
	mkdir -p $(WORK_HOME)/macro_drc_pair
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/macro_drc.py pair RM_IHPSG13_2P_1024x32_c2_bm_bist \
	    $(WORK_HOME)/macro_drc_pair/pair.gds
	! MACRO_DRC_PARTS=$(NUM_CORES) MACRO_DRC_EXTRA=0 bash $(PROJECT_ROOT)/scripts/macro_drc.sh \
	    $(WORK_HOME)/macro_drc_pair/pair.gds PAIR 2 $(WORK_HOME)/macro_drc_pair/check > $(WORK_HOME)/macro_drc_pair.log 2>&1
	grep "^MISS   rule NW.b:" $(WORK_HOME)/macro_drc_pair.log
	grep "^MISS   rule M2.b:" $(WORK_HOME)/macro_drc_pair.log

# SPARE CELLS
# Coverage, contents, ties and placement of the spare sets, with the flow's SPARE_* settings.
check-spares: $(ECO_RESULTS)/6_final.gds
	CHECK_DB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) $(PROJECT_ROOT)/scripts/spare_check.tcl

# A copy without the set that alone serves some registers must miss their coverage.
check-spares-fails: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(WORK_HOME)/spares
	BREAK_DB_IN=$(ECO_RESULTS)/6_final.odb BREAK_DB_OUT=$(WORK_HOME)/spares/6_final_set_removed.odb \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/break_spares.tcl
	! CHECK_DB=$(WORK_HOME)/spares/6_final_set_removed.odb $(OPENROAD) $(PROJECT_ROOT)/scripts/spare_check.tcl \
	    > $(WORK_HOME)/spares/set_removed.log
	grep "^MISS   register coverage" $(WORK_HOME)/spares/set_removed.log
