# WORST PATHS
# Sign-off's five worst setup and hold endpoints of a level by mode at the slow and fast corners, and in
# each mode its ten worst setup endpoints at slow and hold endpoints at fast beside the flow's slack on
# the ECO database, as an RST table in WORST_DIR. WORST_LEVEL=frame_builder gives the released level's
# folders.
WORST_LEVEL ?= frame_builder_bw10
WORST_RUN ?= build/signoff/$(WORST_LEVEL)
WORST_ECO ?= build/$(if $(filter frame_builder,$(WORST_LEVEL)),flow,bw10)/results/ihp-sg13g2/frame_builder/eco
WORST_DIR ?= build/worst_paths
WORST_THREADS ?= 4
WORST_FLOW = $(MAKE) --no-print-directory -s -f scripts/flow_env.mk LEVEL=$(WORST_LEVEL) flow-env RUN=

.PHONY: worst-paths worst-paths-fails

worst-paths:
	mkdir -p $(WORST_DIR)
	$(WORST_FLOW)"python3 scripts/worst_paths.py $(WORST_RUN) $(WORST_ECO) --level $(WORST_LEVEL) \
	    --threads $(WORST_THREADS) --out $(WORST_DIR)/$(WORST_LEVEL).rst"
	cat $(WORST_DIR)/$(WORST_LEVEL).rst

# A copy of the run whose functional timing facts at slow are cut in half must miss. The copy holds
# the timing folders and links to the run's parasitics.
WORST_BROKEN = $(WORST_DIR)/broken/$(WORST_LEVEL)
WORST_CUT = $(WORST_BROKEN)/timing/func/slow_1p08V_125C/sta.tsv
worst-paths-fails:
	rm -rf $(WORST_BROKEN)
	mkdir -p $(WORST_BROKEN)
	cd $(WORST_RUN) && cp --parents report.json timing/*/*/sta.tcl timing/*/*/sta.tsv timing/*/*/*.rpt \
	    timing/*/*/effective.sdc $(abspath $(WORST_BROKEN))
	ln -s $(abspath $(WORST_RUN))/parasitics $(WORST_BROKEN)/parasitics
	head -c $$(($$(stat -c %s $(WORST_CUT)) / 2)) $(WORST_CUT) > $(WORST_CUT).cut
	mv $(WORST_CUT).cut $(WORST_CUT)
	! $(WORST_FLOW)"python3 scripts/worst_paths.py $(WORST_BROKEN) $(WORST_ECO) --level $(WORST_LEVEL) \
	    --threads $(WORST_THREADS) --out $(WORST_BROKEN)/worst_paths.rst" > $(WORST_BROKEN)/worst_paths.log 2>&1
	sed 's/^/caught on a broken input: /' $(WORST_BROKEN)/worst_paths.log
	grep -q "^MISS .*/func/slow_1p08V_125C/sta.tsv stops before its end row" $(WORST_BROKEN)/worst_paths.log
