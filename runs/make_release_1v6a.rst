Runs make_release_1v6a and make_release_1v6b: release 1.6 attempts from clean checkouts
========================================================================================

Run make_release_1v6a is ``make release NUM_CORES=8`` on a clean clone of commit 788cdd7, with
``build/`` empty (69 min, exit 2). Both IHP levels were built to their hand-off views and
signed off under ``--release`` beside their own checks. Every check passed on both levels but
``record``, which compares the main figures with ``runs/signoff.csv``, and the file still held
release 1.4's:

::

    PASS  goals        8 of 8 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 10582, recorded as 10602 (within 0.02)
            fail power_mw: 5.9211, recorded as 7.9076 (within 0.158)
            fail setup_slack_ns: 1.21, recorded as 0.91061 (within 0.199)
    SIGNOFF FAIL frame_builder (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    own checks: pass
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 11302, recorded as 11318 (within 0.02)
            fail power_mw: 7.5152, recorded as 10.431 (within 0.209)
    SIGNOFF FAIL frame_builder_bw10 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    own checks: pass (build/bw10_own_checks.log)

The figures were recorded from that run's own build (``signoff run --record --only
power,slack,exceptions`` and ``--only size,placement,routing,constrained,sdc``, commit
91e7eef). The hand-off LEFs were then compared with release 1.5's (``scripts/lef_compare.py``):
``frame_builder``'s size and pin shapes are equal, but 444 of the derivative's pins had moved.
The derivative's pins were placed by the flow's pin placer inside regions, so the gated netlist
moved them, and the derivative was not a drop-in for release 1.5. A second attempt at 91e7eef
was stopped for that reason. The derivative now places every pin where release 1.5's LEF has it
(``flow/bw10/pin_locations.tcl``, commits ebd21f6 and f6d9aff), as ``frame_builder`` does.

Run make_release_1v6b, on a clean clone of f6d9aff, stopped in the derivative's clock tree
stage: with the fixed pins a balance round's incremental trial route ended on GRT-0116
(congestion). Its ``frame_builder`` half continued. The trial route may now keep congestion
(commit 3163e3d), and the global route stage still has to clear it. The ``frame_builder``
half of run make_release_1v6b ran to its end:

::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: pass
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed
    TOPMETAL2 CHECK: .../frame_builder/eco/6_final.gds, 0 missed
    SPARE CHECK: 8 checked, 0 missed
    VIEWS CHECK: 38 checked, 0 missed

Its final database equals run make_release_1v6a's byte for byte (6_final.odb SHA-1
18de6353193a), so the figures below are ``frame_builder``'s release 1.6 figures, signed off
under ``--release`` with the renewed record. The derivative's layout with release 1.5's pins was
then built and signed off without ``--release`` in run dev16b (``runs/bw10_pins_1v6.rst``):
every check but the record, which was renewed from it, and every own check passed, and its LEF
equals release 1.5's. Release 1.6 is still not made: ``make release`` must pass from a clean
checkout.

Figures of run make_release_1v6a
--------------------------------

``frame_builder``'s databases are final for release 1.6 (6_final.odb SHA-1 18de6353193a, equal
in run make_release_1v6b). The derivative's column is its layout with moved pins, so it is an
estimate of release 1.6's derivative, not its figure.

.. list-table:: Run make_release_1v6a against release 1.5 (run make_release_1v5)
   :header-rows: 1

   * - Figure
     - ``frame_builder`` (1.5)
     - Derivative, moved pins (1.5)
   * - Workload power, func at typical (goal)
     - 5.921 mW (7.918), goal 7.6
     - 7.515 mW (10.445), goal 9.4
   * - Clock network, registers, logic, SRAMs
     - 2.841, 1.371, 0.228, 1.481 mW (3.383, 2.805, 0.250, 1.480)
     - 4.438, 1.919, 0.365, 0.793 mW (5.605, 3.699, 0.348, 0.793)
   * - Clock by role: trunk, tap padding, branches, branch padding, leaf buffers, gates, leaf nets
     - 0.240, 0.012, 1.183, 0.533, 0.189, 0.307, 0.377 mW (0.271, 0.005, 1.332, 0.712, 0.236, 0.215, 0.612)
     - 0.551, 0.007, 1.863, 0.864, 0.223, 0.382, 0.548 mW (0.515, 0.033, 2.000, 1.299, 0.410, 0.273, 1.074)
   * - Clock gates, delay cells (tap, branch)
     - 197, 5 and 198 (143, 3 and 253)
     - 196, 3 and 257 (145, 8 and 362)
   * - Registers that no gate serves
     - 87 bits, 0.343 mW (499, 1.935)
     - 118 bits (532, 2.605)
   * - Setup func at slow, fast
     - +1.210, +3.398 ns (+0.909, +3.344)
     - +0.262, +2.489 ns (+0.109, +2.381)
   * - Setup shift at slow, fast
     - +5.429, +8.240 ns (+5.145, +8.068)
     - +4.062, +6.442 ns (+3.547, +6.267)
   * - Hold at fast, slow, typical
     - +0.098, +0.266, +0.165 ns (+0.095, +0.215, +0.148)
     - +0.094, +0.294, +0.173 ns (+0.078, +0.290, +0.167)
   * - Insertion at slow, own check (target)
     - 2.271 ns (2.331), limit 2.7
     - 2.341 ns (2.615), target 2.5
   * - Skew at slow, fast, own check
     - 0.420, 0.192 ns (0.355, 0.147)
     - 0.506, 0.218 ns (0.473, 0.187)
   * - Mean clk arrival at slow, typical, fast
     - 1.992, 1.246, 0.827 ns (2.086 at slow)
     - 2.033, 1.274, 0.848 ns (2.295 at slow)
   * - Mean axi_aclk arrival at slow, typical, fast
     - 2.067, 1.290, 0.861 ns
     - 2.097, 1.306, 0.864 ns
   * - Cells at synthesis, placed
     - 15,977, 24,839 (16,148, 25,215)
     - 16,536, 28,058 (16,439, 28,557)
   * - Static IR drop
     - 0.094% (0.090%)
     - 0.147% (0.147%)
   * - Spare sets, worst register to a whole set
     - 55 sets, 178.2 um (57, 177.6)
     - 64 sets, 182.3 um (64, 182.2)
   * - Scan chains
     - 16 of 256 to 341 flops (256 to 342)
     - 16 of 256 to 349 flops (256 to 350)
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - LEF against release 1.5
     - size and pin shapes equal
     - 444 pins moved (fixed since)

The worst setup path of the derivative at slow still ends in the frame arithmetic's remainder
(``u_frame_calc.plp[0]`` to ``remainder[6]``, +0.262 ns), and the next one is new: the mapper's
select into lane 2's ``holds_cell`` behind its fill gate (+0.264 ns). Skew grew on both levels,
inside the limit: the new gates hang on long channel leaves of the tree builder. The layer
comparison of the GDS against release 1.5 (``scripts/mask_xor.py``) did not finish in 25
minutes and was stopped; every cell was placed anew, so every mask changes.

``make worst-paths`` on both layouts of the run: ``runs/worst_paths_1v6a.rst`` and
``runs/worst_paths_bw10_1v6a.rst``. On the ten worst setup endpoints at slow and hold endpoints
at fast the flow's slack is within 0.0012 ns of sign-off's.

Not run: the release 1.6 layout of the derivative with release 1.5's pins, the layer comparison
to its end, and the port comparison of the derivative (it has no sky130 level).
