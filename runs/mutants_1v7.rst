Mutant draws on the release 1.7 RTL
===================================

Sign-off's ``mutants`` check on ``frame_builder`` with seeds 310 and 683 (CI jobs
``stall_clear`` and ``stall_flag`` of commit 67aa25a) and seed 610 (run seed610, commit
fdf4dae, the same RTL), each with ``--only lock,design,bench,mutants``. The lines below are
copied from the runs' summaries.

Seed 310::

    PASS  mutants      2 of 2 items passed, 565 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
    survivor 1 (all): rtl/fb_frame_calc.sv:491: u_frame_calc.seq_append stuck at 1 in 'seq_append && (seq_count == 4'(k))'
    survivor 27 (all): rtl/fb_frame_calc.sv:262: '!error_set' stuck at 1 in 'CALC_SLICE_PLACE: begin'
    control: set aside by rule, without proof, and redrawn: 97
    survivor 91 (control): rtl/fb_mapper.sv:229: bit 2 of the value after 'if ({1'b0, next_index} + 4'd1 < active_layout.group_count) begin' stuck at 0

Seed 683::

    PASS  mutants      2 of 2 items passed, 572 s
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    survivor 24 (all): rtl/fb_frame_calc.sv:496: u_frame_calc.g_entry[6].seq_lane_q is never reset
    survivor 96 (control): rtl/fb_mapper.sv:470: u_mapper.frame_i is never reset
    survivor 104 (control): rtl/fb_mapper.sv:375: u_mapper.symbol_index[12] inverted in 'symbol_index + 13'd1'

Seed 610::

    PASS  mutants      2 of 2 items passed, 243 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    survivor 21 (all): rtl/fb_axi_regs.sv:330: u_axi_regs.read_word[8] stuck at 0 in 'WORD_STATUS: read_value = ...', in the logic of u_axi_regs.read_mapped
    survivor 22 (all): rtl/fb_config.sv:241: u_config.errors[2] stuck at 0 in 'errors | {error_stall, error_l1_sync, error_underflow}'
    survivor 97 (control): rtl/fb_frame_calc.sv:253: 'candidate.num_subslices != 15'd0' stuck at 1 in '!plp_empty && (candidate.num_subslices != 15'd0)'
    survivor 103 (control): rtl/fb_mapper.sv:344: u_mapper.data_remaining[9] stuck at 0
    survivor 105 (control): rtl/fb_config.sv:119: the case match for 'COMMIT_IDLE: begin' inverted, in the logic of u_config.confirm_count
    survivor 107 (control): rtl/fb_mapper.sv:470: u_mapper.frame_i is never reset

The project's own checks then take each survivor (commits cc23d0d, 888f37c, 3fb405f and the
proof of seed 610's 97 that follows them):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-wide-fails``
     - 91 fails 12 of 13 wide runs on each level, 104 fails 2 (``reviews_a``, ``reviews_b``),
       103 fails 1 (``registers``); each passes the 12 locked runs
   * - ``make check-registers-fails``
     - 21 caught with 4 misses, 22 with 999; 105 gives 0 misses and is proved equal at
       ``fb_config``'s outputs (abc pdr, 26 s)
   * - ``make survivor-equiv``
     - 10 of 10 proofs pass (1, 24, 27, 97 of seed 310, 96, 107, 7, and 97 of seed 610 with
       its lemma), 8 of 8 covers reached, 3 min 56 s
   * - ``make survivor-equiv-fails``
     - 11 of 11 broken copies fail at an output, 3 min 43 s

Survivors 5 and 14 of the default draw stay as the verification plan gives them.
