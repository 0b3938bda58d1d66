# LANE BANK PROOF
# The multicycle path on the derivative's lane banks rests on this proof (sby, abc pdr).
FORMAL_DIR = build/formal

proof:
	mkdir -p $(FORMAL_DIR)
	cd formal && sby -f lane_banks.sby -d ../$(FORMAL_DIR)/lane_banks > ../$(FORMAL_DIR)/lane_banks.log
	grep "DONE (PASS" $(FORMAL_DIR)/lane_banks.log

# The same proof must fail on a lane that captures one cycle after the read, and on one whose read
# pointer steps by two, so that one bank is read in consecutive cycles.
proof-fails:
	mkdir -p $(FORMAL_DIR)/bad_capture $(FORMAL_DIR)/bad_pointer
	sed 's/read_capture(pop_done_twice)/read_capture(pop_done)/' rtl/fb_lane.sv > $(FORMAL_DIR)/bad_capture/fb_lane.sv
	sed "s/read_pointer <= read_pointer + 10'd1;/read_pointer <= read_pointer + 10'd2;/" rtl/fb_lane.sv \
	    > $(FORMAL_DIR)/bad_pointer/fb_lane.sv
	for bad in bad_capture bad_pointer; do \
	    ! cmp -s rtl/fb_lane.sv $(FORMAL_DIR)/$$bad/fb_lane.sv || exit 1; \
	    sed -e "s|^\.\./rtl/fb_lane.sv|$(CURDIR)/$(FORMAL_DIR)/$$bad/fb_lane.sv|" -e "s|^\.\./|$(CURDIR)/|" \
	        -e "s|^lane_banks_|$(CURDIR)/formal/lane_banks_|" formal/lane_banks.sby \
	        > $(FORMAL_DIR)/$$bad/lane_banks.sby; \
	    ! sby -f $(FORMAL_DIR)/$$bad/lane_banks.sby -d $(FORMAL_DIR)/$$bad/run > $(FORMAL_DIR)/$$bad.log || exit 1; \
	    grep "DONE (FAIL" $(FORMAL_DIR)/$$bad.log || exit 1; \
	    grep -h "Assert failed" $(FORMAL_DIR)/$$bad.log | sed "s/^/caught on a broken input ($$bad): /"; \
	done
