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

# MUTANT EQUIVALENCE
# Sign-off's second draw of the derivative counts two mutants as equivalent: the second pop
# register stuck at 1 in a lane (fb_lane) and in the L1 return buffer (fb_l1_rx). Each unit is
# compared with a copy carrying that mutant at all of its outputs, from reset. The copies are made
# here from the RTL and only the module name and the register's two assignments change.
MUTANT_DIR = build/formal_mutants
MUTANT_SOURCES = $(MUTANT_DIR)/src
STUCK_HIGH = s/pop_done_twice <= [^;]*;/pop_done_twice <= 1'b1;/
STUCK_LOW = s/pop_done_twice <= [^;]*;/pop_done_twice <= 1'b0;/

.PHONY: mutant-sources mutant-equiv mutant-equiv-fails

mutant-sources:
	mkdir -p $(MUTANT_SOURCES)/lane_stuck_high $(MUTANT_SOURCES)/lane_stuck_low \
	    $(MUTANT_SOURCES)/l1_stuck_high $(MUTANT_SOURCES)/l1_stuck_low
	sed -e 's/^module fb_lane (/module fb_lane_mutant (/' -e "$(STUCK_HIGH)" rtl/fb_lane.sv \
	    > $(MUTANT_SOURCES)/lane_stuck_high/fb_lane_mutant.sv
	sed -e 's/^module fb_lane (/module fb_lane_mutant (/' -e "$(STUCK_LOW)" rtl/fb_lane.sv \
	    > $(MUTANT_SOURCES)/lane_stuck_low/fb_lane_mutant.sv
	sed -e 's/^module fb_l1_rx (/module fb_l1_rx_mutant (/' -e "$(STUCK_HIGH)" rtl/fb_l1_rx.sv \
	    > $(MUTANT_SOURCES)/l1_stuck_high/fb_l1_rx_mutant.sv
	sed -e 's/^module fb_l1_rx (/module fb_l1_rx_mutant (/' -e "$(STUCK_LOW)" rtl/fb_l1_rx.sv \
	    > $(MUTANT_SOURCES)/l1_stuck_low/fb_l1_rx_mutant.sv
	for copy in $(MUTANT_SOURCES)/*/*.sv; do \
	    grep -q '^module fb_[a-z0-9_]*_mutant (' $$copy && ! grep -q 'pop_done_twice <= pop_done;' $$copy \
	        || { echo "$$copy: the mutation did not apply"; exit 1; }; \
	done

# Expected results
# The lane unit's read_cell does differ, because the mutant's capture register also loads while
# the bank select points at the other bank. That proof stays in as a listed miss. The lane is
# proved equivalent as consumed, in a miter with the mapper and two output stages, where the
# output stage takes lane 0's read_cell only while its mux select is set, three edges after the pop.
# The target fails when any result differs from this list, a listed miss that passes included.
MUTANT_TASKS = lane lane_cover lane_consumed lane_consumed_cover l1 l1_cover
MUTANT_PASSING = lane_cover lane_consumed lane_consumed_cover l1 l1_cover
MUTANT_MISS = fb_lane_mutant_miter.read_cell_equal

mutant-equiv: mutant-sources
	@cd formal && for task in $(MUTANT_TASKS); do \
	    start=$$(date +%s); \
	    sby -f mutant_equiv.sby -d ../$(MUTANT_DIR)/$$task $$task > ../$(MUTANT_DIR)/$$task.log 2>&1; \
	    result=$$(grep -o 'DONE ([A-Z]*' ../$(MUTANT_DIR)/$$task.log | cut -c7-); \
	    echo "$$task: $${result:-NO RESULT}, $$(( $$(date +%s) - start )) s"; \
	    grep -h 'failed assertion' ../$(MUTANT_DIR)/$$task.log | sed 's/^.*summary: */    /'; \
	done
	@changed=0; \
	for task in $(MUTANT_PASSING); do \
	    grep -q 'DONE (PASS' $(MUTANT_DIR)/$$task.log || { echo "$$task: listed as passing, and it did not"; changed=1; }; \
	done; \
	failed=$$(grep -h 'failed assertion' $(MUTANT_DIR)/lane.log | sed 's/^.*failed assertion \([^ ]*\) .*$$/\1/'); \
	step=$$(grep -h 'failed assertion' $(MUTANT_DIR)/lane.log | sed -n 's/^.* step \([0-9]*\)$$/\1/p'); \
	if ! grep -q 'DONE (FAIL' $(MUTANT_DIR)/lane.log || ! test -f $(MUTANT_DIR)/lane/engine_0/trace.vcd \
	    || test "$$failed" != "$(MUTANT_MISS)"; then \
	    echo "lane: listed as a miss on $(MUTANT_MISS) alone, with a trace, and the result differs"; changed=1; \
	fi; \
	if test $$changed -ne 0; then \
	    echo "MUTANT EQUIVALENCE: results differ from the listed ones"; exit 1; \
	fi; \
	echo "MUTANT EQUIVALENCE: 2 proved (l1 unit, lane as consumed), 1 listed miss (lane unit: read_cell differs, step $$step); covers reached in 3 of 3 miters"

# The L1 buffer's and the lane's register stuck at 0 never load read_cell, so both miters must fail
# on them with a trace from reset.
MUTANT_BROKEN = l1_stuck_low lane_consumed_stuck_low

mutant-equiv-fails: mutant-sources
	@cd formal && for task in $(MUTANT_BROKEN); do \
	    start=$$(date +%s); \
	    sby -f mutant_equiv.sby -d ../$(MUTANT_DIR)/$$task $$task > ../$(MUTANT_DIR)/$$task.log 2>&1; \
	    result=$$(grep -o 'DONE ([A-Z]*' ../$(MUTANT_DIR)/$$task.log | cut -c7-); \
	    echo "$$task: $${result:-NO RESULT}, $$(( $$(date +%s) - start )) s"; \
	done
	@caught=0; \
	for task in $(MUTANT_BROKEN); do \
	    if grep -q 'DONE (FAIL' $(MUTANT_DIR)/$$task.log && test -f $(MUTANT_DIR)/$$task/engine_0/trace.vcd; then \
	        caught=$$((caught + 1)); \
	        echo "caught on a broken input ($$task): $$(grep -h 'failed assertion' $(MUTANT_DIR)/$$task.log \
	            | sed 's/^.*summary: *//')"; \
	    else echo "not caught on a broken input ($$task)"; fi; \
	done; \
	echo "MUTANT EQUIVALENCE BROKEN INPUTS: caught $$caught of 2"; \
	test $$caught -eq 2
