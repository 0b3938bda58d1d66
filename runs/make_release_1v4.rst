Run make_release_1v4: release 1.4 from a clean checkout
======================================================

A clean clone of commit 1abea60, with ``build/`` empty, ran ``make release NUM_CORES=8``
(73 min 18 s, exit 0). The two IHP levels ran side by side, each in its own build folder: the
flow to the ECO database at 8 threads, the hand-off views, ``signoff run --release`` at 6
threads and the level's own checks with their runs on broken inputs, the spare check and the
views check among them. ``frame_builder``'s half also ran the second mutant draw and the sky130
reference at its stated scope and ``--early``. Excerpt of ``make release``'s summary:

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
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 342 flops, all passed
    TOPMETAL2 CHECK: .../build/flow/results/ihp-sg13g2/frame_builder/eco/6_final.gds, 0 missed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    memory table: PASS
    == frame_builder_bw10 (build/release_frame_builder_bw10.log)
    SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass (build/bw10_own_checks.log)
    reset check: PASS
    latency check: PASS, worst 5 cycles
    L1 deadline check: PASS, worst 1052 cycles
    FLOORPLAN CHECK: 130 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    TOPMETAL2 CHECK: build/bw10/results/ihp-sg13g2/frame_builder/eco/6_final.gds, 0 missed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    memory table: PASS
    exit 0 after 4398 s

Every own check's run on a broken input missed as it must: the reset, latency (worst 6
cycles), L1 deadline (2,552 cycles), port comparison, floorplan (four copies), clock tree,
scan shift (chain 5 cut), TopMetal2, memory table, spare (set ``spare_000`` removed: 4
registers of the reset synchronizers 303.5 to 325.2 um from a whole set in ``frame_builder``)
and views checks (six items, the spare list among them). ``goals`` passed on both levels,
the locked hold goal among them, and ``record`` passed every figure against
``runs/signoff.csv``, which run dev1 wrote. ``signoff lock`` passed and ``signoff/pending``
was empty. Under ``--release`` the DRC deck ran its 590 main rules, with no marker; run dev1,
whose layouts these are, ran all 862 rules with no marker.

After the release, in the same checkout: ``make worst-paths`` for each level (tables in
``runs/worst_paths_1v4.rst`` and ``runs/worst_paths_bw10_1v4.rst``), ``make
worst-paths-fails`` (missed as it must), and ``make sram-power`` for each level.

The layouts
-----------

Both levels' ECO databases, netlists and DEF equal run dev1's byte for byte (SHA-1 of
``6_final.odb`` f5f76a268d3b and cd5a3217efb3), and the GDS are equal under ``strmcmp``. The
flow of 1abea60 differs from dev1's in the ECO's setup margin (0.05 against 0.1 ns), which left
the ECO's work unchanged because neither level had a setup path under 0.1 ns. Each level's LEF
has release 1.3's size and pin shapes (``scripts/lef_compare.py`` against make_release_1v3's
views: ``frame_builder`` 2669.28 x 1905.12 um, 527 pins, 560 pin shapes; the derivative
2822.88 x 2014.74 um, 527 pins, 562 pin shapes; PASS for both). Spare sets are yellow in
``runs/route_release_1v4.png`` and ``runs/route_bw10_1v4.png``.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step, from the start
     - ``frame_builder``
     - ``frame_builder_bw10``
   * - Flow to the base variant's GDS
     - 40 min 51 s
     - 42 min 7 s
   * - ECO (hold repair, rerouting, GDS)
     - 11 min 51 s
     - 12 min 49 s
   * - Views
     - 1 min 10 s
     - 1 min 26 s
   * - Sign-off (``--release``, 6 threads)
     - 13 min 33 s
     - 13 min 4 s
   * - Own checks, after sign-off's end
     - 5 min 50 s
     - none (ended 5 min before sign-off)
   * - Half, from the start
     - 73 min 15 s
     - 69 min 29 s

Against release 1.3
-------------------

Sign-off figures of the release runs make_release_1v3 (commit 3acb121) and make_release_1v4;
insertion and skew from the own clock tree check, which read nominal RC at release 1.3 and
each corner's sign-off RC at release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frame_builder`` 1.3
     - ``frame_builder`` 1.4
     - ``frame_builder_bw10`` 1.3
     - ``frame_builder_bw10`` 1.4
   * - Spare sets, cells
     - none
     - 57, 1,197
     - none
     - 64, 1,344
   * - Spare area, share of standard cells
     - none
     - 17,168 um2, 3.23%
     - none
     - 19,276 um2, 3.36%
   * - Worst register to a whole set
     - none
     - 177.6 um
     - none
     - 182.2 um
   * - Setup, func / shift, slow
     - +1.095 / +5.284 ns
     - +0.911 / +5.148 ns
     - +0.249 / +3.890 ns
     - +0.161 / +3.553 ns
   * - Setup, func / shift, fast
     - +3.344 / +8.146 ns
     - +3.343 / +8.069 ns
     - +2.392 / +6.413 ns
     - +2.380 / +6.269 ns
   * - Hold, func / shift, slow
     - +0.245 / +0.245 ns
     - +0.218 / +0.218 ns
     - +0.086 / +0.086 ns
     - +0.292 / +0.292 ns
   * - Hold, func / shift, fast
     - +0.037 / +0.037 ns
     - +0.095 / +0.095 ns
     - +0.027 / +0.027 ns
     - +0.098 / +0.098 ns
   * - Flow minus sign-off, ten worst setup at slow (func)
     - 0.022 ns at the worst endpoint
     - 0.0000 ns (all four lists: at most 0.0005 ns)
     - +0.231 to +0.410 ns
     - 0.0000 ns (all four lists: at most 0.0011 ns)
   * - Flow minus sign-off, ten worst hold at fast
     - not compared
     - at most 0.0005 ns
     - not compared
     - at most 0.0005 ns
   * - Power (sign-off basis)
     - 7.725 mW
     - 7.908 mW
     - 10.042 mW
     - 10.431 mW
   * - Clock network, share
     - 3.198 mW, 41.4%
     - 3.377 mW, 42.7%
     - 5.213 mW, 51.9%
     - 5.596 mW, 53.7%
   * - Supply power, one SRAM access per enabled cycle
     - 15.84 mW
     - 16.02 mW
     - 17.99 mW
     - 18.38 mW
   * - Insertion, clk at slow (worst, mean)
     - 2.215, 2.069 ns
     - 2.332, 2.190 ns
     - 2.360, 2.230 ns
     - 2.619, 2.410 ns
   * - Skew, slow / fast
     - 0.379 / 0.159 ns
     - 0.356 / 0.147 ns
     - 0.443 / 0.223 ns
     - 0.477 / 0.188 ns
   * - Placed cells, standard-cell area
     - 23,934, 513,341 um2
     - 25,215, 532,189 um2
     - 26,825, 547,060 um2
     - 28,557, 573,118 um2
   * - Static IR drop (worst rail)
     - 0.074%
     - 0.090%
     - 0.140%
     - 0.147%
   * - Release run, half from the start
     - 65 min 52 s
     - 73 min 15 s
     - 69 min 5 s
     - 69 min 29 s

Each set holds 2 ``sg13g2_sdfrbpq_1``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_xor2_1``, 1
``sg13g2_xnor2_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 1 ``sg13g2_nand3_1``, 1
``sg13g2_nor3_1``, 1 ``sg13g2_a21oi_1``, 1 ``sg13g2_o21ai_1``, 2 ``sg13g2_inv_1``, 1
``sg13g2_buf_4`` and 5 ``sg13g2_tielo`` (301.2 um2), so ``frame_builder`` holds 114 spare
registers and 285 ties, and the derivative 128 and 320.

Setup at slow fell by 0.18 and 0.09 ns because placement, clock tree and global route now
repair against max RC; it holds. Hold at fast rose to 0.095 and 0.098 ns: the ECO repaired it
on min RC to 0.1 ns with 108 and 125 delay buffers, and rerouting took 0.0047 and 0.0022 ns of
that back. The clock network rose by 0.18 and 0.38 mW: built on max RC, the trees hold more
padding (31 against 20 ``sg13g2_dlygate4sd2_1`` in ``frame_builder``, 105 against 32 in the
derivative). Release 1.3's flow-to-sign-off gap was measured on func setup at slow only; its
hold at fast was not compared.

What failed or was not run
--------------------------

Nothing failed. Not run: the kit's density rules (no metal fill), the typical corner in the own
clock tree check, and any ECO on the spares. The worst-path tables, ``worst-paths-fails`` and
the SRAM supply power were made after the release run from its sign-off runs.
