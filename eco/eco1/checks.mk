# OWN CHECKS ON RELEASE 1.1
# Every check runs the patched tree's copy of its script, which changes to the tree's root before it
# reads the RTL, bench and harness there. Work folders and netlists are therefore given as absolute
# paths.
ECO1_CHECKS = $(abspath $(ECO1))/checks
ECO1_SCRIPTS = $(ECO1_TREE)/scripts
ECO1_SKY130_NETLIST ?= build/eco1/sky130/results/sky130hd/frame_builder_sky130/base/1_2_yosys.v
ECO1_IHP_NETLIST ?= build/flow/results/ihp-sg13g2/frame_builder/eco1/6_final.v
ECO1_IHP_SYNTH_NETLIST ?= build/flow/results/ihp-sg13g2/frame_builder/eco1/1_2_yosys.v
ECO1_PORT_RUNS ?= +test=workload,+test=underflow_lanes,+test=random +seed=1,+test=random +seed=2,+test=random +seed=3

# The tree's design.json is that of release 1.0, so the monitor checks take their bench runs from the
# release 1.1 design file, which adds +test=underflow_lanes.
ECO1_BENCH = BENCH_DESIGN=$(abspath $(ECO1_TREE))/designs/frame_builder_eco1.json

.PHONY: checks-eco1 check-reset-eco1 check-reset-eco1-fails check-latency-eco1 check-latency-eco1-fails \
    check-l1-deadline-eco1 check-l1-deadline-eco1-fails check-ports-eco1 check-ports-eco1-fails memory-table-eco1 \
    memory-table-eco1-fails

checks-eco1: check-reset-eco1 check-latency-eco1 check-l1-deadline-eco1 check-ports-eco1 memory-table-eco1

# FOUR-STATE RESET
check-reset-eco1: eco1-tree
	bash $(ECO1_SCRIPTS)/reset_check.sh $(ECO1_CHECKS)/reset

check-reset-eco1-fails: eco1-tree
	bash $(ECO1_SCRIPTS)/make_bad_input.sh reset $(ECO1_CHECKS)/bad/reset
	! bash $(ECO1_SCRIPTS)/reset_check.sh $(ECO1_CHECKS)/reset_bad $(ECO1_CHECKS)/bad/reset \
	    > $(ECO1_CHECKS)/reset_bad.log 2>&1
	$(SHOW_CAUGHT) $(ECO1_CHECKS)/reset_bad.log
	grep -q "^MISS cell_valid is unknown" $(ECO1_CHECKS)/reset_bad.log

# DECISION TO PORT
check-latency-eco1: eco1-tree
	$(ECO1_BENCH) bash $(ECO1_SCRIPTS)/monitor_check.sh latency $(ECO1_CHECKS)/latency

check-latency-eco1-fails: eco1-tree
	bash $(ECO1_SCRIPTS)/make_bad_input.sh latency $(ECO1_CHECKS)/bad/latency
	! $(ECO1_BENCH) bash $(ECO1_SCRIPTS)/monitor_check.sh latency $(ECO1_CHECKS)/latency_bad $(ECO1_CHECKS)/bad/latency \
	    > $(ECO1_CHECKS)/latency_bad.log 2>&1
	$(SHOW_CAUGHT) $(ECO1_CHECKS)/latency_bad.log
	grep -q "LATENCY MISS .* took 6 cycles" $(ECO1_CHECKS)/latency_bad.log

# L1 PAGE DEADLINE
check-l1-deadline-eco1: eco1-tree
	$(ECO1_BENCH) bash $(ECO1_SCRIPTS)/monitor_check.sh l1 $(ECO1_CHECKS)/l1

check-l1-deadline-eco1-fails: eco1-tree
	bash $(ECO1_SCRIPTS)/make_bad_input.sh l1 $(ECO1_CHECKS)/bad/l1
	! $(ECO1_BENCH) bash $(ECO1_SCRIPTS)/monitor_check.sh l1 $(ECO1_CHECKS)/l1_bad $(ECO1_CHECKS)/bad/l1 \
	    > $(ECO1_CHECKS)/l1_bad.log 2>&1
	$(SHOW_CAUGHT) $(ECO1_CHECKS)/l1_bad.log
	grep -q "L1 MISS .* page complete [0-9]* cycles after the COMMIT response" $(ECO1_CHECKS)/l1_bad.log

# PORT COMPARISON
# The netlists are not built here. A missing one makes the comparison fail.
check-ports-eco1: eco1-tree
	PORT_RUNS="$(ECO1_PORT_RUNS)" bash $(ECO1_SCRIPTS)/port_compare.sh $(ECO1_CHECKS)/ports \
	    $(abspath $(ECO1_SKY130_NETLIST)) $(abspath $(ECO1_IHP_NETLIST))

check-ports-eco1-fails: eco1-tree
	bash $(ECO1_SCRIPTS)/make_bad_input.sh netlist $(ECO1_CHECKS)/bad/netlist $(abspath $(ECO1_SKY130_NETLIST))
	! PORT_RUNS="$(ECO1_PORT_RUNS)" bash $(ECO1_SCRIPTS)/port_compare.sh $(ECO1_CHECKS)/ports_bad \
	    $(ECO1_CHECKS)/bad/netlist/netlist.v $(abspath $(ECO1_IHP_NETLIST)) > $(ECO1_CHECKS)/ports_bad.log 2>&1
	$(SHOW_CAUGHT) $(ECO1_CHECKS)/ports_bad.log
	grep -q "^MISS traces differ" $(ECO1_CHECKS)/ports_bad.log

# MEMORY AND CLOCK-GATE MAPPING
memory-table-eco1: eco1-tree
	tclsh $(ECO1_SCRIPTS)/memory_table.tcl $(abspath $(ECO1_SKY130_NETLIST)) $(abspath $(ECO1_IHP_SYNTH_NETLIST))

memory-table-eco1-fails: eco1-tree
	mkdir -p $(ECO1_CHECKS)
	! tclsh $(ECO1_SCRIPTS)/memory_table.tcl $(abspath $(ECO1_IHP_SYNTH_NETLIST)) $(abspath $(ECO1_SKY130_NETLIST)) \
	    > $(ECO1_CHECKS)/memory_table_bad.log 2>&1
	$(SHOW_CAUGHT) $(ECO1_CHECKS)/memory_table_bad.log
	grep -q "^MISS .* has 0 RM_IHPSG13_2P_1024x32_c2_bm_bist, expected 8" $(ECO1_CHECKS)/memory_table_bad.log
