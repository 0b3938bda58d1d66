make_release: release 1.0 from a clean checkout
===============================================

``make release NUM_CORES=8`` in a fresh clone of main at commit 22d6113, with an empty
``build/``. It built the IHP flow from synthesis to GDS, the ECO stage, the hand-off
views and the sky130 reference netlist. It then ran ``signoff run --release`` on
``frame_builder``, the sky130 reference at its stated scope with ``--early``, and every
own check with its run on a broken input, the views check among them. It took 55 minutes
33 seconds and ended with exit status 0.

.. image:: route_release.png
   :width: 600

The flow rebuilt the database of runs make_signoff and signoff_freeze: the synthesized
netlist, the floorplan, placement, routing and the ECO database (``6_final.odb``) are
byte for byte the same. The ECO stage made the same three decisions (``place8189`` and
``place8139`` to sg13g2_buf_4, ``place7825`` to sg13g2_buf_2).

Verdicts
--------

::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 11 passed; not run: equiv, frozen, placement, ...
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 4 passed; not applicable: placement; not run: ...
    own checks: pass
    make release exit 0, 3333 s

``record`` compared 16 figures with ``runs/signoff.csv`` (from run signoff_freeze) and
all were equal. ``goals`` held the die area (5,085,299 um2) and aspect (1.4011) to the
outline of the freeze. The mutant check caught 28 of 30 and 20 of 20 in control logic.
Mutants 7 and 15 were set aside by rule, and 6 and 14 survive, as the verification plan
explains. The sky130 level passed ``lock``, ``design``, ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``size``, ``rtl``, ``structure``, ``crossings`` and ``record``,
and ``--early`` passed ``lock``, ``constrained``, ``exceptions`` and ``sdc``.

The own checks, each followed by its run on a broken input. The summary of ``make
signoff`` also prints the FAIL lines of those broken runs, which must fail and did:

::

    reset check: PASS
    latency check: PASS, worst 4 cycles
    L1 deadline check: PASS, worst 1052 cycles
    port comparison: PASS, 891762 cycles and 764872 cells equal over 8 runs
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed
    TOPMETAL2 CHECK: .../eco/6_final.gds, 0 missed
    VIEWS CHECK: 37 checked, 0 missed
    memory table: PASS

The views check read the LEF (2,669.280 x 1,905.120 um, 525 signal pins on their edges,
17 VDD and 18 VSS TopMetal1 straps free of obstructions, nothing on TopMetal2), the
three Liberty models (``clk`` to ``cell_valid`` rising 3.361, 2.151 and 1.453 ns at
slow, typ and fast) and the six SDCs (1,038 numeric port delays each, no warning in
OpenSTA).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
   * - Setup WNS, func
     - +0.623 ns
     - +2.689 ns
     - +3.257 ns
   * - Setup WNS, shift (recovery included)
     - +4.870 ns
     - +6.919 ns
     - +8.062 ns
   * - Hold WNS, func
     - +0.185 ns
     - +0.119 ns
     - +0.059 ns
   * - Hold WNS, shift
     - +0.185 ns
     - +0.119 ns
     - +0.059 ns
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - Mean clock arrival at the registers, clk / axi_aclk (sign-off)
     - 1.969 / 1.948 ns
     - 1.259 / 1.240 ns
     - 0.856 / 0.840 ns
   * - Insertion delay, clk (own check, SRAMs and gates included)
     - 1.773 to 2.093 ns, mean 2.014 ns
     - not measured
     - 0.800 to 0.975 ns, mean 0.923 ns
   * - Skew over 5,294 sinks, both clocks and the SRAMs (own check)
     - 0.320 ns
     - not measured
     - 0.175 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, KLayout DRC, antenna
     - 0, 0 (590 rules), 0
   * - LVS
     - clean: 178,726 instances, 25,688 nets, 527 ports; SRAMs are the kit's black boxes
   * - Static IR drop
     - VDD 0.13% (1.60 mV), VSS 0.08% (0.92 mV)
   * - Cells
     - 15,957 at synthesis (14,950 logic cells), 5,276 registers, 24,815 placed
   * - Area, utilization
     - 570,280 um2 of standard cells, 56.6% of the core with the SRAMs
   * - Die
     - 2,669.28 x 1,905.12 um, 5.085 mm2, 1.4011:1
   * - Power (workload, typical)
     - 10.46 mW
   * - Bench
     - 27,404 cycles for a 32K data symbol, 984 cycles to the L1 fields, 100% of lines
       and 99.8% of branches
   * - sky130 reference
     - 13,950 cells at synthesis (13,327 logic cells)

Not run or left out
-------------------

- At a release of over 10,000 cells, sign-off runs the kit's main DRC rules only (590),
  not the extra ones. Run signoff_freeze ran all 862 on the same database and found no
  marker.
- The deck's density rules were not run. The block is delivered without metal fill.
- The sky130 level has no layout, so the layout, deck and timing checks were not run on
  it, and ``equiv`` would compare its netlist with itself (README, Reference level).
- The own clock tree check reads the slow and fast corners only.
- Power comes from a run without cell delays, so glitch power is left out.
