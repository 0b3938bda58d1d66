Run make_release_1v5: release 1.5 from a clean checkout
=======================================================

A clean clone of commit 611f2c4, with ``build/`` empty, ran ``make release NUM_CORES=8``
(104 min 30 s, exit 0). The two IHP halves ran side by side, each in its own build folder: the
flow to release 1.4's final database at 8 threads, the hand-off views, ``signoff run
--release`` of the base level at 6 threads with its own checks, and beside it the level's
release 1.5 ECO: the stage at 8 threads, the ECO views, ``signoff run --release`` of the ECO
level at 6 threads and its own checks with their runs on broken inputs. ``frame_builder``'s
half also ran the second mutant draw, the sky130 reference at its stated scope and
``--early``, the sky130 reference of the patched RTL the same way and the port comparison of
the ECO layout's netlist against it. Excerpt of the summaries:

::

    == frame_builder (build/release_frame_builder.log)
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder (not signed off): 4 passed; ...                 (--seed 3 draw)
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 11 passed; not run: equiv, frozen, ...
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 4 passed; not applicable: placement; ...
    own checks: pass
    port comparison: PASS, 1185014 cycles and 912994 cells equal over 10 runs
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 342 flops, all passed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    SIGNOFF PASS frame_builder_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder_sky130_eco2 (not signed off): 11 passed; not run: equiv, ...
    SIGNOFF PARTIAL frame_builder_sky130_eco2 (not signed off): 4 passed; not applicable: placement; ...
    port comparison: PASS, 1083378 cycles and 823852 cells equal over 6 runs      (ECO netlist)
    eco2 own checks frame_builder: pass (build/eco2_frame_builder_own_checks.log)
    MASK CHECK: .../eco2/6_final.gds against .../eco/6_final.gds, metal and via layers alone differ
    SPARE CHECK: 8 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 342 flops, all passed
    TOPMETAL2 CHECK: build/flow/results/ihp-sg13g2/frame_builder/eco2/6_final.gds, 0 missed
    FLOORPLAN CHECK: 98 checked, 0 missed
    VIEWS CHECK: 40 checked, 0 missed
    LEF COMPARE: PASS
    == frame_builder_bw10 (build/release_frame_builder_bw10.log)
    SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass (build/bw10_own_checks.log)
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    SIGNOFF PASS frame_builder_bw10_eco2: 31 passed; not applicable: rebuilt, levels, faults
    eco2 own checks frame_builder_bw10: pass (build/eco2_frame_builder_bw10_own_checks.log)
    MASK CHECK: .../eco2/6_final.gds against .../eco/6_final.gds, metal and via layers alone differ
    SCAN SHIFT: 16 chains of 256 to 350 flops, all passed
    FLOORPLAN CHECK: 131 checked, 0 missed
    VIEWS CHECK: 40 checked, 0 missed
    LEF COMPARE: PASS
    exit 0 after 6270 s

Every own check's run on a broken input missed as it must, on both levels and both
releases: the base checks as in run make_release_1v4, and on the ECO layouts the mask
comparison (an Activ box and a TopMetal2 strap added: 2 missed), the spare check (a free
spare input moved to a function net; the used list short of one cell), the clock tree check
(slow trunk), scan shift (a chain cut; the used register left off the list), TopMetal2, the
floorplan check (four broken copies each), the views check (six items, and a used spare
marked free) and the port comparison of the ECO netlist (an inverted ``cell_data[5]``).
``goals`` passed on all four IHP levels: on the ECO levels no cell added, removed, resized or
moved, nets routed again 441 and 454 (at most 600), with the locked limits, the hold goal
among them. ``record`` passed every figure of the four levels against ``runs/signoff.csv``.
``signoff lock`` passed and ``signoff/pending`` was empty. Under ``--release`` the DRC deck
ran its 590 main rules on each GDS, with no marker; run eco2_dev1, whose ECO layouts these
are, ran all 862 rules on them with no marker.

The base databases are release 1.4's byte for byte (``6_final.odb`` SHA-1 f5f76a268d3b and
cd5a3217efb3), and the ECO databases equal those of run eco2_dev1 (e5913fb85823 and
4064c1a7f700), whose sign-off wrote the ECO levels' rows of ``runs/signoff.csv``.

Release 1.5 beside release 1.4
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off unless named)
     - ``frame_builder_eco2`` (release 1.4)
     - ``frame_builder_bw10_eco2`` (release 1.4)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 441
     - 454
   * - Spares used; sets left whole
     - 11 (sets 004: 8, 041: 3); 55 of 57
     - 11 (sets 012: 8, 042: 3); 62 of 64
   * - Registers with no whole unused set within 200 um (own spare check)
     - 4 of 5,293, worst 213.9 um
     - 26 of 5,396, worst 226.3 um
   * - Setup func slow, fast
     - +0.909 (+0.911), +3.344 (+3.343) ns
     - +0.109 (+0.161), +2.381 (+2.380) ns
   * - Setup shift slow, fast
     - +5.145 (+5.148), +8.068 (+8.069) ns
     - +3.547 (+3.553), +6.267 (+6.269) ns
   * - Hold fast, slow, typ (func; shift the same to 0.001 ns)
     - +0.095 (+0.095), +0.215 (+0.218), +0.148 (+0.150) ns
     - +0.078 (+0.098), +0.290 (+0.292), +0.167 (+0.178) ns
   * - ``clk`` insertion at slow, mean (own check, max RC)
     - 2.331 (2.332), 2.189 (2.190) ns; STALL's register 2.251 ns
     - 2.615 (2.619), 2.409 (2.410) ns; STALL's register 2.239 ns
   * - Skew slow, fast (own check)
     - 0.355 (0.356), 0.147 (0.147) ns
     - 0.473 (0.477), 0.187 (0.188) ns
   * - Workload power, clock network
     - 7.918 (7.908), 3.383 (3.377) mW
     - 10.445 (10.431), 5.605 (5.596) mW
   * - Static IR drop
     - 0.090% (0.090%), 1.08 mV
     - 0.147% (0.147%), 1.77 mV
   * - Wire length
     - 1,934,518 (1,931,731) um
     - 2,150,979 (2,148,098) um
   * - Scan chains (own scan shift)
     - 16 of 256 to 342 flops; chain 10 takes STALL as flop 307, 341 to 342
     - 16 of 256 to 350; chain 9 takes STALL as flop 169, 349 to 350
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - LEF
     - size and pin shapes equal to release 1.4's
     - equal

The flow's own report of the ECO layout (``6_corner_slack.rpt``) gives the same worst slacks
to 0.001 ns. The derivative's setup at slow falls on the same path as in release 1.4
(``u_frame_calc.plp[0]`` to ``remainder[9]``); which of the moved neighbouring wires slowed it
was not traced.

Changed masks
-------------

Layer-by-layer XOR of each level's release 1.4 and 1.5 GDS (``make eco2-masks``). Every
layer below Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 has no difference.

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - ``frame_builder``: area, polygons
     - Derivative: area, polygons
   * - Metal1 (8/0)
     - 3.951 um2, 343
     - 4.368 um2, 367
   * - Via1 (19/0)
     - 18.011 um2, 568
     - 18.191 um2, 575
   * - Metal2 (10/0)
     - 1,143.348 um2, 958
     - 907.480 um2, 1,008
   * - Via2 (29/0)
     - 34.514 um2, 958
     - 37.922 um2, 1,053
   * - Metal3 (30/0)
     - 1,355.941 um2, 570
     - 1,286.055 um2, 605
   * - Via3 (49/0)
     - 7.617 um2, 211
     - 8.953 um2, 248
   * - Metal4 (50/0)
     - 580.346 um2, 115
     - 1,045.031 um2, 135
   * - Via4 (66/0)
     - 1.336 um2, 37
     - 1.661 um2, 46
   * - Metal5 (67/0)
     - 224.178 um2, 18
     - 280.741 um2, 20

Nine masks to order for each level: Metal1 to Metal5 and Via1 to Via4.

The layouts
-----------

``runs/route_eco2_1v5.png`` and ``runs/route_bw10_eco2_1v5.png`` (``make eco2-image``): the
routing layers of each ECO GDS, the two sets that gave cells in red, the whole spare sets in
yellow, the new nets in cyan and the nets whose pins changed in magenta. A changed net is
routed again whole, so its old run to a port buffer at the east edge shows too. The picture may miss
the first segment of a branch that starts at a junction.

What failed or was not run
--------------------------

Nothing in the release failed. Not run: metal fill and the density rules (no level has
fill); a pattern generator for the lengthened chains (shift simulation only); a mutant draw
on the derivative's patched copy; ``+test=stall`` in the level comparison; ``make
worst-paths`` on the ECO levels. Earlier trials of the stage that failed, each on a check,
are listed in the design review (E2, E7, E9, E10).
