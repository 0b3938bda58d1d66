# SKY130 REFERENCE OF RELEASE 1.5
# The patched RTL on sky130hd, in a work folder of its own beside the release 1.4 reference. Synthesis is
# redone when the content of its inputs changes, not each time the tree is copied again.
ECO2_SKY130 = signoff/frame_builder_sky130_eco2.toml
ECO2_SKY130_DESIGN = designs/frame_builder_sky130_eco2.json
ECO2_SKY130_RESULTS = $(ECO2)/sky130/results/sky130hd/frame_builder_sky130/base
ECO2_SKY130_NETLIST = $(ECO2_SKY130_RESULTS)/1_2_yosys.v
ECO2_SKY130_VERILOG = $(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SKY130_DESIGN))
ECO2_SKY130_INPUTS = $(ECO2_SKY130_DESIGN) $(ECO2_SKY130_VERILOG) flow/sky130/config.mk \
    $(wildcard constraints/sky130/*.sdc)

.PHONY: eco2-sky130 eco2-sky130-signoff eco2-ports eco2-ports-fails eco2-compare-levels eco2-compare-levels-fails

$(ECO2)/sky130.sha256: FORCE | eco2-tree
	@sha256sum $(ECO2_SKY130_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2 sky130: inputs changed"; fi

eco2-sky130: $(ECO2_SKY130_NETLIST)
$(ECO2_SKY130_NETLIST): $(ECO2)/sky130.sha256
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sky130/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO2)/sky130 NUM_CORES=$(NUM_CORES) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO2_SKY130_VERILOG))" do-yosys-canonicalize do-yosys do-1_synth

# The checks of the release 1.4 reference, then --early on the netlist. Both run, and either fails it.
eco2-sky130-signoff: eco2-sky130
	rc=0; \
	signoff run $(ECO2_SKY130) --only $(SKY130_CHECKS) --out build/signoff/frame_builder_sky130_eco2 \
	    -j $(SIGNOFF_CORES) || rc=1; \
	signoff run $(ECO2_SKY130) --early $(ECO2_SKY130_NETLIST) -j $(SIGNOFF_CORES) || rc=1; \
	exit $$rc

# PORT COMPARISON
# The tree's copy of each script runs from the tree's root with the patched bench and harness, so work
# folders and netlists are given as absolute paths. The IHP netlist is the ECO layout's. Until that is
# written, ECO2_IHP_NETLIST can name the patched synthesized netlist (eco2/1_2_yosys.v), and a missing
# netlist fails the comparison.
ECO2_PORTS_DIR = $(abspath $(ECO2))/ports
ECO2_IHP_NETLIST ?= build/flow/results/ihp-sg13g2/frame_builder/eco2/6_final.v
ECO2_PORT_RUNS = +test=workload,+test=underflow_lanes,+test=stall
ECO2_PORT_COMPARE = PORT_RUNS="$(ECO2_PORT_RUNS)" bash $(ECO2_TREE)/scripts/port_compare.sh

eco2-ports: eco2-sky130
	$(ECO2_PORT_COMPARE) $(ECO2_PORTS_DIR)/compare $(abspath $(ECO2_SKY130_NETLIST)) $(abspath $(ECO2_IHP_NETLIST))

# An inverter in front of the flop that drives cell_data[5] of the sky130 netlist must make the traces differ.
eco2-ports-fails: eco2-sky130
	bash $(ECO2_TREE)/scripts/make_bad_input.sh netlist $(ECO2_PORTS_DIR)/bad_netlist $(abspath $(ECO2_SKY130_NETLIST))
	! $(ECO2_PORT_COMPARE) $(ECO2_PORTS_DIR)/broken $(ECO2_PORTS_DIR)/bad_netlist/netlist.v \
	    $(abspath $(ECO2_IHP_NETLIST)) > $(ECO2_PORTS_DIR)/broken.log 2>&1
	$(SHOW_CAUGHT) $(ECO2_PORTS_DIR)/broken.log
	grep -q "^MISS traces differ" $(ECO2_PORTS_DIR)/broken.log

# LEVEL COMPARISON
# The patched frame_builder and frame_builder_bw10 of the tree, against the tree's list of stated
# differences, as make compare-levels does for release 1.4.
ECO2_LEVELS_DIR = $(abspath $(ECO2))/levels

eco2-compare-levels: eco2-tree
	mkdir -p $(ECO2_LEVELS_DIR)
	bash -o pipefail -c 'bash $(ECO2_TREE)/scripts/level_compare.sh $(ECO2_LEVELS_DIR)/compare 2>&1 | \
	    tee $(ECO2_LEVELS_DIR)/compare.log'

eco2-compare-levels-fails: eco2-tree
	mkdir -p $(ECO2_LEVELS_DIR)
	if bash $(ECO2_TREE)/scripts/level_compare.sh $(ECO2_LEVELS_DIR)/broken broken $(ECO2_LEVELS_DIR)/compare \
	    > $(ECO2_LEVELS_DIR)/broken.log 2>&1; then \
	    $(SHOW_CAUGHT) $(ECO2_LEVELS_DIR)/broken.log; \
	else \
	    cat $(ECO2_LEVELS_DIR)/broken.log; \
	    exit 1; \
	fi
	grep -q "^LEVEL COMPARISON BROKEN INPUT: PASS, " $(ECO2_LEVELS_DIR)/broken.log
