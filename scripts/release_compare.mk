# RELEASE COMPARISON
# The current RTL against release 1.5's (611f2c4 with eco/eco2/rtl.patch) in lockstep under the bench,
# every output port in every cycle, on both IHP levels. The AXI reset runs and the core reset sweep are
# compared up to their stated differences, STATUS reads after a reset. The runs on broken copies of
# release 1.5 print their lines behind "caught on a broken input:".
.PHONY: compare-release compare-release-fails

RELEASE_DIR = build/release_compare

compare-release:
	mkdir -p $(RELEASE_DIR)
	bash -o pipefail -c 'bash scripts/release_compare.sh $(RELEASE_DIR)/compare 2>&1 | tee $(RELEASE_DIR)/compare.log'

compare-release-fails:
	mkdir -p $(RELEASE_DIR)
	if bash scripts/release_compare.sh $(RELEASE_DIR)/broken broken > $(RELEASE_DIR)/broken.log 2>&1; then \
	    sed 's/^/caught on a broken input: /' $(RELEASE_DIR)/broken.log; \
	else \
	    cat $(RELEASE_DIR)/broken.log; \
	    exit 1; \
	fi
	grep -q "^RELEASE COMPARISON BROKEN INPUT: PASS, " $(RELEASE_DIR)/broken.log
