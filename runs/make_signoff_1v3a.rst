make_signoff_1v3a: both IHP levels from clean checkouts
=======================================================

Two clean clones, each with an empty ``build/`` and the flow at 8 threads, ran the two halves
of ``make signoff`` side by side: ``make signoff-frame_builder LEVEL=frame_builder`` on commit
ef539e6 and ``make signoff-frame_builder_bw10 LEVEL=frame_builder_bw10`` on commit 5b4d786.
The commits between them change only the derivative's ECO margin, documents and run
records, none of which ``frame_builder``'s build reads. ``make signoff`` runs the two
halves one after the other.

::

  SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own checks: pass
  SIGNOFF PASS frame_builder_bw10: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own checks: FAIL (build/bw10_own_checks.log)

.. list-table::
   :header-rows: 1

   * - Figure
     - frame_builder
     - frame_builder_bw10
   * - Setup, func slow
     - +1.095 ns
     - +0.249 ns
   * - Hold, worst (fast)
     - +0.037 ns
     - +0.027 ns
   * - Power, sign-off
     - 7.725 mW
     - 10.042 mW
   * - Cells, synthesis / placed
     - 16,148 / 23,934
     - 16,439 / 26,825
   * - DRC, LVS, IR
     - 0, clean, 0.074%
     - 0 (all 862 rules), clean, 0.140%
   * - ``record`` against runs/signoff.csv
     - pass
     - pass (19 of 19)

Both levels' figures equal their recorded runs: ``frame_builder``'s are release 1.2's
(make_release_1v2) and the derivative's are bw10_eco's. The clean build of the derivative
gave byte for byte bw10_eco's databases from ``1_synth.odb`` to ``eco/6_final.odb`` and the
same final netlist.

The derivative's own checks all passed but one broken-input run: ``memory-table-fails``
took ``frame_builder``'s synthesized netlist as its wrong input, which a checkout that had
built only the derivative did not have. In ``make signoff`` ``frame_builder`` is built
first, so the run would have found it, but the check should not rest on another level's
build. Commit 387a501 makes the broken input from the derivative's own netlist (its first
bank turned into a 1024x32 macro, which the table must count as 15 banks of 16). The
derivative's own checks were run again in the same clone at that commit (``make own-checks
LEVEL=frame_builder_bw10``), and every check and every broken-input run passed: reset,
latency (worst 5), L1 deadline (1,052), floorplan (129 items), clock tree, scan shift
(16 chains, 256 to 349 flops), TopMetal2 and the memory table.

The ``frame_builder`` half also ran the second mutant draw (``--seed 3``) and
``frame_builder_sky130`` at its stated scope and ``--early``, each PARTIAL by design, and
every own check with its broken input, the port comparison included (1,185,014 cycles
equal).
