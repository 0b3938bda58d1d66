# COMMIT HANDSHAKE
# fb_axi_regs and fb_config, with stubs for the frame arithmetic, HOLD and page build, under resets at
# every half clk cycle of a commit, each case followed by a new COMMIT. The runs on five broken copies
# of fb_config print their lines behind "caught on a broken input:".
.PHONY: check-handshake check-handshake-fails

HANDSHAKE_DIR = build/handshake

check-handshake:
	bash scripts/handshake_check.sh $(HANDSHAKE_DIR)/current

check-handshake-fails:
	mkdir -p $(HANDSHAKE_DIR)
	if bash scripts/handshake_check.sh $(HANDSHAKE_DIR)/broken broken > $(HANDSHAKE_DIR)/broken.log 2>&1; then \
	    sed 's/^/caught on a broken input: /' $(HANDSHAKE_DIR)/broken.log; \
	else \
	    cat $(HANDSHAKE_DIR)/broken.log; \
	    exit 1; \
	fi
	grep -q "^handshake check on broken inputs: PASS, " $(HANDSHAKE_DIR)/broken.log
