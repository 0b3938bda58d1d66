# LEVEL COMPARISON
# frame_builder and frame_builder_bw10 from the RTL, each under the bench at its own clock, compared at
# every port as event streams up to the point where the bench's own requests differ. Offsets in time are
# reported, and a content difference fails unless tests/level_differences.txt states it. The runs on broken
# inputs print their lines behind "caught on a broken input:", and reuse the traces of compare-levels when
# these are newer than every source.
.PHONY: compare-levels compare-levels-fails

LEVELS_DIR = build/levels

compare-levels:
	mkdir -p $(LEVELS_DIR)
	bash -o pipefail -c 'bash scripts/level_compare.sh $(LEVELS_DIR)/compare 2>&1 | tee $(LEVELS_DIR)/compare.log'

compare-levels-fails:
	mkdir -p $(LEVELS_DIR)
	if bash scripts/level_compare.sh $(LEVELS_DIR)/broken broken $(LEVELS_DIR)/compare > $(LEVELS_DIR)/broken.log 2>&1; then \
	    sed 's/^/caught on a broken input: /' $(LEVELS_DIR)/broken.log; \
	else \
	    cat $(LEVELS_DIR)/broken.log; \
	    exit 1; \
	fi
	grep -q "^LEVEL COMPARISON BROKEN INPUT: PASS, " $(LEVELS_DIR)/broken.log
