# REGISTER MAP AND ERROR FLAGS
# fb_axi_regs and fb_config, with stubs for the frame arithmetic and page build. Every word of the
# AXI space is read and every read-only or unmapped word written, and every ERRORS flag is set for
# one cycle and followed until an accepted commit clears it. The run on broken copies lists its
# caught copies, its listed miss and the proof that stands in for it.
.PHONY: check-registers check-registers-fails

REGISTER_DIR = build/registers

check-registers:
	bash scripts/register_check.sh $(REGISTER_DIR)/current

check-registers-fails:
	mkdir -p $(REGISTER_DIR)
	bash scripts/register_check.sh $(REGISTER_DIR)/broken broken > $(REGISTER_DIR)/broken.log 2>&1; \
	    status=$$?; cat $(REGISTER_DIR)/broken.log; test $$status -eq 0
	grep -q "^register check on broken inputs: PASS, " $(REGISTER_DIR)/broken.log
