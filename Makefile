# Top-level targets. Each stage writes under build/, which may be a link to a cache.
NUM_CORES ?= 8
SIGNOFF_CORES ?= 4

# LEVELS
# LEVEL selects the IHP level that the flow, bench and check targets work on: frame_builder, or
# frame_builder_bw10 for the 10 MHz channel. Given on the command line, it reaches flow/Makefile and
# scripts/checks.mk too. make signoff signs off every level whatever LEVEL says.
LEVEL ?= frame_builder
ifeq ($(LEVEL),frame_builder)
IHP = signoff/frame_builder.toml
IHP_RESULTS = build/flow/results/ihp-sg13g2/frame_builder/base
IHP_ECO_RESULTS = build/flow/results/ihp-sg13g2/frame_builder/eco
RUN_PREFIX =
else ifeq ($(LEVEL),frame_builder_bw10)
IHP = signoff/frame_builder_bw10.toml
IHP_RESULTS = build/bw10/results/ihp-sg13g2/frame_builder/base
IHP_ECO_RESULTS = build/bw10/results/ihp-sg13g2/frame_builder/eco
RUN_PREFIX = bw10_
else
$(error LEVEL is frame_builder or frame_builder_bw10, not $(LEVEL))
endif

SKY130 = signoff/frame_builder_sky130.toml
SKY130_RESULTS = build/sky130/results/sky130hd/frame_builder_sky130/base
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)
SKY130_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sky130/config.mk \
    WORK_HOME=$(CURDIR)/build/sky130 NUM_CORES=$(NUM_CORES)

.PHONY: all ci own-checks $(ROUTED_CHECKS) check-macro-drc check-macro-drc-fails model bench function synth floorplan place cts route final eco early check-floorplan \
    check-floorplan-fails check-views check-views-fails sky130 sky130-check sky130-early signoff signoff-frame_builder \
    signoff-frame_builder_bw10 release release-frame_builder release-frame_builder_bw10 views function-seed power-breakdown power-cts sram-power proof proof-fails clean

all: eco views sky130

include scripts/checks.mk
include scripts/levels.mk
include scripts/release_compare.mk
include scripts/handshake.mk
include scripts/registers.mk
include formal/formal.mk
include scripts/survivors.mk
include scripts/worst_paths.mk
include scripts/wide_cases.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# MODEL AND BENCH
model:
	python3 model/selftest.py
	python3 model/gen_cases.py build/model/cases
	diff -r tests/cases build/model/cases

bench:
	signoff run $(IHP) --only lock,design,bench --out build/signoff/$(RUN_PREFIX)bench -j $(SIGNOFF_CORES)

function:
	signoff run $(IHP) --only lock,design,bench,mutants --out build/signoff/$(RUN_PREFIX)function -j $(SIGNOFF_CORES)

# A second draw of mutants: the default draw has none in the per-lane underflow logic of release 1.1, and
# this one has.
MUTANT_SEED = 3
function-seed:
	signoff run $(IHP) --only lock,design,bench,mutants --seed $(MUTANT_SEED) \
	    --out build/signoff/$(RUN_PREFIX)function_seed -j $(SIGNOFF_CORES)

# IHP FLOW
synth floorplan place cts route final eco:
	$(FLOW) $@

# frame_builder's layout checks are targets of flow/Makefile, and the derivative's are in
# scripts/checks.mk.
ifeq ($(LEVEL),frame_builder)
check-floorplan check-floorplan-fails:
	$(FLOW) $@
endif

# The hand-off views, from the final database of the eco variant, into build/views.
views:
	$(FLOW) views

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

# SIGN-OFF
# The project's own checks cover what signoff does not measure, on the routed layout after the ECO where
# they need one. Each also runs once on a broken input, where it must miss. make -k runs them all and
# fails if one failed. The derivative has no sky130 level, so no port comparison, and no picture.
ifeq ($(LEVEL),frame_builder)
ROUTED_CHECKS = check-clock-tree check-clock-tree-fails scan-shift scan-shift-fails check-topmetal2 \
    check-topmetal2-fails check-spares check-spares-fails image-route
OWN_CHECKS = check-reset check-latency check-l1-deadline check-ports check-reset-fails check-latency-fails \
    check-l1-deadline-fails check-ports-fails check-ports-race check-handshake check-handshake-fails \
    check-floorplan check-floorplan-fails $(ROUTED_CHECKS) $(VIEW_CHECKS)
OWN_CHECKS_NEED = eco sky130
else
ROUTED_CHECKS = check-clock-tree check-clock-tree-fails scan-shift scan-shift-fails check-topmetal2 \
    check-topmetal2-fails check-spares check-spares-fails image-route
OWN_CHECKS = check-reset check-latency check-l1-deadline check-reset-fails check-latency-fails \
    check-l1-deadline-fails check-handshake check-handshake-fails check-floorplan check-floorplan-fails \
    $(ROUTED_CHECKS) $(VIEW_CHECKS)
OWN_CHECKS_NEED = eco
endif
# The mapping table compares the synthesized netlists: the clock tree clones clock gates (133 in the final
# IHP netlist for 107 in the RTL), so the final netlist's count is not the mapping's.
MAPPING_CHECKS = memory-table memory-table-fails

ifeq ($(LEVEL),frame_builder)
$(ROUTED_CHECKS) check-macro-drc check-macro-drc-fails: eco
	$(FLOW) $@
endif

# The views check reads what make views last wrote, against the ECO database.
check-views check-views-fails: views
	$(FLOW) $@

# The kit's DRC decks on the macros' area take longest, so they run beside the other checks, and their log
# follows theirs.
MACRO_CHECKS = check-macro-drc check-macro-drc-fails
MACRO_CHECKS_LOG = build/macro_checks_$(LEVEL).log

own-checks: $(OWN_CHECKS_NEED)
	rc=0; \
	$(MAKE) -k --no-print-directory $(MACRO_CHECKS) > $(MACRO_CHECKS_LOG) 2>&1 & macro=$$!; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) CHECK_IHP_NETLIST=$(IHP_ECO_RESULTS)/6_final.v || rc=1; \
	$(MAKE) -k --no-print-directory $(MAPPING_CHECKS) CHECK_IHP_NETLIST=$(IHP_RESULTS)/1_2_yosys.v || rc=1; \
	wait $$macro || rc=1; \
	cat $(MACRO_CHECKS_LOG); \
	exit $$rc

# The sky130 reference is a netlist without a layout. It is judged by every check that reads the RTL, the
# bench or a netlist, and by --early. The README lists the checks that need a layout.
SKY130_CHECKS = lock,design,bench,coverage,mutants,gatesim,size,rtl,structure,crossings,record

# The levels are signed off one after the other, each on all cores, and make signoff fails if either
# failed. frame_builder is signed off, and beside it run a second draw of mutants, the reference level
# (the sky130 netlist, at its stated scope and --early) and the project's own checks. Logs:
# build/own_checks.log, build/sky130_signoff.log and build/seed_signoff.log. The summary gives each
# verdict, the own checks' result lines and make's line for any check that failed. The runs on broken
# inputs print their lines behind "caught on a broken input:", since a miss is what they must give.
# frame_builder_bw10 is then built to its ECO variant and signed off beside its own checks, whose log is
# build/bw10_own_checks.log.
LEVEL_CORES ?= 8
BW10_CORES ?= 12
OWN_RESULTS = CLOCK TREE CHECK|TOPMETAL2 CHECK|SPARE CHECK|MACRO DRC CHECK|SCAN SHIFT|FLOORPLAN CHECK|VIEWS CHECK|reset check|latency check|L1 deadline check|port comparison|memory table|handshake check

signoff:
	rc=0; \
	$(MAKE) --no-print-directory signoff-frame_builder LEVEL=frame_builder || rc=1; \
	$(MAKE) --no-print-directory signoff-frame_builder_bw10 LEVEL=frame_builder_bw10 || rc=1; \
	exit $$rc

signoff-frame_builder: eco sky130
	rc=0; \
	$(MAKE) --no-print-directory own-checks NUM_CORES=3 > build/own_checks.log 2>&1 & checks=$$!; \
	( status=0; \
	  signoff run $(SKY130) --only $(SKY130_CHECKS) --out build/signoff/frame_builder_sky130 -j 2 || status=1; \
	  signoff run $(SKY130) --early $(SKY130_RESULTS)/1_2_yosys.v -j 2 || status=1; \
	  exit $$status ) > build/sky130_signoff.log 2>&1 & sky130=$$!; \
	signoff run $(IHP) --only lock,design,bench,mutants --seed $(MUTANT_SEED) --out build/signoff/function_seed \
	    -j 2 > build/seed_signoff.log 2>&1 & seed=$$!; \
	signoff run $(IHP) $(SIGNOFF_RELEASE) -j $(LEVEL_CORES) || rc=1; \
	wait $$seed || rc=1; \
	grep -E "^(SIGNOFF|LOCK)|^(FAIL|ERROR) " build/seed_signoff.log; \
	wait $$sky130 || rc=1; \
	grep -E "^(SIGNOFF|LOCK)|^(FAIL|ERROR) " build/sky130_signoff.log; \
	if wait $$checks; then echo "own checks: pass"; else echo "own checks: FAIL (build/own_checks.log)"; rc=1; fi; \
	grep -E "^($(OWN_RESULTS))|^caught on a broken input: ($(OWN_RESULTS))|\*\*\*" build/own_checks.log; \
	exit $$rc

signoff-frame_builder_bw10: eco
	rc=0; \
	$(MAKE) --no-print-directory own-checks NUM_CORES=3 > build/bw10_own_checks.log 2>&1 & checks=$$!; \
	signoff run $(IHP) $(SIGNOFF_RELEASE) --out build/signoff/frame_builder_bw10 -j $(BW10_CORES) || rc=1; \
	if wait $$checks; then echo "own checks: pass (build/bw10_own_checks.log)"; \
	else echo "own checks: FAIL (build/bw10_own_checks.log)"; rc=1; fi; \
	grep -E "^($(OWN_RESULTS))|^caught on a broken input: ($(OWN_RESULTS))|\*\*\*" build/bw10_own_checks.log; \
	exit $$rc

# RELEASE
# Both IHP levels are built to their hand-off views and signed off with the release bars, each with its
# own checks and the views check among them, and frame_builder with the second mutant draw and the sky130
# reference as in make signoff. The two halves run side by side, each in a build folder of its own, with
# fewer sign-off threads than make signoff gives them. Logs: build/release_LEVEL.log.
RELEASE_CORES ?= 6
RELEASE_LEVELS = frame_builder frame_builder_bw10

release:
	mkdir -p build
	rc=0; pids=""; \
	for level in $(RELEASE_LEVELS); do \
	    $(MAKE) --no-print-directory release-$$level LEVEL=$$level > build/release_$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || rc=1; done; \
	for level in $(RELEASE_LEVELS); do \
	    echo "== $$level (build/release_$$level.log)"; \
	    grep -E "^(SIGNOFF|LOCK)|^(FAIL|ERROR) |^own checks|^($(OWN_RESULTS))|^caught on a broken input: ($(OWN_RESULTS))|\*\*\*" \
	        build/release_$$level.log; \
	done; \
	exit $$rc

release-frame_builder: views
	$(MAKE) --no-print-directory signoff-frame_builder LEVEL=frame_builder SIGNOFF_RELEASE=--release \
	    LEVEL_CORES=$(RELEASE_CORES) VIEW_CHECKS="check-views check-views-fails"

release-frame_builder_bw10: views
	$(MAKE) --no-print-directory signoff-frame_builder_bw10 LEVEL=frame_builder_bw10 SIGNOFF_RELEASE=--release \
	    BW10_CORES=$(RELEASE_CORES) VIEW_CHECKS="check-views check-views-fails"

# POWER BREAKDOWN
# The tables of scripts/power_report.py on the signed-off run's power and activity (build/signoff/frame_builder).
POWER_RUN ?= build/signoff/$(notdir $(basename $(IHP)))
POWER_OUT = build/$(RUN_PREFIX)power
power-breakdown:
	mkdir -p $(POWER_OUT)
	PB_ODB=$(POWER_RUN)/layout/final.odb PB_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef \
	PB_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(POWER_RUN)/power/macro*.lib)" \
	PB_ACTIVITY=$(POWER_RUN)/activity/activity.tcl PB_ALL_PINS=1 PB_PARASITICS= PB_OUT=$(POWER_OUT) \
	    openroad -no_init -no_splash -exit scripts/power_breakdown.tcl > $(POWER_OUT)/power_breakdown.log 2>&1
	python3 scripts/power_report.py $(POWER_OUT) --report $(POWER_RUN)/report.json | tee $(POWER_OUT)/report.txt

# POWER AT THE CLOCK TREE STAGE
# The same tables on the level's clock tree database, with global-route parasitics and the workload
# activity of an RTL run on its registers, clock gates and SRAMs (scripts/rtl_activity.py). Only the clock
# and register groups compare with sign-off's, since the logic's activity is propagated from them.
POWER_CTS_OUT = build/$(RUN_PREFIX)power_cts
POWER_FLOW = $(MAKE) --no-print-directory -s -f scripts/flow_env.mk LEVEL=$(LEVEL) flow-env RUN=
power-cts: cts
	mkdir -p $(POWER_CTS_OUT)
	echo 'read_db $(IHP_RESULTS)/4_cts.odb; write_verilog $(CURDIR)/$(POWER_CTS_OUT)/4_cts.v' > $(POWER_CTS_OUT)/netlist.tcl
	openroad -no_init -no_splash -exit $(POWER_CTS_OUT)/netlist.tcl > $(POWER_CTS_OUT)/netlist.log 2>&1
	python3 scripts/rtl_activity.py $(LEVEL) $(POWER_CTS_OUT)/4_cts.v . $(POWER_CTS_OUT)/work \
	    $(POWER_CTS_OUT)/activity.tcl > $(POWER_CTS_OUT)/activity.log 2>&1
	$(POWER_FLOW)"PB_ODB=$(CURDIR)/$(IHP_RESULTS)/4_cts.odb PB_SPEF= PB_PARASITICS=global_routing \
	    PB_LIBS='$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS)' \
	    PB_ACTIVITY=$(CURDIR)/$(POWER_CTS_OUT)/activity.tcl PB_ALL_PINS=0 PB_OUT=$(CURDIR)/$(POWER_CTS_OUT) \
	    openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/scripts/power_breakdown.tcl \
	    > $(CURDIR)/$(POWER_CTS_OUT)/power_breakdown.log 2>&1"
	python3 scripts/power_report.py $(POWER_CTS_OUT) | tee $(POWER_CTS_OUT)/report.txt

# SRAM SUPPLY POWER
# The SRAMs at one access per enabled cycle, from the same run's enables, beside sign-off's power_mw.
DESIGN_FILE = $(shell python3 -c 'import tomllib, sys; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' $(IHP))
SRAM_LIBS = $(foreach macro,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
    $(DESIGN_FILE)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CLOCK_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    $(DESIGN_FILE))
sram-power: power-breakdown
	python3 scripts/sram_access_power.py $(POWER_OUT)/srams.tsv $(POWER_RUN)/report.json $(CLOCK_PERIOD) \
	    $(SRAM_LIBS) | tee $(POWER_OUT)/sram_power.txt

clean:
	rm -rf build/flow build/sky130 build/signoff build/ci
