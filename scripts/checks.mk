# A -fails target runs its check on a broken copy from scripts/make_bad_input.sh and passes only when
# the check misses for the expected reason. The broken run's log is printed with every line marked, so
# its FAIL lines cannot be taken for those of the real checks in a shared log.
# LEVEL selects frame_builder (the default) or frame_builder_bw10, which has no sky130 level and no
# port comparison. The derivative's layout checks are at the end.
LEVEL ?= frame_builder
SHOW_CAUGHT = sed 's/^/caught on a broken input: /'
CHECK_SKY130_NETLIST ?= build/sky130/results/sky130hd/frame_builder_sky130/base/1_2_yosys.v
ifeq ($(LEVEL),frame_builder)
CHECKS_DIR = build/checks
CHECK_DESIGN = design.json
CHECK_IHP_NETLIST ?= build/flow/results/ihp-sg13g2/frame_builder/base/1_2_yosys.v
LATENCY_FAULT = latency
else ifeq ($(LEVEL),frame_builder_bw10)
CHECKS_DIR = build/checks_bw10
CHECK_DESIGN = designs/frame_builder_bw10.json
CHECK_IHP_NETLIST ?= build/bw10/results/ihp-sg13g2/frame_builder/base/1_2_yosys.v
LATENCY_FAULT = latency-bw10
# The banked lane memories take the decision-to-port latency to the limit.
LATENCY_WORST = 5
# The lane banks are read over two cycles, so the clock tree check does not hold their clock ahead of
# the capture registers (the L1 SRAM's still is).
export CLOCK_TWO_CYCLE_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist
else
$(error LEVEL is frame_builder or frame_builder_bw10, not $(LEVEL))
endif

.PHONY: checks check-reset check-reset-fails check-latency check-latency-fails check-l1-deadline \
    check-l1-deadline-fails check-ports check-ports-fails check-ports-race memory-table memory-table-fails

ifeq ($(LEVEL),frame_builder)
checks: check-reset check-latency check-l1-deadline check-ports memory-table
else
checks: check-reset check-latency check-l1-deadline memory-table
endif

# FOUR-STATE RESET
check-reset:
	CHECK_DESIGN=$(CHECK_DESIGN) bash scripts/reset_check.sh $(CHECKS_DIR)/reset

check-reset-fails:
	bash scripts/make_bad_input.sh reset $(CHECKS_DIR)/bad/reset
	! CHECK_DESIGN=$(CHECK_DESIGN) bash scripts/reset_check.sh $(CHECKS_DIR)/reset_bad $(CHECKS_DIR)/bad/reset \
	    > $(CHECKS_DIR)/reset_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/reset_bad.log
	grep -q "^MISS cell_valid is unknown" $(CHECKS_DIR)/reset_bad.log

# DECISION TO PORT
check-latency:
	CHECK_DESIGN=$(CHECK_DESIGN) LATENCY_WORST=$(LATENCY_WORST) bash scripts/monitor_check.sh latency \
	    $(CHECKS_DIR)/latency

check-latency-fails:
	bash scripts/make_bad_input.sh $(LATENCY_FAULT) $(CHECKS_DIR)/bad/latency
	! CHECK_DESIGN=$(CHECK_DESIGN) LATENCY_WORST=$(LATENCY_WORST) bash scripts/monitor_check.sh latency \
	    $(CHECKS_DIR)/latency_bad $(CHECKS_DIR)/bad/latency > $(CHECKS_DIR)/latency_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/latency_bad.log
	grep -q "LATENCY MISS .* took 6 cycles" $(CHECKS_DIR)/latency_bad.log

# L1 PAGE DEADLINE
check-l1-deadline:
	CHECK_DESIGN=$(CHECK_DESIGN) bash scripts/monitor_check.sh l1 $(CHECKS_DIR)/l1

check-l1-deadline-fails:
	bash scripts/make_bad_input.sh l1 $(CHECKS_DIR)/bad/l1
	! CHECK_DESIGN=$(CHECK_DESIGN) bash scripts/monitor_check.sh l1 $(CHECKS_DIR)/l1_bad $(CHECKS_DIR)/bad/l1 \
	    > $(CHECKS_DIR)/l1_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/l1_bad.log
	grep -q "L1 MISS .* page complete [0-9]* cycles after the COMMIT response" $(CHECKS_DIR)/l1_bad.log

ifeq ($(LEVEL),frame_builder)
# PORT COMPARISON
# The IHP netlist is an argument, for example CHECK_IHP_NETLIST=build/flow/results/.../6_final.v.
check-ports: $(CHECK_SKY130_NETLIST)
	bash scripts/port_compare.sh $(CHECKS_DIR)/ports $(CHECK_SKY130_NETLIST) $(CHECK_IHP_NETLIST)

check-ports-fails: $(CHECK_SKY130_NETLIST)
	bash scripts/make_bad_input.sh netlist $(CHECKS_DIR)/bad/netlist $(CHECK_SKY130_NETLIST)
	! bash scripts/port_compare.sh $(CHECKS_DIR)/ports_bad $(CHECKS_DIR)/bad/netlist/netlist.v \
	    $(CHECK_IHP_NETLIST) > $(CHECKS_DIR)/ports_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/ports_bad.log
	grep -q "^MISS traces differ" $(CHECKS_DIR)/ports_bad.log

# The OpenRAM model copying its pins 1 ps after the edge must be seen by the race monitors (R17).
check-ports-race: $(CHECK_SKY130_NETLIST)
	mkdir -p $(CHECKS_DIR)
	! bash scripts/port_compare.sh $(CHECKS_DIR)/ports_race $(CHECK_SKY130_NETLIST) $(CHECK_IHP_NETLIST) \
	    late-openram > $(CHECKS_DIR)/ports_race.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/ports_race.log
	grep -q "memory accesses checked for R17, [1-9][0-9]* taken after the edge" $(CHECKS_DIR)/ports_race.log

# MEMORY AND CLOCK-GATE MAPPING
memory-table: $(CHECK_SKY130_NETLIST)
	tclsh scripts/memory_table.tcl $(CHECK_SKY130_NETLIST) $(CHECK_IHP_NETLIST)

# The table must refuse netlists given the wrong way round.
memory-table-fails: $(CHECK_SKY130_NETLIST)
	mkdir -p $(CHECKS_DIR)
	! tclsh scripts/memory_table.tcl $(CHECK_IHP_NETLIST) $(CHECK_SKY130_NETLIST) > $(CHECKS_DIR)/memory_table_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/memory_table_bad.log
	grep -q "^MISS .* has 0 RM_IHPSG13_2P_1024x32_c2_bm_bist, expected 8" $(CHECKS_DIR)/memory_table_bad.log

else
# MEMORY AND CLOCK-GATE MAPPING
memory-table:
	tclsh scripts/memory_table.tcl -level $(LEVEL) $(CHECK_IHP_NETLIST)

# The table must refuse a copy of the derivative's netlist whose first bank is a 1024x32 macro. The copy
# is made from the level's own netlist, so the run needs no other level's build.
MEMORY_WRONG_NETLIST = $(CHECKS_DIR)/bad/netlist/one_bank_1024x32.v
memory-table-fails:
	mkdir -p $(dir $(MEMORY_WRONG_NETLIST))
	sed '0,/RM_IHPSG13_2P_512x32_c2_bm_bist/s//RM_IHPSG13_2P_1024x32_c2_bm_bist/' $(CHECK_IHP_NETLIST) > $(MEMORY_WRONG_NETLIST)
	! tclsh scripts/memory_table.tcl -level $(LEVEL) $(MEMORY_WRONG_NETLIST) > $(CHECKS_DIR)/memory_table_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/memory_table_bad.log
	grep -q "^MISS .* has 15 RM_IHPSG13_2P_512x32_c2_bm_bist, expected 16" $(CHECKS_DIR)/memory_table_bad.log

# LAYOUT CHECKS
# They read what the level's flow last wrote in IHP_RESULTS and IHP_ECO_RESULTS and make none of its
# stages, so make eco comes first. The OpenROAD checks run in the environment that flow/Makefile gives
# its own checks, with the flow's settings, and the broken copies are written under CHECKS_DIR. A broken
# run prints its MISS lines and verdict, marked.
.PHONY: check-floorplan check-floorplan-fails check-clock-tree check-clock-tree-fails scan-shift \
    scan-shift-fails check-topmetal2 check-topmetal2-fails check-spares check-spares-fails check-macro-drc \
    check-macro-drc-fails image-route

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
IN_FLOW = $(MAKE) --no-print-directory -s -f scripts/flow_env.mk LEVEL=$(LEVEL) flow-env RUN=
SHOW_MISSES = grep -E "^(MISS|[A-Z0-9 ]+CHECK|SCAN SHIFT)"

# FLOORPLAN
check-floorplan:
	$(IN_FLOW)"CHECK_DB=$(IHP_RESULTS)/3_place.odb CHECK_SYNTH_DB=$(IHP_RESULTS)/1_synth.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl"

# Copies with bank 1 of lane 5 turned to MX, the die a site wider, lane_valid[3] beside channel 0, scan
# chain 14 cut at its first flop and bank 0 of lanes 2 to 7 moved down onto the banks below their seams
# must each miss.
FLOORPLAN_BAD = $(CHECKS_DIR)/floorplan_bad
check-floorplan-fails:
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	BREAK_DB_IN=$(IHP_RESULTS)/3_place.odb BREAK_DIR=$(FLOORPLAN_BAD) $(OPENROAD) scripts/break_floorplan.tcl \
	    > $(FLOORPLAN_BAD)/break.log 2>&1
	CUT_DB_IN=$(IHP_RESULTS)/3_place.odb CUT_DB_OUT=$(FLOORPLAN_BAD)/chain14_cut.odb \
	    $(OPENROAD) flow/cut_scan_chain.tcl > $(FLOORPLAN_BAD)/cut.log 2>&1
	SEAM_DB_IN=$(IHP_RESULTS)/3_place.odb SEAM_DB_OUT=$(FLOORPLAN_BAD)/seam_closed.odb \
	    $(OPENROAD) scripts/close_seams.tcl > $(FLOORPLAN_BAD)/seam.log 2>&1
	for copy in bank1_mx die_wide pin_channel chain14_cut seam_closed; do \
	    ! $(IN_FLOW)"CHECK_DB=$(FLOORPLAN_BAD)/$$copy.odb CHECK_SYNTH_DB=$(IHP_RESULTS)/1_synth.odb \
	        $(OPENROAD) scripts/check_floorplan.tcl" > $(FLOORPLAN_BAD)/$$copy.log 2>&1 || exit 1; \
	    $(SHOW_MISSES) $(FLOORPLAN_BAD)/$$copy.log | $(SHOW_CAUGHT); \
	done
	grep -q "^MISS   lane 5 bank 1 orientation " $(FLOORPLAN_BAD)/bank1_mx.log
	grep -q "^MISS   die " $(FLOORPLAN_BAD)/die_wide.log
	grep -q "^MISS   pin sides by interface .*lane_valid\[3\] on the west edge" $(FLOORPLAN_BAD)/pin_channel.log
	grep -q "^MISS   scan chain 14 " $(FLOORPLAN_BAD)/chain14_cut.log
	for index in 0 1 2 3 4 5; do \
	    grep -q "^MISS   lane $$index bank 1 and lane $$((index + 2)) bank 0 a seam apart" \
	        $(FLOORPLAN_BAD)/seam_closed.log || exit 1; \
	done

# CLOCK TREE
check-clock-tree:
	$(IN_FLOW)"CHECK_DB=$(IHP_ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/clock_tree_check.tcl"

# A copy whose second clk trunk buffer is a delay cell must miss.
check-clock-tree-fails:
	mkdir -p $(CHECKS_DIR)
	SLOW_DB_IN=$(IHP_ECO_RESULTS)/6_final.odb SLOW_DB_OUT=$(CHECKS_DIR)/slow_trunk.odb \
	    $(OPENROAD) flow/slow_trunk.tcl > $(CHECKS_DIR)/slow_trunk.log 2>&1
	! $(IN_FLOW)"CHECK_DB=$(CHECKS_DIR)/slow_trunk.odb CHECK_SPEF=$(IHP_ECO_RESULTS)/6_final.spef \
	    $(OPENROAD) scripts/clock_tree_check.tcl" > $(CHECKS_DIR)/clock_tree_bad.log 2>&1
	$(SHOW_MISSES) $(CHECKS_DIR)/clock_tree_bad.log | $(SHOW_CAUGHT)
	grep -q "^MISS .* clk .*insertion delay" $(CHECKS_DIR)/clock_tree_bad.log

# SCAN SHIFT SIMULATION
scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py $(IHP_ECO_RESULTS)/6_final.v $(CHECKS_DIR)/scan_shift

# Chain 15, on axi_aclk, cut in the middle must miss there.
scan-shift-fails:
	mkdir -p $(CHECKS_DIR)
	! $(PYTHON_EXE) scripts/scan_shift.py $(IHP_ECO_RESULTS)/6_final.v $(CHECKS_DIR)/scan_shift_cut --cut 15 \
	    > $(CHECKS_DIR)/scan_shift_cut.log 2>&1
	$(SHOW_MISSES) $(CHECKS_DIR)/scan_shift_cut.log | $(SHOW_CAUGHT)
	grep -q "^MISS   chain 15:" $(CHECKS_DIR)/scan_shift_cut.log

# TOPMETAL2 KEEP-OUT
check-topmetal2:
	$(PYTHON_EXE) scripts/topmetal2_check.py $(IHP_ECO_RESULTS)/6_final.gds --top frame_builder

# A copy of the layout with one TopMetal2 strap must miss the keep-out.
check-topmetal2-fails:
	mkdir -p $(CHECKS_DIR)/topmetal2
	$(PYTHON_EXE) scripts/topmetal2_bad_gds.py $(CHECKS_DIR)/topmetal2/strap.gds --onto $(IHP_ECO_RESULTS)/6_final.gds
	! $(PYTHON_EXE) scripts/topmetal2_check.py $(CHECKS_DIR)/topmetal2/strap.gds --top frame_builder \
	    > $(CHECKS_DIR)/topmetal2/strap.log 2>&1
	$(SHOW_MISSES) $(CHECKS_DIR)/topmetal2/strap.log | $(SHOW_CAUGHT)
	grep -q "^MISS   no TopMetal2 shapes" $(CHECKS_DIR)/topmetal2/strap.log

# SPARE CELLS
check-spares:
	$(IN_FLOW)"CHECK_DB=$(IHP_ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/spare_check.tcl"

# A copy without the set that alone serves some registers must miss their coverage.
check-spares-fails:
	mkdir -p $(CHECKS_DIR)/spares
	$(IN_FLOW)"BREAK_DB_IN=$(IHP_ECO_RESULTS)/6_final.odb BREAK_DB_OUT=$(CHECKS_DIR)/spares/set_removed.odb \
	    $(OPENROAD) scripts/break_spares.tcl" > $(CHECKS_DIR)/spares/break.log 2>&1
	! $(IN_FLOW)"CHECK_DB=$(CHECKS_DIR)/spares/set_removed.odb $(OPENROAD) scripts/spare_check.tcl" \
	    > $(CHECKS_DIR)/spares/set_removed.log 2>&1
	$(SHOW_MISSES) $(CHECKS_DIR)/spares/set_removed.log | $(SHOW_CAUGHT)
	grep -q "^MISS   register coverage" $(CHECKS_DIR)/spares/set_removed.log

# MACRO AREA DRC
# The kit's main and extra DRC rules on the 17 SRAM macros and what is drawn within 5 um of them, each
# master also alone, so that the kit's own markers are told apart (scripts/macro_drc.sh).
check-macro-drc:
	MACRO_DRC_PARTS=$(NUM_CORES) bash scripts/macro_drc.sh $(IHP_ECO_RESULTS)/6_final.gds frame_builder 17 \
	    $(CHECKS_DIR)/macro_drc

# Two lane banks back to back without a seam (scripts/macro_drc.py pair) must miss NW.b and M2.b, which
# are main rules; the extra rules are left out of this run for its time.
check-macro-drc-fails:
	mkdir -p $(CHECKS_DIR)/macro_drc_pair
	$(PYTHON_EXE) scripts/macro_drc.py pair RM_IHPSG13_2P_512x32_c2_bm_bist $(CHECKS_DIR)/macro_drc_pair/pair.gds
	! MACRO_DRC_PARTS=$(NUM_CORES) MACRO_DRC_EXTRA=0 bash scripts/macro_drc.sh $(CHECKS_DIR)/macro_drc_pair/pair.gds \
	    PAIR 2 $(CHECKS_DIR)/macro_drc_pair/check > $(CHECKS_DIR)/macro_drc_pair.log 2>&1
	$(SHOW_MISSES) $(CHECKS_DIR)/macro_drc_pair.log | $(SHOW_CAUGHT)
	grep -q "^MISS   rule NW.b:" $(CHECKS_DIR)/macro_drc_pair.log
	grep -q "^MISS   rule M2.b:" $(CHECKS_DIR)/macro_drc_pair.log

# ROUTED PICTURE
# The derivative's routed layout with its spare sets marked, as flow/Makefile draws frame_builder's.
image-route:
	$(MAKE) --no-print-directory -f flow/Makefile LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) -o \
	    $(IHP_ECO_RESULTS)/6_final.gds image-route
endif
