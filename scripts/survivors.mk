# SURVIVOR EQUIVALENCE
# Survivors of sign-off's mutant draws on frame_builder that the ports never show. Each mutant is
# compared with the RTL in an SBY miter from reset, at the boundary given in the verification plan
# (Mutant survivors). The copies are made here from the RTL, and only the module name and the
# mutated statement change. Every copy is checked to differ from the RTL where intended.
SURVIVOR_DIR = build/survivors
SURVIVOR_SOURCES = $(SURVIVOR_DIR)/src
SURVIVOR_COPIES = seq_gate seq_lane_reset slice_write divide_load frame_reset aux_reset slice_latency \
    seq_gate_broken seq_lane_broken slice_write_broken divide_load_broken frame_reset_broken aux_reset_broken \
    slice_latency_broken divide_lemma_broken

.PHONY: survivor-sources survivor-equiv survivor-equiv-fails

# The copies are made once for both targets, so that they can run side by side.
survivor-sources: $(SURVIVOR_SOURCES)/copies.done

$(SURVIVOR_SOURCES)/copies.done: $(wildcard rtl/*.sv rtl/ihp/*.sv) scripts/survivors.mk
	rm -rf $(SURVIVOR_SOURCES)
	for copy in $(SURVIVOR_COPIES) slice_latency_long plain; do mkdir -p $(SURVIVOR_SOURCES)/$$copy; done
	sed 's/^module fb_frame_calc$$/module fb_frame_calc_mutant/' rtl/fb_frame_calc.sv > $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv
	sed 's/^module fb_mapper$$/module fb_mapper_mutant/' rtl/fb_mapper.sv > $(SURVIVOR_SOURCES)/plain/fb_mapper_mutant.sv
	sed 's/^module fb_aux_gen (/module fb_aux_gen_mutant (/' rtl/fb_aux_gen.sv > $(SURVIVOR_SOURCES)/plain/fb_aux_gen_mutant.sv
	sed 's/\.enable(seq_append && (seq_count == 4.(k))),/.enable(((k == 2) || seq_append) \&\& (seq_count == 4'"'"'(k))),/' \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/seq_gate/fb_frame_calc_mutant.sv
	sed 's/\.enable(seq_append && (seq_count == 4.(k))),/.enable((k == 2) || (seq_append \&\& (seq_count == 4'"'"'(k)))),/' \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/seq_gate_broken/fb_frame_calc_mutant.sv
	sed "s/^        seq_lane_q <= '0;$$/        if (k != 6) seq_lane_q <= '0;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/seq_lane_reset/fb_frame_calc_mutant.sv
	sed "s/^        seq_lane_q <= plp;$$/        seq_lane_q <= (k == 1) ? 3'd0 : plp;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/seq_lane_broken/fb_frame_calc_mutant.sv
	sed "s/^        start_write = group_append;$$/        start_write = 1'b1;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/slice_write/fb_frame_calc_mutant.sv
	sed "s/^        start_write = group_append;$$/        start_write = 1'b0;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/slice_write_broken/fb_frame_calc_mutant.sv
	sed "s/^        divide_load = !divide_fault;$$/        divide_load = 1'b1;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/divide_load/fb_frame_calc_mutant.sv
	sed "s/^        divide_load = !divide_fault;$$/        divide_load = 1'b0;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/divide_load_broken/fb_frame_calc_mutant.sv
	awk "/^      frame_i <= 1'b0;\$$/ && ++seen == 2 { next } { print }" \
	    $(SURVIVOR_SOURCES)/plain/fb_mapper_mutant.sv > $(SURVIVOR_SOURCES)/frame_reset/fb_mapper_mutant.sv
	awk "/^      frame_i <= issue && frame_first;\$$/ && ++seen == 2 { sub(/issue && frame_first/, \"1'b1\") } { print }" \
	    $(SURVIVOR_SOURCES)/plain/fb_mapper_mutant.sv > $(SURVIVOR_SOURCES)/frame_reset_broken/fb_mapper_mutant.sv
	grep -v "^      aux_cell <= '0;$$" $(SURVIVOR_SOURCES)/plain/fb_aux_gen_mutant.sv \
	    > $(SURVIVOR_SOURCES)/aux_reset/fb_aux_gen_mutant.sv
	sed "s/^      aux_cell <= aux_value;$$/      aux_cell <= '0;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_aux_gen_mutant.sv > $(SURVIVOR_SOURCES)/aux_reset_broken/fb_aux_gen_mutant.sv
	sed "s/^          slice_load = !plp_empty \&\& (candidate.num_subslices != 15'd0);$$/          slice_load = !plp_empty;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/slice_latency/fb_frame_calc_mutant.sv
	sed "s/^          slice_load = !plp_empty \&\& (candidate.num_subslices != 15'd0);$$/          slice_load = candidate.num_subslices != 15'd0;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/slice_latency_broken/fb_frame_calc_mutant.sv
	sed "s/^      3'b100: cells_per_block = 15'd32400;$$/      3'b100: cells_per_block = 15'd16384;/" \
	    $(SURVIVOR_SOURCES)/plain/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/divide_lemma_broken/fb_frame_calc_mutant.sv
	awk "/^            step <= 5'd21;\$$/ && ++seen == 2 { sub(/5'd21/, \"(candidate.num_subslices == 15'd0) ? 5'd22 : 5'd21\") } { print }" \
	    $(SURVIVOR_SOURCES)/slice_latency/fb_frame_calc_mutant.sv > $(SURVIVOR_SOURCES)/slice_latency_long/fb_frame_calc_mutant.sv
	changed=$$(diff $(SURVIVOR_SOURCES)/slice_latency/fb_frame_calc_mutant.sv \
	    $(SURVIVOR_SOURCES)/slice_latency_long/fb_frame_calc_mutant.sv | grep -c '^<'); \
	test "$$changed" -eq 1 || { echo "slice_latency_long: the change did not apply ($$changed lines)"; exit 1; }
	for copy in $(SURVIVOR_COPIES); do \
	    changed=$$(diff $(SURVIVOR_SOURCES)/plain/$$(ls $(SURVIVOR_SOURCES)/$$copy) $(SURVIVOR_SOURCES)/$$copy/*.sv | grep -c '^<'); \
	    test "$$changed" -eq 1 || { echo "$$copy: the change did not apply ($$changed lines)"; exit 1; }; \
	done
	touch $@

# Expected results
# Every proof passes and every cover is reached. The frame arithmetic proofs hold at the unit's
# outputs, with sequence entries from SEQ_COUNT on cleared (seq_gate, seq_lane_reset) or exactly
# (divide_load), and behind the commit handshake where the layout table can take the layout
# (slice_write). Seed 610's survivor 97 takes the sub-slice division for a non-empty type-2 PLP
# when NUM_SUBSLICES is 0, so it is compared with the RTL's clock held through its 23 extra
# cycles, and every output is equal in every cycle (slice_latency). That rests on a lemma of the
# RTL alone: such a PLP's quotient is no multiple of 2^15, so the copy's division by 0 always
# leaves a remainder (slice_latency_lemma). The layout table, L1 builder and mapper proofs show that
# entries from SEQ_COUNT and from NUM_PLP on change no output of theirs. The mapper's frame marker and the aux cell register
# are proved at the cell stream. Each mutant's own difference is reached: by a cover, and for the
# sub-slice start by a run that compares every start entry and must fail (slice_write_live). Four
# runs go at a time.
SURVIVOR_PROOFS = seq_gate seq_lane_reset divide_load slice_write layout_table mapper_layout frame_reset aux_reset \
    slice_latency slice_latency_lemma
SURVIVOR_COVERS = slice_latency_cover seq_gate_cover seq_lane_reset_cover divide_load_cover layout_table_cover \
    mapper_layout_cover frame_reset_cover aux_reset_cover
SURVIVOR_LIVE = slice_write_live
SURVIVOR_LIVE_ASSERT = fb_frame_calc_commit_survivor_miter.every_start_equal
SURVIVOR_JOBS = 4

survivor-equiv: $(SURVIVOR_SOURCES)/copies.done
	@echo $(SURVIVOR_LIVE) $(SURVIVOR_COVERS) $(SURVIVOR_PROOFS) | tr ' ' '\n' | xargs -P $(SURVIVOR_JOBS) -I TASK sh -c '\
	    start=$$(date +%s); \
	    cd formal && sby -f survivors.sby -d ../$(SURVIVOR_DIR)/TASK TASK > ../$(SURVIVOR_DIR)/TASK.log 2>&1; \
	    result=$$(grep -a -o "DONE ([A-Z]*" ../$(SURVIVOR_DIR)/TASK.log | cut -c7-); \
	    echo "TASK: $${result:-NO RESULT}, $$(( $$(date +%s) - start )) s"; \
	    grep -a -h "failed assertion\|unreached cover" ../$(SURVIVOR_DIR)/TASK.log | sed "s/^.*summary: */    /"; \
	    true'
	@failed=0; \
	for task in $(SURVIVOR_PROOFS) $(SURVIVOR_COVERS); do \
	    grep -q 'DONE (PASS' $(SURVIVOR_DIR)/$$task.log || { echo "$$task: did not pass"; failed=$$((failed + 1)); }; \
	done; \
	for task in $(SURVIVOR_LIVE); do \
	    asserts=$$(grep -a -h 'failed assertion' $(SURVIVOR_DIR)/$$task.log | sed 's/^.*failed assertion \([^ ]*\) .*$$/\1/'); \
	    if ! grep -q 'DONE (FAIL' $(SURVIVOR_DIR)/$$task.log || ! test -f $(SURVIVOR_DIR)/$$task/engine_0/trace.vcd \
	        || test "$$asserts" != "$(SURVIVOR_LIVE_ASSERT)"; then \
	        echo "$$task: listed as failing on $(SURVIVOR_LIVE_ASSERT) alone, with a trace, and the result differs"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if test $$failed -ne 0; then \
	    echo "SURVIVOR EQUIVALENCE: FAIL, $$failed of $(words $(SURVIVOR_PROOFS) $(SURVIVOR_COVERS) $(SURVIVOR_LIVE)) runs differ from the expected results (a time-out or undecided proof counts as one)"; \
	    exit 1; \
	fi; \
	echo "SURVIVOR EQUIVALENCE: $(words $(SURVIVOR_PROOFS)) of $(words $(SURVIVOR_PROOFS)) proofs pass (survivors 1, 24 and 97 at the frame arithmetic, seed 610's 97 there with the RTL's clock held 23 cycles per type-2 PLP with cells, 27 behind the commit handshake, their layouts at the layout table, L1 builder and mapper, 96 and 7 at the cell stream); $(words $(SURVIVOR_COVERS)) of $(words $(SURVIVOR_COVERS)) covers and the sub-slice start's extra write reached"

# Each miter must fail from reset at one of its outputs, with its invariants left out, on a copy
# that changes that output: entry 2's sequence register loaded in every cycle, entry 1's sequence
# lane stuck at 0, the divide never loaded, the sub-slice start never written, the frame marker
# stuck at 1 and the aux cell register stuck at 0. The two reader proofs must fail when the last
# entry in use is also left free (WIDE_MASK). The latency miter must fail on the sub-slice
# division loaded for an empty type-2 PLP (accepted, later and with another layout), and on
# survivor 97 of seed 610 with a 24-cycle division by 0 (latency_bound alone). The lemma must fail
# on 16,384 cells per 64K QPSK block. The deep runs take one configuration.
SURVIVOR_BROKEN = slice_latency_long slice_latency_broken seq_gate_broken seq_lane_broken divide_load_broken \
    slice_write_broken layout_table_broken mapper_layout_broken frame_reset_broken aux_reset_broken \
    slice_latency_lemma_broken
SURVIVOR_BROKEN_JOBS = 4

survivor-equiv-fails: $(SURVIVOR_SOURCES)/copies.done
	@echo $(SURVIVOR_BROKEN) | tr ' ' '\n' | xargs -P $(SURVIVOR_BROKEN_JOBS) -I TASK sh -c '\
	    start=$$(date +%s); \
	    cd formal && sby -f survivors.sby -d ../$(SURVIVOR_DIR)/TASK TASK > ../$(SURVIVOR_DIR)/TASK.log 2>&1; \
	    result=$$(grep -a -o "DONE ([A-Z]*" ../$(SURVIVOR_DIR)/TASK.log | cut -c7-); \
	    echo "TASK: $${result:-NO RESULT}, $$(( $$(date +%s) - start )) s"; \
	    true'
	@caught=0; \
	for task in $(SURVIVOR_BROKEN); do \
	    if grep -q 'DONE (FAIL' $(SURVIVOR_DIR)/$$task.log && test -f $(SURVIVOR_DIR)/$$task/engine_0/trace.vcd; then \
	        caught=$$((caught + 1)); \
	        echo "caught on a broken input ($$task): $$(grep -a -h 'failed assertion' $(SURVIVOR_DIR)/$$task.log \
	            | sed 's/^.*summary: *//')"; \
	    else echo "not caught on a broken input ($$task)"; fi; \
	done; \
	echo "SURVIVOR EQUIVALENCE BROKEN INPUTS: caught $$caught of $(words $(SURVIVOR_BROKEN))"; \
	test $$caught -eq $(words $(SURVIVOR_BROKEN))
