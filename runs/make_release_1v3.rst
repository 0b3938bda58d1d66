Run make_release_1v3: release 1.3 from a clean checkout
======================================================

A clean clone of commit 3acb121, with ``build/`` empty, ran ``make release NUM_CORES=8``
(69 min 8 s, exit 0). The two IHP levels ran side by side, each in its own build folder: the
flow to the ECO database at 8 threads, the hand-off views, ``signoff run --release`` at 6
threads and the level's own checks with their runs on broken inputs, the views check among
them. ``frame_builder``'s half also ran the second mutant draw and the sky130 reference at its
stated scope and ``--early``.

::

    == frame_builder (build/release_frame_builder.log)
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder (not signed off): 4 passed; not run: coverage, ...   (--seed 3 draw)
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 11 passed; not run: equiv, frozen, ...
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 4 passed; not applicable: placement; ...
    own checks: pass
    reset check: PASS
    latency check: PASS, worst 4 cycles
    L1 deadline check: PASS, worst 1052 cycles
    port comparison: PASS, 1185014 cycles and 912994 cells equal over 10 runs
    FLOORPLAN CHECK: 96 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 342 flops, all passed
    TOPMETAL2 CHECK: .../build/flow/results/ihp-sg13g2/frame_builder/eco/6_final.gds, 0 missed
    VIEWS CHECK: 37 checked, 0 missed
    memory table: PASS
    == frame_builder_bw10 (build/release_frame_builder_bw10.log)
    SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass (build/bw10_own_checks.log)
    reset check: PASS
    latency check: PASS, worst 5 cycles
    L1 deadline check: PASS, worst 1052 cycles
    FLOORPLAN CHECK: 129 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    TOPMETAL2 CHECK: build/bw10/results/ihp-sg13g2/frame_builder/eco/6_final.gds, 0 missed
    VIEWS CHECK: 37 checked, 0 missed
    memory table: PASS
    exit 0 after 4148 s

Every own check's run on a broken input missed as it must: the reset, latency (worst 6
cycles), L1 deadline (2,552 cycles), port comparison, floorplan (four copies), clock tree,
scan shift (chain 5 cut), TopMetal2, views (five items) and memory table checks. ``goals``
passed on both levels, the derivative's die area (5,687,369 um2) within the locked 5,630,000
to 5,744,000 um2, and ``record`` passed all 18 and 19 figures against ``runs/signoff.csv``.
``signoff lock`` passed and ``signoff/pending`` was empty.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - ``frame_builder``
     - ``frame_builder_bw10``
   * - Flow to the ECO database
     - 43 min 22 s
     - 55 min 37 s
   * - Views
     - 1 min 19 s
     - 1 min 27 s
   * - Sign-off (``--release``, 6 threads)
     - 14 min 40 s (mutants last)
     - 12 min 0 s (DRC last)
   * - Own checks, after sign-off's end
     - 6 min 31 s
     - none (ended 5 min before sign-off)
   * - Half, from the start
     - 65 min 52 s
     - 69 min 5 s

frame_builder against release 1.2
---------------------------------

We compared the clean build of release 1.2 (run make_release_1v2, commit 633799b) with this
run by SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.2
   * - ``base/1_synth.odb`` to ``base/6_final.odb``, ``base/6_final.v``
     - Identical
   * - ``eco/6_final.odb``, ``eco/6_final.v``
     - Identical
   * - Views: LEF, netlist, the three Liberty models and the six SDCs
     - Identical
   * - Views: SPEF
     - Identical but for its ``*DATE`` line
   * - Views: GDS
     - Equal under KLayout's ``strmcmp`` (exit 0); the files differ in their time stamps

The signed-off figures are release 1.2's: setup +1.095 ns (func, slow), hold +0.037 ns
(fast), power 7.725 mW, 16,148 cells at synthesis.

frame_builder_bw10
------------------

The derivative's databases from ``1_synth.odb`` to ``eco/6_final.odb`` and its final netlist
are byte for byte those of runs bw10_eco and make_signoff_1v3a, so its figures are theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run make_release_1v3
   * - Setup, func slow / fast
     - +0.249 / +2.392 ns
   * - Setup, shift slow / fast
     - +3.890 / +6.413 ns
   * - Hold, fast / slow
     - +0.027 / +0.086 ns
   * - Power (sign-off)
     - 10.042 mW
   * - Cells at synthesis, timed endpoints
     - 16,439, 34,744
   * - Die, aspect
     - 5,687,369 um2, 1.4011
   * - IR drop, VDD / VSS
     - 0.140% / 0.076%
   * - Clock tree (own check), clk slow
     - 1.917 to 2.360 ns, mean 2.230 ns, skew 0.443 ns
   * - Clock tree (own check), clk fast
     - 0.875 to 1.098 ns, mean 1.016 ns, skew 0.223 ns
   * - Mean arrival at the port registers, sign-off (clk / axi_aclk)
     - slow 2.196 / 2.188, typ 1.387 / 1.364, fast 0.934 / 0.903 ns
   * - Mean arrival in the hand-off SDCs (clk / axi_aclk)
     - slow 2.125 / 2.154, typ 1.387 / 1.364, fast 0.968 / 0.917 ns
   * - Mutants, default draw
     - 27 of 30 (survivors 6, 8 and 15), 20 of 20 in control logic
   * - Coverage
     - 1,042 of 1,042 lines, 434 of 435 branches

``frame_builder``'s default draw caught 27 of 30 (survivors 6, 7 and 14, mutant 15 set aside)
and 20 of 20, and its ``--seed 3`` draw 30 of 30 and 20 of 20.

Worst paths
-----------

``make worst-paths`` on this run's sign-off folders wrote ``runs/worst_paths_bw10_1v3.rst``
and ``runs/worst_paths_1v3.rst``: sign-off's five worst setup and hold endpoints of each level
per mode at slow and fast, with start point, end point and class, and the flow's slack beside
sign-off's ten worst functional setup endpoints at slow. For the derivative:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns), start to end, class
     - Worst hold (ns), start to end, class
   * - func slow
     - 0.249, ``u_mapper.select_i[6]`` to ``g_lane[6].u_lane.holds_cell``, reg to reg; then
       0.251 (mapper to the walk clock gate), 0.423, 0.430, 0.432 (``lane_valid[2]``)
     - 0.086, ``u_l1_builder.write_data[31]`` to the L1 SRAM's ``A_DIN[31]``, reg to SRAM;
       then 0.252 to 0.261, lane 6 input register to its bank 0
   * - func fast
     - 2.392, ``l1_tx_ready`` to ``u_l1_tx.l1_tx_data[31]``, input to reg; the next four the
       same port
     - 0.027, the same L1 SRAM write data path; then 0.049 and 0.051 (lane 7 read pointer to
       its banks' ``B_ADDR[6]``) and 0.050, 0.056 (lane inputs to the input register)
   * - shift slow
     - 4.979, ``rst_n`` to the AXI reset synchronizer, input to reg; then ``axi_aresetn``,
       6.786, and AXI reads from 23.8
     - 0.086, the functional slow paths
   * - shift fast
     - 6.816 and 7.528, the two reset synchronizers; then AXI reads from 27.6
     - 0.027, the functional fast paths

Over sign-off's ten worst endpoints at slow the flow's slack is above sign-off's by 0.321 ns
on average, from 0.231 to 0.410 ns, the largest at the worst endpoint (0.249 against 0.659
ns). Sign-off's slow SPEF is the flow's own with every wire capacitance taken 1.12 times.
Timed on it, the flow's session gives sign-off's slack within 0.0001 ns on nine endpoints
and 0.031 ns on the input path. On ``frame_builder`` the gap at the worst endpoint, an SRAM
output, is 0.022 ns.

Not run or not covered
----------------------

- Under ``--release`` sign-off ran the main DRC deck (590 rules) and not the kit's extra rules,
  as it does for a release of over 10,000 cells. All 862 rules ran on the same derivative
  layout in run bw10_eco with 0 markers, and on ``frame_builder``'s in run lp3. The density
  rules were not run, and there is no metal fill.
- The level comparison and the mutant proofs are not part of ``make release``. They run in
  CI (run compare_levels for the figures).
- The derivative has no sky130 level and no port comparison of its netlists.
