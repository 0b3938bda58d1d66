# RELEASE 1.5: ERRORS.STALL AND ID VERSION 3 AS A METAL-ONLY ECO
# The patches in eco/eco2 are applied to a copy of the project's sources under build/eco2/tree. The
# committed sources stay those of release 1.4, so the base and eco variants of both IHP levels still
# rebuild it. The ECO stage (eco/eco2/eco2.tcl) rewires spare cells of each level's release 1.4 final
# database in a flow variant of its own, eco2, beside the base and eco variants.
ECO2 = build/eco2
ECO2_TREE = $(ECO2)/tree
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES = design.json designs rtl tb model tests scripts constraints formal

.PHONY: eco2-tree eco2-synth eco2-bench eco2-function FORCE

# PATCHED SOURCES
# The copy is made again when the content of the sources or of a patch changes.
$(ECO2)/tree.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; find $(ECO2_SOURCES) $(ECO2_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco2 tree: sources changed"; fi

eco2-tree: $(ECO2_TREE)/.patched
$(ECO2_TREE)/.patched: $(ECO2)/tree.sha256
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	cp -r $(ECO2_SOURCES) $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

FORCE:

# LEVELS OF RELEASE 1.5
# ECO2_LEVEL names the base level; its ECO level is ECO2_LEVEL_eco2.
ECO2_LEVEL ?= frame_builder
ifeq ($(ECO2_LEVEL),frame_builder)
ECO2_WORK = build/flow
ECO2_DESIGN = design.json
else
ECO2_WORK = build/bw10
ECO2_DESIGN = designs/frame_builder_bw10.json
endif
ECO2_IHP = signoff/$(ECO2_LEVEL)_eco2.toml
ECO2_RESULTS = $(ECO2_WORK)/results/ihp-sg13g2/frame_builder/eco2
ECO2_BASE = $(ECO2_WORK)/results/ihp-sg13g2/frame_builder/eco
ECO2_PREFIX = $(if $(filter frame_builder,$(ECO2_LEVEL)),,bw10_)
ECO2_VERILOG = $(addprefix $(CURDIR)/$(ECO2_TREE)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN)))

# BENCH AND MUTANTS ON THE PATCHED SOURCES
eco2-bench: eco2-tree
	signoff run $(ECO2_IHP) --only lock,design,bench --out build/signoff/$(ECO2_PREFIX)eco2_bench -j $(SIGNOFF_CORES)

eco2-function: eco2-tree
	signoff run $(ECO2_IHP) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO2_PREFIX)eco2_function \
	    -j $(SIGNOFF_CORES)

# SYNTHESIS OF THE PATCHED RTL
# The IHP netlist of each level is written to its variant eco2, whose later stages hold the ECO layout.
# It is the netlist that sign-off proves the ECO layout against.
eco2-synth: $(ECO2_RESULTS)/1_2_yosys.v
$(ECO2_RESULTS)/1_2_yosys.v: $(ECO2_TREE)/.patched
	$(FLOW) synth LEVEL=$(ECO2_LEVEL) FLOW_VARIANT=eco2 VERILOG_FILES="$(ECO2_VERILOG)"

# ECO STAGE
# The eco variant's final database and SDC are copied in as 5_eco2_in, eco/eco2/plan.py proves the nets
# that the spares read in its final netlist, and eco/eco2/eco2.tcl writes 6_1_fill, from which ORFS
# writes the final views, the corner SPEFs and the GDS. The stage is redone when the content of an input
# changes.
ECO2_CONFIG = $(if $(filter frame_builder,$(ECO2_LEVEL)),flow/config.mk,flow/bw10/config.mk)
CONSTRAINTS = $(if $(filter frame_builder,$(ECO2_LEVEL)),constraints,constraints/bw10)
ECO2_SRAMS = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(ECO2_DESIGN))
ECO2_SRAM_LIBS = $(foreach macro,$(ECO2_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ECO2_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ECO2_SRAM_LIBS)
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO2_CONFIG) \
    WORK_HOME=$(CURDIR)/$(ECO2_WORK) FLOW_VARIANT=eco2 NUM_CORES=$(NUM_CORES) LEVEL=$(ECO2_LEVEL)
ECO2_STAGE_INPUTS = eco/eco2/eco2.tcl eco/eco2/plan.py $(ECO2_CONFIG) flow/route_layers.tcl flow/final_corners.tcl \
    flow/rc_scales.tcl flow/layer_rc.tcl flow/flow.sdc $(CONSTRAINTS)/func.sdc \
    $(addprefix $(ECO2_BASE)/,6_final.odb 6_final.v 6_1_fill.sdc 6_final.spef)

.PHONY: eco2 eco2-both
$(ECO2)/$(ECO2_LEVEL).sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(ECO2_BASE)/6_final.odb || $(MAKE) --no-print-directory eco LEVEL=$(ECO2_LEVEL)
	@new=$@.$$$$.new; sha256sum $(ECO2_STAGE_INPUTS) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco2 $(ECO2_LEVEL): inputs changed"; fi

eco2: $(ECO2_RESULTS)/6_final.gds
$(ECO2_RESULTS)/6_final.gds: $(ECO2)/$(ECO2_LEVEL).sha256
	rm -rf $(ECO2_RESULTS)/5_* $(ECO2_RESULTS)/6_* $(ECO2_RESULTS)/eco2_* $(ECO2_RESULTS)/plan
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_BASE)/6_final.odb $(ECO2_RESULTS)/5_eco2_in.odb
	cp $(ECO2_BASE)/6_1_fill.sdc $(ECO2_RESULTS)/5_eco2_in.sdc
	cp $(ECO2_BASE)/6_final.spef $(ECO2_RESULTS)/5_eco2_in.spef
	$(PYTHON_EXE) eco/eco2/plan.py --netlist $(ECO2_BASE)/6_final.v --liberty $(ECO2_LIBERTY) \
	    --work $(ECO2_RESULTS)/plan
	ECO2_PLAN=$(CURDIR)/$(ECO2_RESULTS)/plan/plan.json \
	    $(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/eco/eco2/eco2.tcl RUN_LOG_NAME_STEM=5_eco2
	$(ORFS_ECO2) do-6_report do-gds

include eco/eco2/integration.mk
include eco/eco2/checks.mk

# SIGN-OFF OF AN ECO LEVEL
ECO2_SIGNOFF_CORES ?= 8
.PHONY: eco2-signoff
eco2-signoff: eco2 eco2-synth
	signoff run $(ECO2_IHP) $(SIGNOFF_RELEASE) --out build/signoff/$(ECO2_LEVEL)_eco2 -j $(ECO2_SIGNOFF_CORES)

# HAND-OFF VIEWS OF AN ECO LEVEL
# flow/views.tcl on the ECO database, into build/eco2/views/LEVEL, with the used spares marked in the
# spare list. The LEF must equal the base's in size and pin shapes.
ECO2_VIEWS = $(ECO2)/views/$(ECO2_LEVEL)
ECO2_BASE_VIEWS = $(if $(filter frame_builder,$(ECO2_LEVEL)),build/views,build/bw10/views)
ECO2_FLOW = $(FLOW) LEVEL=$(ECO2_LEVEL) FLOW_VARIANT=eco2 ECO_RESULTS=$(CURDIR)/$(ECO2_RESULTS) \
    VIEWS=$(CURDIR)/$(ECO2_VIEWS) -o $(CURDIR)/$(ECO2_RESULTS)/6_final.gds

.PHONY: eco2-views eco2-check-views eco2-check-views-fails eco2-lef
eco2-views: eco2
	$(ECO2_FLOW) views
	$(PYTHON_EXE) eco/eco2/mark_spares.py $(ECO2_VIEWS)/frame_builder_spares.txt $(ECO2_RESULTS)/eco2_spares_used.txt

eco2-check-views:
	CHECK_USED=$(CURDIR)/$(ECO2_RESULTS)/eco2_spares_used.txt $(ECO2_FLOW) check-views

# The base's broken copy, and a used spare marked free, must each miss.
eco2-check-views-fails:
	CHECK_USED=$(CURDIR)/$(ECO2_RESULTS)/eco2_spares_used.txt $(ECO2_FLOW) check-views-fails
	cp -r $(ECO2_VIEWS)_broken $(ECO2_VIEWS)_unmarked
	sed -i -E '0,/ used$$/ s/ used$$/ free/' $(ECO2_VIEWS)_unmarked/frame_builder_spares.txt
	! CHECK_USED=$(CURDIR)/$(ECO2_RESULTS)/eco2_spares_used.txt CHECK_VIEWS=$(ECO2_VIEWS)_unmarked \
	    CHECK_DB=$(ECO2_RESULTS)/6_final.odb CHECK_SRAMS="$(ECO2_SRAMS)" \
	    openroad -no_init -no_splash -threads 4 -exit scripts/check_views.tcl > $(ECO2_VIEWS)_unmarked/check_views.log
	grep "^MISS   spare list marks .* 1 marked wrong" $(ECO2_VIEWS)_unmarked/check_views.log

eco2-lef: eco2-views
	$(PYTHON_EXE) scripts/lef_compare.py $(ECO2_BASE_VIEWS)/frame_builder.lef $(ECO2_VIEWS)/frame_builder.lef

# SIGN-OFF OF RELEASE 1.5
# An ECO level is signed off beside its own checks on the ECO layout (and, for frame_builder, the sky130
# reference of the patched RTL and the port comparison against it). With VIEW_CHECKS set (make release)
# the hand-off views are written from the ECO database and checked too. Logs: build/eco2_LEVEL_*.log.
ECO2_OWN_LOG = build/eco2_$(ECO2_LEVEL)_own_checks.log
ECO2_SKY130_LOG = build/eco2_sky130_signoff.log
ECO2_RESULT_PATTERN = $(ECO2_RESULT_LINES)|VIEWS CHECK|LEF COMPARE|ok     LEF|port comparison|PORT COMPARISON

.PHONY: signoff-eco2 eco2-own-checks eco2-view-checks
eco2-view-checks: eco2-views
	rc=0; \
	$(MAKE) --no-print-directory eco2-check-views ECO2_LEVEL=$(ECO2_LEVEL) || rc=1; \
	$(MAKE) --no-print-directory eco2-check-views-fails ECO2_LEVEL=$(ECO2_LEVEL) || rc=1; \
	$(MAKE) --no-print-directory eco2-lef ECO2_LEVEL=$(ECO2_LEVEL) || rc=1; \
	exit $$rc

eco2-own-checks:
	rc=0; \
	$(MAKE) --no-print-directory eco2-checks ECO2_LEVEL=$(ECO2_LEVEL) || rc=1; \
	if [ -n "$(ECO2_VIEW_CHECKS)" ]; then $(MAKE) --no-print-directory eco2-view-checks ECO2_LEVEL=$(ECO2_LEVEL) || rc=1; fi; \
	exit $$rc

signoff-eco2: eco2 eco2-synth
	mkdir -p build
	rc=0; \
	$(MAKE) --no-print-directory eco2-own-checks ECO2_LEVEL=$(ECO2_LEVEL) > $(ECO2_OWN_LOG) 2>&1 & checks=$$!; \
	if [ "$(ECO2_LEVEL)" = frame_builder ]; then \
	    ( status=0; \
	      $(MAKE) --no-print-directory eco2-sky130-signoff SIGNOFF_CORES=2 || status=1; \
	      $(MAKE) --no-print-directory eco2-ports eco2-ports-fails || status=1; \
	      exit $$status ) > $(ECO2_SKY130_LOG) 2>&1 & sky130=$$!; \
	fi; \
	signoff run $(ECO2_IHP) $(SIGNOFF_RELEASE) --out build/signoff/$(ECO2_LEVEL)_eco2 -j $(ECO2_SIGNOFF_CORES) || rc=1; \
	if [ "$(ECO2_LEVEL)" = frame_builder ]; then \
	    wait $$sky130 || rc=1; \
	    grep -E "^(SIGNOFF|LOCK)|^(FAIL|ERROR) |^(PORT COMPARISON|port comparison)|^caught on a broken input" $(ECO2_SKY130_LOG); \
	fi; \
	if wait $$checks; then echo "eco2 own checks $(ECO2_LEVEL): pass ($(ECO2_OWN_LOG))"; \
	else echo "eco2 own checks $(ECO2_LEVEL): FAIL ($(ECO2_OWN_LOG))"; rc=1; fi; \
	grep -E "^($(ECO2_RESULT_PATTERN))|^caught on a broken input: |\*\*\*" $(ECO2_OWN_LOG); \
	exit $$rc
