# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASE 1.0 LAYOUT
# The patches in eco/eco1 are applied to a copy of the project's sources under build/eco1/tree. The
# committed sources stay those of release 1.0, so the base and eco variants still rebuild it.
ECO1 = build/eco1
ECO1_TREE = $(ECO1)/tree
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES = design.json designs rtl tb model tests scripts constraints

.PHONY: eco1-tree

# PATCHED SOURCES
# The copy is made again when the content of the sources or of a patch changes.
$(ECO1)/tree.sha256: FORCE
	@mkdir -p $(@D)
	@find $(ECO1_SOURCES) $(ECO1_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 tree: sources changed"; fi

eco1-tree: $(ECO1_TREE)/.patched
$(ECO1_TREE)/.patched: $(ECO1)/tree.sha256
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r $(ECO1_SOURCES) $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: FORCE
FORCE:

include eco/eco1/checks.mk

# SYNTHESIS OF THE PATCHED RTL
# The IHP netlist is written to the variant eco1, whose later stages hold the ECO layout. It is the
# netlist that the ECO copies its logic from and that sign-off proves the layout against.
ECO1_RESULTS = build/flow/results/ihp-sg13g2/frame_builder/eco1
ECO1_VERILOG = $(addprefix $(CURDIR)/$(ECO1_TREE)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

.PHONY: eco1-synth
eco1-synth: eco1-tree
	$(FLOW) synth FLOW_VARIANT=eco1 VERILOG_FILES="$(ECO1_VERILOG)"

# ECO STAGE
# A variant of its own: the eco variant's routed database, SDC and SPEF are copied in as 5_eco1_in, and
# eco/eco1/eco1.tcl writes 6_1_fill, from which ORFS writes the final views and GDS. The synthesized
# netlist of the patched RTL stays beside them.
ECO_RESULTS = build/flow/results/ihp-sg13g2/frame_builder/eco
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=eco1 NUM_CORES=$(NUM_CORES)
ECO1_STAGE_INPUTS = eco/eco1/eco1.tcl eco/eco1/plan.py flow/config.mk flow/route_layers.tcl flow/flow.sdc \
    $(ECO1_RESULTS)/1_2_yosys.v $(addprefix $(ECO_RESULTS)/6_final.,odb spef) $(ECO_RESULTS)/6_1_fill.sdc

.PHONY: eco1
$(ECO1)/eco1.sha256: FORCE | eco eco1-synth
	@sha256sum $(ECO1_STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: inputs changed"; fi

eco1: $(ECO1_RESULTS)/6_final.gds
$(ECO1_RESULTS)/6_final.gds: $(ECO1)/eco1.sha256
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_*
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco1_in.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/5_eco1_in.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO1_RESULTS)/5_eco1_in.spef
	ECO1_DIR=$(CURDIR)/eco/eco1 ECO1_NETLIST=$(CURDIR)/$(ECO1_RESULTS)/1_2_yosys.v \
	    $(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=5_eco1
	$(ORFS_ECO1) do-6_report do-gds

# SKY130 REFERENCE OF THE PATCHED RTL
ECO1_SKY130_RESULTS = $(ECO1)/sky130/results/sky130hd/frame_builder_sky130/base
ECO1_SKY130_VERILOG = $(addprefix $(CURDIR)/$(ECO1_TREE)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/frame_builder_sky130.json))

.PHONY: eco1-sky130
eco1-sky130: $(ECO1_SKY130_RESULTS)/1_2_yosys.v
$(ECO1_SKY130_RESULTS)/1_2_yosys.v: $(ECO1_TREE)/.patched flow/sky130/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sky130/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO1)/sky130 NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO1_SKY130_VERILOG)" \
	    do-yosys-canonicalize do-yosys do-1_synth

# HAND-OFF VIEWS OF RELEASE 1.1
# The same script as release 1.0's views, on the ECO database.
VIEWS_DIR = build/views
ECO1_VIEWS_INPUTS = flow/views.tcl constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl \
    $(addprefix $(ECO1_RESULTS)/6_final.,odb spef v gds)
OPENROAD_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: views-eco1 check-views-eco1 check-views-eco1-fails check-clock-tree-eco1 scan-shift-eco1 \
    check-topmetal2-eco1 image-eco1
$(ECO1)/views.sha256: FORCE | eco1
	@sha256sum $(ECO1_VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

views-eco1: $(VIEWS_DIR)/frame_builder.lef
$(VIEWS_DIR)/frame_builder.lef: $(ECO1)/views.sha256
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(ECO1_RESULTS)/6_final.odb VIEWS_SPEF=$(ECO1_RESULTS)/6_final.spef VIEWS_OUT=$(VIEWS_DIR) \
	    $(OPENROAD_RUN) flow/views.tcl
	cp $(ECO1_RESULTS)/6_final.gds $(VIEWS_DIR)/frame_builder.gds
	cp $(ECO1_RESULTS)/6_final.v $(VIEWS_DIR)/frame_builder.v
	cp $(ECO1_RESULTS)/6_final.spef $(VIEWS_DIR)/frame_builder.spef

# The views as the chip reads them, and a broken copy that must miss (as for release 1.0).
check-views-eco1:
	CHECK_VIEWS=$(VIEWS_DIR) CHECK_DB=$(ECO1_RESULTS)/6_final.odb $(OPENROAD_RUN) scripts/check_views.tcl

VIEWS_BROKEN_DIR = build/views_broken
check-views-eco1-fails:
	bash scripts/break_views.sh $(CURDIR)/$(VIEWS_DIR) $(CURDIR)/$(VIEWS_BROKEN_DIR)
	! CHECK_VIEWS=$(VIEWS_BROKEN_DIR) CHECK_DB=$(ECO1_RESULTS)/6_final.odb \
	    $(OPENROAD_RUN) scripts/check_views.tcl > $(VIEWS_BROKEN_DIR)/check_views.log
	grep "^MISS   LEF size is the die " $(VIEWS_BROKEN_DIR)/check_views.log
	grep "^MISS   nothing on TopMetal2 .*pin cell_valid" $(VIEWS_BROKEN_DIR)/check_views.log
	grep "^MISS   SDC func slow stand-alone .*source /opt/signoff/sdc.tcl" $(VIEWS_BROKEN_DIR)/check_views.log
	grep "^MISS   SDC shift fast reads .*cell_spare" $(VIEWS_BROKEN_DIR)/check_views.log
	grep "^MISS   supply pins free of obstructions " $(VIEWS_BROKEN_DIR)/check_views.log

# CHECKS ON THE ECO LAYOUT
# The release 1.0 checks, on the ECO database. Their runs on broken inputs stand for both releases.
check-clock-tree-eco1: eco1
	CHECK_DB=$(ECO1_RESULTS)/6_final.odb $(OPENROAD_RUN) scripts/clock_tree_check.tcl

scan-shift-eco1: eco1
	$(PYTHON_EXE) scripts/scan_shift.py $(ECO1_RESULTS)/6_final.v build/flow/scan_shift_eco1

check-topmetal2-eco1: eco1
	$(PYTHON_EXE) scripts/topmetal2_check.py $(ECO1_RESULTS)/6_final.gds --top frame_builder

# Layout picture with the added and removed cells marked.
image-eco1: build/flow/frame_builder_eco1_route.png
build/flow/frame_builder_eco1_route.png: $(ECO1_RESULTS)/6_final.gds eco/eco1/eco1_snapshot.py
	klayout -zz -rd gds_file=$< -rd lyp_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd cells_file=$(ECO1_RESULTS)/eco1_cells.txt -rd png_file=$@ -r eco/eco1/eco1_snapshot.py
