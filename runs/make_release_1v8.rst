Run make_release_1v8: release 1.8 from a clean checkout
=======================================================

Run make_release_1v8 is ``make release NUM_CORES=8`` on a clean clone of commit 1c68719, with
``build/`` empty (156 min beside other runs, exit 2). Both IHP levels were built to their
hand-off views and signed off under ``--release`` beside their own checks and the views check.
Both gave SIGNOFF PASS, and every own check and the views check passed but one, the broken copy
of the new macro check on each level (section The macro check's broken copy):

::

    == frame_builder (build/release_frame_builder.log)
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: FAIL (build/own_checks.log)
    port comparison: PASS, 1330888 cycles and 983204 cells equal over 12 runs
    handshake check: PASS, 2325 cases and 2325 follow-up commits with the outcome, copies and BUSY as specified
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed
    TOPMETAL2 CHECK: .../frame_builder/eco/6_final.gds, 0 missed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    MACRO DRC CHECK: 37 tables, extra rules 0, 0 markers of the layout, 0 also on the kit's macros alone, 0 missed
    make[5]: *** [flow/Makefile:287: check-macro-drc-fails] Error 1
    == frame_builder_bw10 (build/release_frame_builder_bw10.log)
    SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: FAIL (build/bw10_own_checks.log)
    handshake check: PASS, 2325 cases and 2325 follow-up commits with the outcome, copies and BUSY as specified
    FLOORPLAN CHECK: 130 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    TOPMETAL2 CHECK: build/bw10/results/ihp-sg13g2/frame_builder/eco/6_final.gds, 0 missed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    MACRO DRC CHECK: 37 tables, extra rules 0, 0 markers of the layout, 0 also on the kit's macros alone, 0 missed
    caught on a broken input: MACRO DRC CHECK: 37 tables, extra rules not run, 1736 markers of the layout, 0 also on the kit's macros alone, 2 missed
    make[4]: *** [scripts/checks.mk:229: check-macro-drc-fails] Error 1

(The lines of the broken copies of the other checks, each caught, are left out here.) The
macro check ran with commit 1c68719's form of it; the count of 0832b72 reads its two reports
as complete, 37 main tables and the extra rules' count each.

Its final databases equal those of run dev18 byte for byte (6_final.odb SHA-1 5a703f69958d and
b9c95e0c000c). The outlines and every signal pin's shape are release 1.7's; the floorplan check
holds both levels' pin locations to the committed ``flow/pin_locations.tcl`` and
``flow/bw10/pin_locations.tcl``.

What changed since release 1.7
------------------------------

The lane SRAM rows that stand back to back touched: in ``frame_builder`` lanes 1 and 3 against
lanes 4 and 6 at y 952.56 um, in the derivative three such seams at y 513.135, 1007.37 and
1501.605 um. The macros' n-wells reach their edges and their Metal2 comes within 0.03 um of
their top edges, so the kit's deck gives NW.b and M2.b all along each seam. Sign-off's ``drc``
passed on those layouts in every release run.

- The rows now stand 2 um apart (``flow/macros.tcl``, ``flow/bw10/macros.tcl``): the kit's
  NW.b1 wants 1.8 um of p-well between the n-wells of two macros, which only the supply grid
  joins, and NBL.c and NBL.d want 1.2 um on the n-buried layer that the deck derives 1 um inside
  each n-well. The channels lose 1 um (``frame_builder``, 161.92 um each) and 1.5 um (the
  derivative, 53.195 um each); the rows inside them are the same as before, 37 and 8 a channel.
- On two macros alone the kit's main and extra rules gave NW.b and M2.b with the rows abutted,
  and no marker at a seam of 1.8 or 2.0 um, for the 1024x32 and 512x32 masters.
- The floorplan check holds each seam to 2 um, and misses on a copy with the seams closed
  (both levels).
- ``make check-macro-drc`` (``scripts/macro_drc.py``, ``scripts/macro_drc.sh``), an own check of
  both levels, runs the kit's main and extra rules on every kit SRAM of the final GDS, whole,
  with the block's wiring merged on each drawn layer and kept where a merged polygon touches a
  macro's outline grown by 5 um, and on each SRAM master alone in the orientations used. Its
  broken input is two lane SRAMs back to back, on which it must miss NW.b and M2.b (main rules
  only; section The macro check's broken copy).

The check on release 1.7's layouts, rebuilt from its flow before the ECO stage (commit dad2afe,
whose flow inputs are 44317ff's), with two parts and the kit's default threads:

::

    frame_builder:
    MISS   rule M2.b: 2068 markers, one at (1310.175, 952.560) um
    MISS   rule NW.b: 8 markers, one at (1110.430, 952.560) um
    MACRO DRC CHECK: 37 tables, extra rules 0, 2076 markers of the layout, 0 also on the kit's macros alone, 2 missed
    frame_builder_bw10:
    MISS   rule M2.b: 6204 markers, one at (1124.535, 1007.370) um
    MISS   rule NW.b: 24 markers, one at (1395.980, 1007.370) um
    MACRO DRC CHECK: 37 tables, extra rules 0, 6228 markers of the layout, 0 also on the kit's macros alone, 2 missed

Run dev18
---------

Run dev18 was ``make release NUM_CORES=8`` on a clean clone of fcc6453, the floorplan with the
seams and the first form of the macro check. Both levels gave SIGNOFF PASS (the record had been
renewed in that clone from its own databases while sign-off ran, and 1c68719 commits it). The
macro check of that commit cut the wiring shape by shape, and left stubs that broke the extra
rules' minimum areas (M2.d to M5.d; 2 markers in ``frame_builder``, 165 in the derivative) and
one M3.b notch in the derivative at (1136.880, 244.020) um, where the full layout has no M3
spacing under 0.21 um. The cut now merges the wiring first (c8560d2). On dev18's databases that
check gave no marker on the derivative. On ``frame_builder`` the kit's run_drc.py reported a
pass although the KLayout of its gatpolyfiller table had been killed when memory ran out
(exit status 137, 12.6 GB with fifteen threads), and the check, which then read only the nwell
and metaln tables, passed. Since 0832b72 the count fails on an exception in the log and on any
of the 37 main tables that did not end (it misses on that run), and each KLayout runs two
threads. Run again on dev18's ``frame_builder`` database with 0832b72 (31 min):

::

    ok     no marker beyond those on the kit's macros alone, in 37 tables and the extra rules
    MACRO DRC CHECK: 37 tables, extra rules 0, 0 markers of the layout, 0 also on the kit's macros alone, 0 missed

and on the derivative's with c8560d2 (31 min), 37 tables, extra rules 0, 0 markers. Run dev18
was stopped during ``frame_builder``'s own checks once these results were in; run
make_release_1v8 gives them.

The macro check's broken copy
-----------------------------

In that commit the broken copy moved the upper SRAM of each seam down onto the lower one in the
cut of the release's own GDS, and left the wiring in place. The moved SRAMs then stood 2 um off
their pins' wires and vias, the kit's deck found M2.a and M2.b (807 markers in
``frame_builder``, 1,736 in the derivative) but no NW.b, and the target, which requires both
NW.b and M2.b, failed on both levels. Moving the wiring that touches only the moved SRAMs with
them gave misaligned vias instead (V2.a, V2.b, V3.a, V3.b, M3.b) and still no NW.b, so that
copy was given up. The broken input is now two of the level's lane SRAMs from the kit, back to
back with no seam and no wiring (``scripts/macro_drc.py pair``), on which the main rules give
the seam's faults:

::

    frame_builder (two RM_IHPSG13_2P_1024x32_c2_bm_bist):
    MISS   rule M2.b: 21 markers, one at (0.410, 385.370) um
    MISS   rule NW.b: 4 markers, one at (285.940, 385.370) um
    frame_builder_bw10 (two RM_IHPSG13_2P_512x32_c2_bm_bist):
    MISS   rule M2.b: 21 markers, one at (1.235, 219.770) um
    MISS   rule NW.b: 4 markers, one at (285.940, 219.770) um
    MACRO DRC CHECK: 37 tables, extra rules not run, 25 markers of the layout, 0 also on the kit's macros alone, 2 missed

``make check-macro-drc-fails`` passes on both levels with it (about 2.5 min each), and it needs
no layout of the block. ``make check-macro-drc`` itself was not rerun after the release: its
cut and count are those of 0832b72, whose count reads the release run's reports as above.

Figures
-------

.. list-table:: Run make_release_1v8 (equal to dev18) against release 1.7 (run make_release_1v7)
   :header-rows: 1

   * - Figure
     - ``frame_builder`` (1.7)
     - Derivative (1.7)
   * - Workload power, func at typical (goal)
     - 5.820 mW (5.919), goal 7.6
     - 7.634 mW (7.656), goal 9.4
   * - Clock network, SRAMs
     - 2.715, 1.480 mW (2.811, 1.480)
     - 4.590, 0.793 mW (4.621, 0.793)
   * - Setup func at slow, fast
     - +1.041, +3.355 ns (+0.999, +3.315)
     - +0.087, +2.478 ns (+0.101, +2.418)
   * - Setup shift at slow, fast
     - +4.303, +7.773 ns (+4.801, +7.927)
     - +2.789, +5.978 ns (+3.331, +6.148)
   * - Hold at fast, slow, typical
     - +0.096, +0.239, +0.165 ns (+0.096, +0.247, +0.157)
     - +0.099, +0.296, +0.178 ns (+0.098, +0.261, +0.162)
   * - Insertion at slow, skew at slow and fast (own check)
     - 2.198 ns, 0.395 and 0.143 ns (2.269 ns, 0.437 and 0.167 ns)
     - 2.429 ns, 0.495 and 0.194 ns (2.468, 0.455 and 0.213)
   * - Static IR drop
     - 0.095% (0.091%)
     - 0.121% (0.173%)
   * - Cells at synthesis, placed; cell area
     - 16,160, 26,430; 551,276 um2 (16,160, 26,473; 551,570)
     - 16,639, 29,476; 585,478 um2 (16,639, 29,536; 586,380)
   * - Spare sets, worst register
     - 54, 176.3 um (57, 177.3 um)
     - 59, 179.2 um (60, 180.3 um)
   * - Scan chains
     - 16 of 256 to 341 flops
     - 16 of 256 to 349 flops
   * - Macros' area, kit's main and extra rules (own check)
     - 0 markers (8 NW.b, 2,068 M2.b)
     - 0 markers (24 NW.b, 6,204 M2.b)

The derivative's worst setup path at slow still ends at the divider's remainder
(``u_frame_calc.remainder[2]``, +0.087 ns). The worst paths were not written out with ``make
worst-paths`` for this release.

What was not run or failed
--------------------------

- The layer comparison of the GDS against release 1.7 (``scripts/mask_xor.py``) was not run;
  every cell is placed anew, so every mask changes.
- The LEF comparison with ``scripts/lef_compare.py`` was not run, since release 1.7's views
  were not rebuilt on this machine.
- Under ``--release`` sign-off ran the main DRC deck and not the kit's extra rules, as it does
  for a release of over 10,000 cells; the macro check ran both on the macros' area only.
- The density rules were not run, and there is no metal fill.
- The level comparison and the mutant proofs are not part of ``make release``; they run in CI.
