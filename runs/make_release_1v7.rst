Run make_release_1v7: release 1.7 from a clean checkout
=======================================================

Run make_release_1v7 is ``make release NUM_CORES=8`` on a clean clone of commit 44317ff, with
``build/`` empty (87 min, exit 0). Both IHP levels were built to their hand-off views and
signed off under ``--release`` beside their own checks and the views check:

::

    == frame_builder (build/release_frame_builder.log)
    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass
    port comparison: PASS, 1330888 cycles and 983204 cells equal over 12 runs
    handshake check: PASS, 2325 cases and 2325 follow-up commits with the outcome, copies and BUSY as specified
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed
    == frame_builder_bw10 (build/release_frame_builder_bw10.log)
    SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass (build/bw10_own_checks.log)
    handshake check: PASS, 2325 cases and 2325 follow-up commits with the outcome, copies and BUSY as specified
    FLOORPLAN CHECK: 130 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed

Its final databases equal those of run dev17b byte for byte (6_final.odb SHA-1 b7b5b903240a and
29c613914bba). Each level's hand-off LEF gives back, through ``scripts/pins_from_lef.py``,
exactly the committed ``flow/pin_locations.tcl`` and ``flow/bw10/pin_locations.tcl``, so every
signal pin's shape is release 1.6's. The outlines are unchanged.

What changed since release 1.6
------------------------------

Two faults of the commit handshake were mended in ``fb_config`` (df36e39), with the documents
that state the windows (design specification, Configuration and frame timing; interface
specification, STATUS fields).

- A COMMIT written while BUSY is high is taken on the first ``axi_aclk`` edge after BUSY falls,
  seven ``clk`` cycles after the acknowledge falls when that fall lies between two ``axi_aclk``
  edges. Its request reached the ten-cycle watch in its last cycle, so the copy came one cycle
  late, and an AXI reset after the handshake gave the old result, none or lost where the
  register table gives none, lost or the commit's outcome. The watch now lasts nine cycles.
  Every AXI reset that meets the fall is still seen by its eighth cycle, and the first-edge
  COMMIT and any reset that clears it reach the core on the tenth cycle or later.
- The core's result and cause were reset to lost by the core reset and entered the AXI side's
  outcome register without a synchronizer, so a core reset at BUSY's fall could leave a mix
  such as lost with a cause. They now have no reset and hold from before the acknowledge
  falls, and the acknowledge clears at the first ``clk`` edge after the core reset, so the AXI
  side's synchronizer sees the reset no later than the fall. A core reset asserted less than
  two ``axi_aclk`` cycles before BUSY falls now leaves the commit's own outcome.

The handshake check gained a COMMIT written back to back while BUSY is high, core resets
inside the last nanosecond before the capture edge, and a monitor that the crossing sources
change only at ``clk`` edges. Release 1.6's ``fb_config`` gives 6,656 misses on it. The release
comparison's core reset sweep is compared up to its stated difference (RESULT accepted, 0x4,
where release 1.5 reads lost, 0xc). The interface specification and integration notes also
state that software writes COMMIT only when the interleaver has sent no cell of a frame after
the one on air.

Runs dev17 and dev17b
---------------------

Run dev17 was ``make release NUM_CORES=8`` on a clean clone of df36e39, with the mended RTL and
the old handshake bench. ``frame_builder`` failed only ``record`` (and the old handshake bench,
which expects lost for a core reset just before BUSY falls). The derivative also failed the
antenna rule:

::

    FAIL  antenna      0 of 1 items passed, 114 s
            fail nets: 1 nets break an antenna rule: net12638 on Metal3 at g_lane[2].u_lane.u_input_gate.u_cell/SCE (ratio 257.85, at most 200.00)

The net is ``scan_en`` at a lane's input clock gate. The ECO stage repaired antennas once after
its rerouting:

::

    [INFO GRT-0012] Found 10 antenna violations.
    [INFO GRT-0015] Inserted 11 diodes.
    [INFO ANT-0002] Found 1 net violations.

The wires routed around the eleven new diodes put that net over the rule, and the stage had no
second round. The ECO stage now repeats the repair while violations remain, at most four more
rounds (d9e47f4). Run dev17b pulled main at that commit, with this release's handshake bench
and release comparison, into the same clone and reran the ECO stage and everything after it. The derivative's second round inserted 8 diodes and left none:

::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 8 diodes.
    [INFO ANT-0002] Found 0 net violations.

``frame_builder`` needed no second round, and its database equals run dev17's. Both levels then
failed only ``record`` (power 5.919 against 5.757 mW and 7.656 against 7.930 mW, and the count
of excepted endpoints), whose figures were renewed from run dev17b (44317ff).

The default mutant draw of both levels has a new survivor in ``fb_config`` (23 and 24): with
``!accept`` held at 1 an accepted candidate writes the refused result on its way into
``COMMIT_HOLD``, and the page overwrites it before the acknowledge falls, so no port shows it.
The handshake check now requires the result and cause to change only on the edge that enters
``COMMIT_FINISH``, which catches it, and it also catches the seed-3 survivors 21 and 101
(92c35b7, 0fef5c8, after the release commit).

Figures
-------

.. list-table:: Run make_release_1v7 (equal to dev17b) against release 1.6 (run make_release_1v6)
   :header-rows: 1

   * - Figure
     - ``frame_builder`` (1.6)
     - Derivative (1.6)
   * - Workload power, func at typical (goal)
     - 5.919 mW (5.757), goal 7.6
     - 7.656 mW (7.930), goal 9.4
   * - Clock network, registers, logic, SRAMs
     - 2.811, 1.370, 0.258, 1.480 mW (2.648, 1.371, 0.257, 1.481)
     - 4.621, 1.912, 0.331, 0.793 mW (4.854, 1.902, 0.382, 0.793)
   * - Setup func at slow, fast
     - +0.999, +3.315 ns (+0.912, +3.329)
     - +0.101, +2.418 ns (+0.089, +2.451)
   * - Setup shift at slow, fast
     - +4.801, +7.927 ns (+5.294, +8.145)
     - +3.331, +6.148 ns (+3.955, +6.417)
   * - Hold at fast, slow, typical
     - +0.096, +0.247, +0.157 ns (+0.098, +0.261, +0.161)
     - +0.098, +0.261, +0.162 ns (+0.056, +0.303, +0.162)
   * - Insertion at slow, skew at slow and fast (own check)
     - 2.269 ns, 0.437 and 0.167 ns (2.244, 0.398 and 0.165)
     - 2.468 ns, 0.455 and 0.213 ns (2.455, 0.431 and 0.183)
   * - Static IR drop
     - 0.091% (0.096%)
     - 0.173% (0.156%)
   * - Cells at synthesis, placed; cell area
     - 16,160, 26,473; 551,570 um2 (16,209, 26,410; 551,868)
     - 16,639, 29,536; 586,380 um2 (16,634, 29,637; 588,457)
   * - Spare sets, worst register
     - 57, 177.3 um (57, 185.5)
     - 60, 180.3 um (63, 181.3)
   * - Scan chains
     - 16 of 256 to 341 flops
     - 16 of 256 to 349 flops
   * - Handshake check
     - 2,325 cases pass (2,133)
     - same

The worst paths of both levels are in ``runs/worst_paths_1v7.rst`` and
``runs/worst_paths_bw10_1v7.rst`` (``make worst-paths`` on this run). The derivative's worst setup
paths end at the divider's remainder (+0.101 ns at slow), and the worst hold at fast is +0.096 ns
in ``frame_builder`` (an L1 return slot's scan input) and +0.098 ns in the derivative.

Clean-clone CI with an empty HOME passed its 14 jobs on d9e47f4 (20 min, beside run dev17b),
on 921d4d5 (1,003 s) and on a34ad35 (973 s).

What was not run or failed
--------------------------

- The layer comparison of the GDS against release 1.6 (``scripts/mask_xor.py``) was not run;
  every cell is placed anew, so every mask changes.
- The LEF comparison with ``scripts/lef_compare.py`` was not run, since release 1.6's views
  were not rebuilt on this machine; the pin comparison above stands for it.
- The mutant draws of seeds 310 and 683 were not run on this RTL.
- No metal fill, and the kit's density rules were not run.
- The typical corner's insertion delay and skew are not measured by the own clock tree check.
