# Top-level targets. Each stage writes under build/, which may be a link to a cache.
NUM_CORES ?= 8
SIGNOFF_CORES ?= 4

IHP = signoff/frame_builder.toml
SKY130 = signoff/frame_builder_sky130.toml
IHP_RESULTS = build/flow/results/ihp-sg13g2/frame_builder/base
IHP_ECO_RESULTS = build/flow/results/ihp-sg13g2/frame_builder/eco
SKY130_RESULTS = build/sky130/results/sky130hd/frame_builder_sky130/base
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)
SKY130_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sky130/config.mk \
    WORK_HOME=$(CURDIR)/build/sky130 NUM_CORES=$(NUM_CORES)

.PHONY: all ci own-checks $(ROUTED_CHECKS) model bench function synth floorplan place cts route final eco early check-floorplan \
    check-floorplan-fails check-views check-views-fails sky130 sky130-check sky130-early signoff release views views-1.0 \
    function-eco1 sky130-eco1-check clean

all: eco eco1 views sky130 eco1-sky130

include scripts/checks.mk
include eco/eco1/eco1.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# MODEL AND BENCH
model:
	python3 model/selftest.py
	python3 model/gen_cases.py build/model/cases
	diff -r tests/cases build/model/cases

bench:
	signoff run $(IHP) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(IHP) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Release 1.1's bench, coverage and mutants on the patched sources.
function-eco1: eco1-tree
	signoff run $(ECO1_LEVEL) --only lock,design,bench,coverage,mutants --out build/signoff/function_eco1 \
	    -j $(SIGNOFF_CORES)

# IHP FLOW
synth floorplan place cts route final eco check-floorplan check-floorplan-fails:
	$(FLOW) $@

# The hand-off views are release 1.1's, from the ECO database (eco/eco1/eco1.mk). Release 1.0's are
# written by the flow's own target into build/views_1.0.
views: views-eco1

views-1.0:
	$(FLOW) views VIEWS=$(CURDIR)/build/views_1.0

early: place
	signoff run $(IHP) --early $(IHP_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

# SKY130 REFERENCE
sky130: $(SKY130_RESULTS)/1_2_yosys.v

$(SKY130_RESULTS)/1_2_yosys.v: designs/frame_builder_sky130.json flow/sky130/config.mk $(wildcard rtl/*.sv rtl/sky130/*.sv constraints/*.sdc constraints/sky130/*.sdc)
	$(SKY130_FLOW) do-yosys-canonicalize do-yosys do-1_synth

sky130-check: sky130
	signoff run $(SKY130) --only $(SKY130_CHECKS) --out build/signoff/sky130_check -j $(SIGNOFF_CORES)

sky130-early: sky130
	signoff run $(SKY130) --early $(SKY130_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES)

sky130-eco1-check: eco1-sky130
	signoff run $(SKY130_ECO1) --only $(SKY130_CHECKS) --out build/signoff/sky130_eco1_check -j $(SIGNOFF_CORES)

# SIGN-OFF
# The project's own checks cover what signoff does not measure, on the routed layout after the ECO where
# they need one. Each also runs once on a broken input, where it must miss. make -k runs them all and
# fails if one failed.
ROUTED_CHECKS = check-clock-tree check-clock-tree-fails scan-shift scan-shift-fails check-topmetal2 \
    check-topmetal2-fails image-route
OWN_CHECKS = check-reset check-latency check-l1-deadline check-ports check-reset-fails check-latency-fails \
    check-l1-deadline-fails check-ports-fails check-ports-race check-floorplan check-floorplan-fails $(ROUTED_CHECKS) \
    $(VIEW_CHECKS)
# The mapping table compares the synthesized netlists: the clock tree clones clock gates (133 in the final
# IHP netlist for 107 in the RTL), so the final netlist's count is not the mapping's.
MAPPING_CHECKS = memory-table memory-table-fails

$(ROUTED_CHECKS): eco
	$(FLOW) $@

# The views check reads what make views last wrote, against the ECO database.
check-views: views
	$(MAKE) --no-print-directory check-views-eco1

check-views-fails: views
	$(MAKE) --no-print-directory check-views-eco1-fails

# Release 1.1's own checks: the RTL checks on the patched sources, the port comparison of its netlists, and
# the routed-layout checks on the ECO database.
ECO1_OWN_CHECKS = check-reset-eco1 check-latency-eco1 check-l1-deadline-eco1 check-ports-eco1 check-ports-eco1-fails \
    memory-table-eco1 check-clock-tree-eco1 scan-shift-eco1 check-topmetal2-eco1 image-eco1

own-checks: eco sky130 eco1 eco1-sky130
	rc=0; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) $(ECO1_OWN_CHECKS) CHECK_IHP_NETLIST=$(IHP_ECO_RESULTS)/6_final.v || rc=1; \
	$(MAKE) -k --no-print-directory $(MAPPING_CHECKS) CHECK_IHP_NETLIST=$(IHP_RESULTS)/1_2_yosys.v || rc=1; \
	exit $$rc

# The sky130 reference is a netlist without a layout. It is judged by every check that reads the RTL, the
# bench or a netlist, and by --early. The README lists the checks that need a layout.
SKY130_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,rtl,structure,crossings,record

# Release 1.0's level and release 1.1's ECO level are signed off side by side, and beside them run the own
# checks and the reference level of release 1.1 (the sky130 netlist of the patched RTL, at its stated
# scope and --early). Logs: build/own_checks.log, build/sky130_signoff.log and build/eco1_signoff.log.
# The summary gives each verdict, the own checks' result lines and make's line for any check that
# failed. The runs on broken inputs print their lines behind "caught on a broken input:", since a miss
# is what they must give. The target fails if any part failed.
LEVEL_CORES ?= 6
SKY130_ECO1 = signoff/frame_builder_sky130_eco1.toml
ECO1_LEVEL = signoff/frame_builder_eco1.toml
# The default draw of mutants has none in release 1.1's new logic, and this one has.
ECO1_MUTANT_SEED = 3
OWN_RESULTS = CLOCK TREE CHECK|TOPMETAL2 CHECK|SCAN SHIFT|FLOORPLAN CHECK|VIEWS CHECK|reset check|latency check|L1 deadline check|port comparison|memory table

signoff: eco sky130 eco1 eco1-sky130
	rc=0; \
	$(MAKE) --no-print-directory own-checks NUM_CORES=3 > build/own_checks.log 2>&1 & checks=$$!; \
	( status=0; \
	  signoff run $(SKY130_ECO1) --only $(SKY130_CHECKS) --out build/signoff/frame_builder_sky130_eco1 -j 2 || status=1; \
	  signoff run $(SKY130_ECO1) --early $(ECO1_SKY130_RESULTS)/1_2_yosys.v -j 2 || status=1; \
	  exit $$status ) > build/sky130_signoff.log 2>&1 & sky130=$$!; \
	( status=0; \
	  signoff run $(ECO1_LEVEL) $(SIGNOFF_RELEASE) -j $(LEVEL_CORES) || status=1; \
	  signoff run $(ECO1_LEVEL) --only lock,design,bench,mutants --seed $(ECO1_MUTANT_SEED) \
	      --out build/signoff/frame_builder_eco1_seed -j 2 || status=1; \
	  exit $$status ) > build/eco1_signoff.log 2>&1 & eco1=$$!; \
	signoff run $(IHP) $(SIGNOFF_RELEASE) -j $(LEVEL_CORES) || rc=1; \
	wait $$eco1 || rc=1; \
	grep -E "^(SIGNOFF|LOCK)|^(FAIL|ERROR) " build/eco1_signoff.log; \
	wait $$sky130 || rc=1; \
	grep -E "^(SIGNOFF|LOCK)|^(FAIL|ERROR) " build/sky130_signoff.log; \
	if wait $$checks; then echo "own checks: pass"; else echo "own checks: FAIL (build/own_checks.log)"; rc=1; fi; \
	grep -E "^($(OWN_RESULTS))|^caught on a broken input: ($(OWN_RESULTS))|\*\*\*" build/own_checks.log; \
	exit $$rc

# RELEASE
# make signoff with the release bars on both IHP levels, after the hand-off views of release 1.1 are
# built, and with the views check among the own checks.
release: views
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=--release VIEW_CHECKS="check-views-eco1 check-views-eco1-fails"

clean:
	rm -rf build/flow build/sky130 build/signoff build/ci
