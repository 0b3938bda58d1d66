# OWN CHECKS OF THE ECO LAYOUT
# The project's layout checks on the release 1.5 layout of ECO2_LEVEL, each beside release 1.4 where a
# figure can change, and each with a run on a broken input that must miss. They read what make eco2 last
# wrote in ECO2_RESULTS and make none of its stages, so make eco2 comes first. The used spare cells come
# from eco2_spares_used.txt beside the database. Broken copies and logs are written under ECO2_CHECKS.
ECO2_CHECKS = $(ECO2)/checks/$(ECO2_LEVEL)
ECO2_USED = $(ECO2_RESULTS)/eco2_spares_used.txt
ECO2_THREADS ?= 4
ECO2_OPENROAD = openroad -no_init -no_splash -threads $(ECO2_THREADS) -exit
ECO2_IN_FLOW = $(MAKE) --no-print-directory -s -f scripts/flow_env.mk LEVEL=$(ECO2_LEVEL) flow-env RUN=
ECO2_SHOW_MISSES = grep -E "^(MISS|[A-Z0-9 ]+CHECK|SCAN SHIFT)"
ECO2_SYNTH_DB = $(ECO2_WORK)/results/ihp-sg13g2/frame_builder/base/1_synth.odb

ECO2_CHECK_TARGETS = eco2-masks eco2-masks-fails eco2-spares eco2-spares-fails eco2-clock-tree \
    eco2-clock-tree-fails eco2-scan-shift eco2-scan-shift-fails eco2-topmetal2 eco2-topmetal2-fails \
    eco2-floorplan eco2-floorplan-fails eco2-image
ECO2_RESULT_LINES = MASK CHECK|SPARE CHECK|CLOCK TREE CHECK|SCAN SHIFT|TOPMETAL2 CHECK|FLOORPLAN CHECK|PICTURE

.PHONY: eco2-checks $(ECO2_CHECK_TARGETS)

# ALL CHECKS
# make -k runs every check and fails if one failed. The summary gives each result line, the broken runs'
# lines behind "caught on a broken input:", and make's line for a check that failed. Log:
# ECO2_CHECKS/checks.log.
eco2-checks:
	mkdir -p $(ECO2_CHECKS)
	rc=0; \
	$(MAKE) -k --no-print-directory $(ECO2_CHECK_TARGETS) ECO2_LEVEL=$(ECO2_LEVEL) > $(ECO2_CHECKS)/checks.log 2>&1 \
	    || rc=1; \
	grep -E "^($(ECO2_RESULT_LINES))|^caught on a broken input: ($(ECO2_RESULT_LINES))|\*\*\*" $(ECO2_CHECKS)/checks.log; \
	if [ $$rc = 0 ]; then echo "eco2 checks $(ECO2_LEVEL): pass"; \
	else echo "eco2 checks $(ECO2_LEVEL): FAIL ($(ECO2_CHECKS)/checks.log)"; fi; \
	exit $$rc

# MASKS
# Only the metal and via layers from Metal1 to TopVia1 may differ from release 1.4. The table lists them.
eco2-masks:
	$(PYTHON_EXE) scripts/mask_xor.py $(ECO2_BASE)/6_final.gds $(ECO2_RESULTS)/6_final.gds --top frame_builder \
	    --out $(ECO2_RESULTS)/mask_changes.txt

# A copy of the ECO layout with an Activ box and a TopMetal2 strap added must miss both.
eco2-masks-fails:
	mkdir -p $(ECO2_CHECKS)/masks
	$(PYTHON_EXE) scripts/mask_bad_gds.py $(ECO2_RESULTS)/6_final.gds $(ECO2_CHECKS)/masks/activ_topmetal2.gds
	! $(PYTHON_EXE) scripts/mask_xor.py $(ECO2_BASE)/6_final.gds $(ECO2_CHECKS)/masks/activ_topmetal2.gds \
	    --top frame_builder > $(ECO2_CHECKS)/masks/activ_topmetal2.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/masks/activ_topmetal2.log | $(SHOW_CAUGHT)
	grep -q "^MISS   layers below Metal1 differ: Activ.drawing$$" $(ECO2_CHECKS)/masks/activ_topmetal2.log
	grep -q "^MISS   TopMetal1, TopVia2 and TopMetal2: TopMetal2.drawing differ" $(ECO2_CHECKS)/masks/activ_topmetal2.log

# SPARE CELLS
# The used cells are listed, every unused cell is held to the rules of release 1.4, and the registers
# left without a whole set within SPARE_REACH are stated.
eco2-spares:
	$(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_RESULTS)/6_final.odb CHECK_USED=$(ECO2_USED) \
	    $(ECO2_OPENROAD) scripts/spare_check.tcl"

# A copy with one input of an unused spare on a net of the function, and the ECO layout read with the
# last used cell left off the list, must each miss the ties.
eco2-spares-fails:
	mkdir -p $(ECO2_CHECKS)/spares
	$(ECO2_IN_FLOW)"BREAK_DB_IN=$(ECO2_RESULTS)/6_final.odb BREAK_DB_OUT=$(ECO2_CHECKS)/spares/input_moved.odb \
	    BREAK_USED=$(ECO2_USED) $(ECO2_OPENROAD) eco/eco2/break_spares.tcl" > $(ECO2_CHECKS)/spares/break.log 2>&1
	! $(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_CHECKS)/spares/input_moved.odb CHECK_USED=$(ECO2_USED) \
	    $(ECO2_OPENROAD) scripts/spare_check.tcl" > $(ECO2_CHECKS)/spares/input_moved.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/spares/input_moved.log | $(SHOW_CAUGHT)
	grep -q "^MISS   spare inputs tied .* spare_[0-9]*_[0-9]*/[A-Z0-9_]* on " $(ECO2_CHECKS)/spares/input_moved.log
	sed '$$d' $(ECO2_USED) > $(ECO2_CHECKS)/spares/one_unlisted.txt
	! $(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_RESULTS)/6_final.odb CHECK_USED=$(ECO2_CHECKS)/spares/one_unlisted.txt \
	    $(ECO2_OPENROAD) scripts/spare_check.tcl" > $(ECO2_CHECKS)/spares/one_unlisted.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/spares/one_unlisted.log | $(SHOW_CAUGHT)
	grep -q "^MISS   spare inputs tied .* $$(tail -n 1 $(ECO2_USED) | cut -f 1)/" $(ECO2_CHECKS)/spares/one_unlisted.log

# CLOCK TREE
# The used spare register is a sink like any other, and each figure is printed beside release 1.4's.
ifeq ($(ECO2_LEVEL),frame_builder_bw10)
eco2-clock-tree eco2-clock-tree-fails: export CLOCK_TWO_CYCLE_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist
endif
eco2-clock-tree:
	$(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_RESULTS)/6_final.odb CHECK_USED=$(ECO2_USED) CHECK_BASE_DB=$(ECO2_BASE)/6_final.odb \
	    $(ECO2_OPENROAD) scripts/clock_tree_check.tcl"

# A copy whose second clk trunk buffer is a delay cell must miss.
eco2-clock-tree-fails:
	mkdir -p $(ECO2_CHECKS)/clock_tree
	SLOW_DB_IN=$(ECO2_RESULTS)/6_final.odb SLOW_DB_OUT=$(ECO2_CHECKS)/clock_tree/slow_trunk.odb \
	    $(ECO2_OPENROAD) flow/slow_trunk.tcl > $(ECO2_CHECKS)/clock_tree/slow_trunk_write.log 2>&1
	! $(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_CHECKS)/clock_tree/slow_trunk.odb CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef \
	    CHECK_USED=$(ECO2_USED) $(ECO2_OPENROAD) scripts/clock_tree_check.tcl" > $(ECO2_CHECKS)/clock_tree/slow_trunk.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/clock_tree/slow_trunk.log | $(SHOW_CAUGHT)
	grep -q "^MISS .* clk .*insertion delay" $(ECO2_CHECKS)/clock_tree/slow_trunk.log

# SCAN SHIFT
# Every chain is shifted, and each must be as long as in release 1.4 plus the used spare registers on it.
eco2-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py $(ECO2_RESULTS)/6_final.v $(ECO2_CHECKS)/scan_shift --used $(ECO2_USED) \
	    --base $(ECO2_BASE)/6_final.v

# The chain that the base check cuts, cut in the middle, must miss there, and the ECO netlist read with
# the used register left off the list must miss the chain that it joined.
ECO2_CUT_CHAIN = $(if $(filter frame_builder,$(ECO2_LEVEL)),5,15)
eco2-scan-shift-fails:
	mkdir -p $(ECO2_CHECKS)/scan_shift_bad
	! $(PYTHON_EXE) scripts/scan_shift.py $(ECO2_RESULTS)/6_final.v $(ECO2_CHECKS)/scan_shift_bad/cut \
	    --used $(ECO2_USED) --cut $(ECO2_CUT_CHAIN) > $(ECO2_CHECKS)/scan_shift_bad/cut.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/scan_shift_bad/cut.log | $(SHOW_CAUGHT)
	grep -q "^MISS   chain $(ECO2_CUT_CHAIN):" $(ECO2_CHECKS)/scan_shift_bad/cut.log
	grep -v "sg13g2_sdf" $(ECO2_USED) > $(ECO2_CHECKS)/scan_shift_bad/register_unlisted.txt
	! $(PYTHON_EXE) scripts/scan_shift.py $(ECO2_RESULTS)/6_final.v $(ECO2_CHECKS)/scan_shift_bad/unlisted \
	    --used $(ECO2_CHECKS)/scan_shift_bad/register_unlisted.txt > $(ECO2_CHECKS)/scan_shift_bad/unlisted.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/scan_shift_bad/unlisted.log | $(SHOW_CAUGHT)
	grep -q "^MISS   chain [0-9]*: 0 scan inputs follow flop" $(ECO2_CHECKS)/scan_shift_bad/unlisted.log

# TOPMETAL2 KEEP-OUT
eco2-topmetal2:
	$(PYTHON_EXE) scripts/topmetal2_check.py $(ECO2_RESULTS)/6_final.gds --top frame_builder

# A copy of the ECO layout with one TopMetal2 strap must miss the keep-out.
eco2-topmetal2-fails:
	mkdir -p $(ECO2_CHECKS)/topmetal2
	$(PYTHON_EXE) scripts/topmetal2_bad_gds.py $(ECO2_CHECKS)/topmetal2/strap.gds --onto $(ECO2_RESULTS)/6_final.gds
	! $(PYTHON_EXE) scripts/topmetal2_check.py $(ECO2_CHECKS)/topmetal2/strap.gds --top frame_builder \
	    > $(ECO2_CHECKS)/topmetal2/strap.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_CHECKS)/topmetal2/strap.log | $(SHOW_CAUGHT)
	grep -q "^MISS   no TopMetal2 shapes" $(ECO2_CHECKS)/topmetal2/strap.log

# FLOORPLAN
# The routed ECO layout against the floorplan and scan targets. The floorplan is release 1.4's, so its
# starting utilization is read from that release's synthesis.
eco2-floorplan:
	$(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_RESULTS)/6_final.odb CHECK_SYNTH_DB=$(ECO2_SYNTH_DB) CHECK_USED=$(ECO2_USED) \
	    $(ECO2_OPENROAD) scripts/check_floorplan.tcl"

# The level's own broken inputs, made from the ECO layout, must each miss, and so must the ECO layout
# read with the used register left off the list: it then stands on a chain as an unused spare. For
# frame_builder these are a copy with lane 4 turned to R0, a die setting a site wider and cell_first
# listed at another place; for the derivative, copies with bank 1 of lane 5 turned to MX, the die a site
# wider and lane_valid[3] beside channel 0. Both have a copy with scan chain 14 cut at its first flop.
ECO2_FLOORPLAN_BAD = $(ECO2_CHECKS)/floorplan_bad
ifeq ($(ECO2_LEVEL),frame_builder)
ECO2_FLOORPLAN_COPIES = lane4_r0 chain14_cut die_wide pin_moved
else
ECO2_FLOORPLAN_COPIES = bank1_mx die_wide pin_channel chain14_cut
endif
eco2-floorplan-fails:
	rm -rf $(ECO2_FLOORPLAN_BAD)
	mkdir -p $(ECO2_FLOORPLAN_BAD)
	CUT_DB_IN=$(ECO2_RESULTS)/6_final.odb CUT_DB_OUT=$(ECO2_FLOORPLAN_BAD)/chain14_cut.odb \
	    $(ECO2_OPENROAD) flow/cut_scan_chain.tcl > $(ECO2_FLOORPLAN_BAD)/cut.log 2>&1
ifeq ($(ECO2_LEVEL),frame_builder)
	$(ECO2_IN_FLOW)"ROTATE_DB_IN=$(ECO2_RESULTS)/6_final.odb ROTATE_DB_OUT=$(ECO2_FLOORPLAN_BAD)/lane4_r0.odb \
	    $(ECO2_OPENROAD) flow/rotate_lane_sram.tcl" > $(ECO2_FLOORPLAN_BAD)/rotate.log 2>&1
	sed 's/^\(place_pin -pin_name {cell_first} .* -location {[0-9.]*\) [0-9.]*}/\1 1000.000}/' \
	    flow/pin_locations.tcl > $(ECO2_FLOORPLAN_BAD)/pin_locations_moved.tcl
else
	BREAK_DB_IN=$(ECO2_RESULTS)/6_final.odb BREAK_DIR=$(ECO2_FLOORPLAN_BAD) $(ECO2_OPENROAD) scripts/break_floorplan.tcl \
	    > $(ECO2_FLOORPLAN_BAD)/break.log 2>&1
endif
	for copy in $(ECO2_FLOORPLAN_COPIES); do \
	    database=$(ECO2_FLOORPLAN_BAD)/$$copy.odb; \
	    settings=""; \
	    if [ $(ECO2_LEVEL) = frame_builder ] && [ $$copy = die_wide ]; then \
	        database=$(ECO2_RESULTS)/6_final.odb; settings='DIE_AREA="0 0 2669.760 1905.120"'; fi; \
	    if [ $$copy = pin_moved ]; then \
	        database=$(ECO2_RESULTS)/6_final.odb; settings="FOOTPRINT_TCL=$(ECO2_FLOORPLAN_BAD)/pin_locations_moved.tcl"; fi; \
	    ! $(ECO2_IN_FLOW)"$$settings CHECK_DB=$$database CHECK_SYNTH_DB=$(ECO2_SYNTH_DB) CHECK_USED=$(ECO2_USED) \
	        $(ECO2_OPENROAD) scripts/check_floorplan.tcl" > $(ECO2_FLOORPLAN_BAD)/$$copy.log 2>&1 || exit 1; \
	    $(ECO2_SHOW_MISSES) $(ECO2_FLOORPLAN_BAD)/$$copy.log | $(SHOW_CAUGHT); \
	done
	grep -v "sg13g2_sdf" $(ECO2_USED) > $(ECO2_FLOORPLAN_BAD)/register_unlisted.txt
	! $(ECO2_IN_FLOW)"CHECK_DB=$(ECO2_RESULTS)/6_final.odb CHECK_SYNTH_DB=$(ECO2_SYNTH_DB) \
	    CHECK_USED=$(ECO2_FLOORPLAN_BAD)/register_unlisted.txt $(ECO2_OPENROAD) scripts/check_floorplan.tcl" \
	    > $(ECO2_FLOORPLAN_BAD)/register_unlisted.log 2>&1
	$(ECO2_SHOW_MISSES) $(ECO2_FLOORPLAN_BAD)/register_unlisted.log | $(SHOW_CAUGHT)
ifeq ($(ECO2_LEVEL),frame_builder)
	grep -q "^MISS   lane 4 orientation " $(ECO2_FLOORPLAN_BAD)/lane4_r0.log
	grep -q "^MISS   setting DIE_AREA" $(ECO2_FLOORPLAN_BAD)/die_wide.log
	grep -q "^MISS   pin locations" $(ECO2_FLOORPLAN_BAD)/pin_moved.log
else
	grep -q "^MISS   lane 5 bank 1 orientation " $(ECO2_FLOORPLAN_BAD)/bank1_mx.log
	grep -q "^MISS   die " $(ECO2_FLOORPLAN_BAD)/die_wide.log
	grep -q "^MISS   pin sides by interface .*lane_valid\[3\] on the west edge" $(ECO2_FLOORPLAN_BAD)/pin_channel.log
endif
	grep -q "^MISS   scan chain 14 " $(ECO2_FLOORPLAN_BAD)/chain14_cut.log
	grep -q "^MISS   spare registers off the chains  *1 of " $(ECO2_FLOORPLAN_BAD)/register_unlisted.log

# PICTURE
# The routing of the ECO layout with the used cells in red, the sets that gave them in orange, the whole
# sets in yellow, and the routed new nets in cyan and changed nets in magenta.
ECO2_IMAGE = $(ECO2_WORK)/frame_builder_eco2_route.png
eco2-image:
	mkdir -p $(ECO2_CHECKS)
	SNAPSHOT_DB=$(ECO2_RESULTS)/6_final.odb SNAPSHOT_USED=$(ECO2_USED) SNAPSHOT_NETS=$(ECO2_RESULTS)/eco2_nets.txt \
	    SNAPSHOT_OUT=$(ECO2_CHECKS)/picture_marks.txt $(ECO2_OPENROAD) eco/eco2/snapshot.tcl
	klayout -zz -rd gds_file=$(ECO2_RESULTS)/6_final.gds -rd lyp_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd png_file=$(ECO2_IMAGE) -rd marks_file=$(ECO2_CHECKS)/picture_marks.txt -r eco/eco2/snapshot.py
