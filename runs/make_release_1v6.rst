Run make_release_1v6: release 1.6 from a clean checkout
=======================================================

Run make_release_1v6 is ``make release NUM_CORES=8`` on a clean clone of commit 03a189b, with
``build/`` empty (81 min, exit 0). Both IHP levels were built to their hand-off views and
signed off under ``--release`` beside their own checks and the views check:

::

    == frame_builder (build/release_frame_builder.log)
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass
    port comparison: PASS, 1330888 cycles and 983204 cells equal over 12 runs
    handshake check: PASS, 2133 cases and 2133 follow-up commits with the outcome, copies and BUSY as specified
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    == frame_builder_bw10 (build/release_frame_builder_bw10.log)
    SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass (build/bw10_own_checks.log)
    handshake check: PASS, 2133 cases and 2133 follow-up commits with the outcome, copies and BUSY as specified
    FLOORPLAN CHECK: 130 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed

Its final databases equal those of run dev16c byte for byte (6_final.odb SHA-1 1eb8abe5d296 and
59a6af733e4b), whose figures follow. Each level's hand-off LEF gives back, through
``scripts/pins_from_lef.py``, exactly the committed ``flow/pin_locations.tcl`` and
``flow/bw10/pin_locations.tcl``, which were written from the LEFs of earlier releases that
release 1.5 kept, so every signal pin's shape is release 1.5's. The outlines are unchanged.

What changed since runs make_release_1v6a and dev16b
----------------------------------------------------

The RTL keeps a commit's STATUS.RESULT across an AXI reset: the core holds the acknowledge
until the AXI side has settled, and for ten cycles after its fall watches for an AXI reset that
would clear the outcome on its way (design specification, Configuration and frame timing).
``data_holds_head`` stops in shift mode. Every path between ``clk`` and ``axi_aclk`` is timed
with up to 0.6 ns between the pins, as inter-clock uncertainty of 0.9 ns for setup and 0.65 ns
for hold, in both modes. The locked bench has the runs ``axi_reset_result`` and
``shift_reset``, and random seeds 2 and 3 left the sign-off bench (twelve runs at most).

Run make_release_1v6c, on a clean clone of 89d5870, built both levels with these changes.
The clock tree stage's hold repair now pads the crossings for the offset: 2,327 hold buffers in
``frame_builder`` and 2,197 in the derivative, most of them on the candidate bank's inputs from
the shadow registers. The derivative failed only ``record``. ``frame_builder`` also failed the
locked hold goal:

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.030478 (at least 0.05)
    hold/func/fast_1p32V_m40C 0.030492 ns (at least 0), u_l1_builder.write_data[15]$_DFFE_PN0P_/Q to u_l1_ram.u_macro/A_DIN[15]

The path is not a crossing. The ECO stage had found it at 0.031 ns on the routed extraction,
and ``repair_timing -hold`` then put its buffers on other loads of the nets around it. The rest
of the driving net was timed on estimated wire, which read later than the routed wire, so the
ECO's own timing showed 0.103 ns and no cell was added on the path. After routing the endpoint
read 0.0305 ns again. The ECO now gives every endpoint that was under its margin on the
routed extraction, and has no new cell on its worst path after the repair, a
``sg13g2_dlygate4sd3_1`` at its own pin (a2d2438, with 36eecbf and 566e9d7 for ports and for
instance names with brackets). Run dev16c reran the ECO stage and everything after it in that
clone: one pad in ``frame_builder`` (A_DIN[15], 0.0305 to 0.098 ns at sign-off) and 17 in the
derivative, and both levels then failed only ``record``, whose figures were renewed from it.

Figures
-------

.. list-table:: Run make_release_1v6 (equal to dev16c) against release 1.5 (run make_release_1v5)
   :header-rows: 1

   * - Figure
     - ``frame_builder`` (1.5)
     - Derivative (1.5)
   * - Workload power, func at typical (goal)
     - 5.757 mW (7.918), goal 7.6
     - 7.930 mW (10.445), goal 9.4
   * - Clock network, registers, logic, SRAMs
     - 2.648, 1.371, 0.257, 1.481 mW (3.383, 2.805, 0.250, 1.480)
     - 4.854, 1.902, 0.382, 0.793 mW (5.605, 3.699, 0.348, 0.793)
   * - Setup func at slow, fast
     - +0.912, +3.329 ns (+0.909 at slow)
     - +0.089, +2.451 ns (+0.109 at slow)
   * - Setup shift at slow, fast
     - +5.294, +8.145 ns
     - +3.955, +6.417 ns
   * - Hold at fast, slow, typical
     - +0.098, +0.261, +0.161 ns
     - +0.056, +0.303, +0.162 ns
   * - Insertion at slow, skew at slow and fast (own check)
     - 2.244 ns, 0.398 and 0.165 ns (2.331 ns)
     - 2.455 ns, 0.431 and 0.183 ns (2.615 ns)
   * - Static IR drop
     - 0.096%
     - 0.156%
   * - Cells at synthesis, placed; cell area
     - 16,209, 26,410; 551,868 um2
     - 16,634, 29,637; 588,457 um2
   * - Spare sets, worst register
     - 57, 185.5 um
     - 63 sets, worst register 181.3 um
   * - Scan chains
     - 16 of 256 to 341 flops
     - 16 chains of 256 to 349 flops

The worst paths of both levels are in ``runs/worst_paths_1v6.rst`` and
``runs/worst_paths_bw10_1v6.rst`` (``make worst-paths`` on run dev16c's databases). The
derivative's worst setup paths end at the divider's remainder (+0.089 ns at slow), and its
worst hold at fast is a lane input register (+0.056 ns). Clean-clone CI of 03a189b with an empty
HOME passed its 14 jobs in 1,114 s.

What was not run or failed
--------------------------

- The layer comparison of the GDS against release 1.5 (``scripts/mask_xor.py``) was not run;
  every cell is placed anew, so every mask changes.
- The LEF comparison with ``scripts/lef_compare.py`` was not run, since release 1.5's views
  were not rebuilt on this machine; the pin comparison above stands for it.
- No metal fill, and the kit's density rules were not run.
- The typical corner's insertion delay and skew are not measured by the own clock tree check.
