# WIDE CASE SET
# The locked bench, unchanged, on the case set of model/gen_wide_cases.py (tests/wide), which takes
# the register ranges past the locked cases: every bench run and random seed 4 on both levels. The
# runs on three broken copies of the RTL print their lines behind "caught on a broken input:", and count
# only where the same run passes in check-wide.
.PHONY: check-wide check-wide-fails

WIDE_DIR = build/wide

check-wide:
	mkdir -p $(WIDE_DIR)
	bash -o pipefail -c 'bash scripts/wide_cases.sh $(WIDE_DIR)/current 2>&1 | tee $(WIDE_DIR)/current.log'

check-wide-fails: check-wide
	if bash scripts/wide_cases.sh $(WIDE_DIR)/broken broken $(WIDE_DIR)/current > $(WIDE_DIR)/broken.log 2>&1; then \
	    sed 's/^/caught on a broken input: /' $(WIDE_DIR)/broken.log; \
	else \
	    cat $(WIDE_DIR)/broken.log; \
	    exit 1; \
	fi
	grep -q "^WIDE CASES BROKEN INPUT: PASS; " $(WIDE_DIR)/broken.log
