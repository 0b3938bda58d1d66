# A -fails target runs its check on a broken copy from scripts/make_bad_input.sh and passes only when
# the check misses for the expected reason. The broken run's log is printed with every line marked, so
# its FAIL lines cannot be taken for those of the real checks in a shared log.
CHECKS_DIR = build/checks
SHOW_CAUGHT = sed 's/^/caught on a broken input: /'
CHECK_SKY130_NETLIST ?= build/sky130/results/sky130hd/frame_builder_sky130/base/1_2_yosys.v
CHECK_IHP_NETLIST ?= build/flow/results/ihp-sg13g2/frame_builder/base/1_2_yosys.v

.PHONY: checks check-reset check-reset-fails check-latency check-latency-fails check-l1-deadline \
    check-l1-deadline-fails check-ports check-ports-fails check-ports-race memory-table memory-table-fails

checks: check-reset check-latency check-l1-deadline check-ports memory-table

# FOUR-STATE RESET
check-reset:
	bash scripts/reset_check.sh $(CHECKS_DIR)/reset

check-reset-fails:
	bash scripts/make_bad_input.sh reset $(CHECKS_DIR)/bad/reset
	! bash scripts/reset_check.sh $(CHECKS_DIR)/reset_bad $(CHECKS_DIR)/bad/reset > $(CHECKS_DIR)/reset_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/reset_bad.log
	grep -q "^MISS cell_valid is unknown" $(CHECKS_DIR)/reset_bad.log

# DECISION TO PORT
check-latency:
	bash scripts/monitor_check.sh latency $(CHECKS_DIR)/latency

check-latency-fails:
	bash scripts/make_bad_input.sh latency $(CHECKS_DIR)/bad/latency
	! bash scripts/monitor_check.sh latency $(CHECKS_DIR)/latency_bad $(CHECKS_DIR)/bad/latency \
	    > $(CHECKS_DIR)/latency_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/latency_bad.log
	grep -q "LATENCY MISS .* took 6 cycles" $(CHECKS_DIR)/latency_bad.log

# L1 PAGE DEADLINE
check-l1-deadline:
	bash scripts/monitor_check.sh l1 $(CHECKS_DIR)/l1

check-l1-deadline-fails:
	bash scripts/make_bad_input.sh l1 $(CHECKS_DIR)/bad/l1
	! bash scripts/monitor_check.sh l1 $(CHECKS_DIR)/l1_bad $(CHECKS_DIR)/bad/l1 > $(CHECKS_DIR)/l1_bad.log 2>&1
	$(SHOW_CAUGHT) $(CHECKS_DIR)/l1_bad.log
	grep -q "L1 MISS .* page complete [0-9]* cycles after the COMMIT response" $(CHECKS_DIR)/l1_bad.log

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
