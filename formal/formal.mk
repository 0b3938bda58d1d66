# LANE BANK PROOF
# The multicycle path on the derivative's lane banks rests on this proof (sby, abc pdr).
FORMAL_DIR = build/formal

proof:
	mkdir -p $(FORMAL_DIR)
	cd formal && sby -f lane_banks.sby -d ../$(FORMAL_DIR)/lane_banks > ../$(FORMAL_DIR)/lane_banks.log
	grep "DONE (PASS" $(FORMAL_DIR)/lane_banks.log

# The same proof must fail on a lane that captures one cycle after the read, on one whose read pointer
# steps by two, so that one bank is read in consecutive cycles, and on a wrapper that selects the bank
# of the current read address.
FORMAL_BAD = bad_capture bad_pointer bad_select
proof-fails:
	for bad in $(FORMAL_BAD); do mkdir -p $(FORMAL_DIR)/$$bad; cp rtl/fb_lane.sv rtl/ihp/fb_sram_1024x32.sv $(FORMAL_DIR)/$$bad/; done
	sed 's/read_capture(pop_done_twice)/read_capture(pop_done)/' rtl/fb_lane.sv > $(FORMAL_DIR)/bad_capture/fb_lane.sv
	sed "s/read_pointer <= read_pointer + 10'd1;/read_pointer <= read_pointer + 10'd2;/" rtl/fb_lane.sv \
	    > $(FORMAL_DIR)/bad_pointer/fb_lane.sv
	sed 's/capture_bank <= read_bank;/capture_bank <= read_address[0];/' rtl/ihp/fb_sram_1024x32.sv \
	    > $(FORMAL_DIR)/bad_select/fb_sram_1024x32.sv
	cat rtl/fb_lane.sv rtl/ihp/fb_sram_1024x32.sv > $(FORMAL_DIR)/sources.sv
	for bad in $(FORMAL_BAD); do \
	    ! cat $(FORMAL_DIR)/$$bad/fb_lane.sv $(FORMAL_DIR)/$$bad/fb_sram_1024x32.sv \
	        | cmp -s - $(FORMAL_DIR)/sources.sv || exit 1; \
	    sed -e "s|^\.\./rtl/fb_lane.sv|$(CURDIR)/$(FORMAL_DIR)/$$bad/fb_lane.sv|" \
	        -e "s|^\.\./rtl/ihp/fb_sram_1024x32.sv|$(CURDIR)/$(FORMAL_DIR)/$$bad/fb_sram_1024x32.sv|" \
	        -e "s|^\.\./|$(CURDIR)/|" -e "s|^lane_banks_|$(CURDIR)/formal/lane_banks_|" formal/lane_banks.sby \
	        > $(FORMAL_DIR)/$$bad/lane_banks.sby; \
	    ! sby -f $(FORMAL_DIR)/$$bad/lane_banks.sby -d $(FORMAL_DIR)/$$bad/run > $(FORMAL_DIR)/$$bad.log || exit 1; \
	    grep "DONE (FAIL" $(FORMAL_DIR)/$$bad.log || exit 1; \
	    grep -h "Assert failed" $(FORMAL_DIR)/$$bad.log | sed "s/^/caught on a broken input ($$bad): /"; \
	done
