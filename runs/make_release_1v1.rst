make_release_1v1: release 1.1 from a clean checkout
===================================================

``make release NUM_CORES=8`` in a fresh clone of main at commit fcd4ade, with an empty
``build/``. It built the IHP flow from synthesis to GDS and the ECO of release 1.0, applied
the patches of release 1.1 to a copy of the sources, synthesized them for IHP and sky130,
ran the functional ECO stage on release 1.0's final database, and wrote the hand-off views
from the ECO database. It then ran ``signoff run --release`` on ``frame_builder`` and on
``frame_builder_eco1`` side by side, the second mutant draw of release 1.1, the sky130
reference of the patched RTL at its stated scope with ``--early``, and every own check of
both releases with the runs on broken inputs. It took 64 minutes 59 seconds and ended with
exit status 0.

.. image:: route_release_1v1.png
   :width: 600

The picture shows the routing layers dimmed, the 224 cells that the ECO added in red and
the 110 that it removed in cyan. Most of both sit around the AXI and configuration
registers in the east region. The three furthest west are gates of the mapper's new wait
condition, two of them the lane-availability multiplexers of lanes 0 and 4, placed near
their lanes.

The build is deterministic at a fixed thread count. Release 1.0's final database
(``eco/6_final.odb``) is byte for byte that of run make_release, and the ECO's
database, netlist and DEF are byte for byte those of run eco1 (second run).

Verdicts
--------

::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_builder_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder_eco1 (not signed off): 4 passed; not run: coverage, ...   (--seed 3 draw)
    SIGNOFF PARTIAL frame_builder_sky130_eco1 (not signed off): 11 passed; not run: equiv, frozen, ...
    SIGNOFF PARTIAL frame_builder_sky130_eco1 (not signed off): 4 passed; not applicable: placement; ...
    own checks: pass
    make release exit 0, 3899 s

``frame_builder_eco1`` passed ``equiv`` (the ECO netlist against the patched RTL's
synthesized netlist), ``rtl``, ``gatesim`` on both netlists, and ``frozen`` with 0 changes
of ports, pins, pin order, outline, placement and clock tree beyond the listed ones, and no
listed name unused. ``goals`` held the ECO's targets: 0 cells moved, 0 resized, 224 added
(at most 240), 110 removed (at most 130), 1,156 nets rerouted (at most 1,500). ``record``
compared 18 figures with ``runs/signoff.csv`` and all were within 2%. Its default mutant draw
caught 27 of 30 (survivors 6, 7 and 14 of release 1.0's logic, as the verification plan
explains) and 20 of 20 in control logic, and the ``--seed 3`` draw passed ``mutants`` with
its mutant in the new logic caught. ``frame_builder`` gave the same verdict and figures as in
run make_release.

The own checks, as the summary printed them. The lines marked "caught on a broken input"
come from the runs that must fail, and did:

::

    reset check: PASS
    latency check: PASS, worst 4 cycles
    L1 deadline check: PASS, worst 1052 cycles
    port comparison: PASS, 891762 cycles and 764872 cells equal over 8 runs        (release 1.0)
    FLOORPLAN CHECK: 97 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns            (release 1.0)
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed                          (release 1.0)
    TOPMETAL2 CHECK: .../eco/6_final.gds, 0 missed
    VIEWS CHECK: 37 checked, 0 missed                                              (release 1.1 views)
    reset check: PASS                                                              (release 1.1 RTL)
    latency check: PASS, worst 4 cycles
    L1 deadline check: PASS, worst 1052 cycles
    port comparison: PASS, 1185014 cycles and 912994 cells equal over 10 runs      (release 1.1)
    memory table: PASS
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns            (ECO layout)
    SCAN SHIFT: 16 chains of 256 to 355 flops, all passed                          (ECO layout)
    TOPMETAL2 CHECK: .../eco1/6_final.gds, 0 missed
    caught on a broken input: reset check: FAIL
    caught on a broken input: latency check: FAIL, worst 6 cycles
    caught on a broken input: L1 deadline check: FAIL, worst 2460 cycles
    caught on a broken input: port comparison: FAIL
    caught on a broken input: memory table: FAIL

Release 1.1's port comparison ran the ECO's final IHP netlist against the sky130 netlist of
the patched RTL on ``workload``, ``underflow_lanes`` and three random runs, each with either
netlist as the bench's device, and compared every output port but ``scan_out`` in every
cycle, AXI read data included. The views check read release 1.1's views: the LEF is byte
for byte release 1.0's, and ``clk`` to ``cell_valid`` rising is 3.361, 2.151 and 1.453 ns
at slow, typ and fast, as before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup WNS func, slow / typ / fast
     - +0.623 / +2.689 / +3.257 ns
     - +0.532 / +2.689 / +3.257 ns
   * - Setup WNS shift, slow / typ / fast
     - +4.870 / +6.919 / +8.062 ns
     - +4.784 / +6.870 / +8.035 ns
   * - Hold WNS func and shift, slow / typ / fast
     - +0.185 / +0.119 / +0.059 ns
     - +0.185 / +0.119 / +0.064 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - Cells added, removed, resized, moved
     - 
     - 224, 110, 0, 0
   * - Nets rerouted
     - 
     - 1,156
   * - Router violations, KLayout DRC, antenna
     - 0, 0 (590 rules), 0
     - 0, 0 (590 rules; all 862 in run eco1), 0
   * - LVS
     - clean: 178,726 instances, 25,688 nets, 527 ports
     - clean: 178,760 instances, 25,802 nets, 527 ports
   * - Static IR drop, VDD / VSS
     - 0.1335% (1.60 mV) / 0.0766%
     - 0.1335% (1.60 mV) / 0.0765%
   * - Mean clock arrival at the registers, slow, clk / axi_aclk
     - 1.969 / 1.948 ns
     - 1.969 / 1.954 ns
   * - Insertion delay, clk, slow (own check)
     - 1.773 to 2.093 ns, mean 2.014 ns
     - 1.773 to 2.099 ns, mean 2.014 ns
   * - Skew over all sinks, slow / fast (own check)
     - 0.320 / 0.175 ns
     - 0.326 / 0.180 ns
   * - Cells at synthesis, placed
     - 15,957, 24,815
     - 16,147, 24,935
   * - Standard-cell area
     - 570,280 um2
     - 572,102 um2
   * - Power (workload, typical)
     - 10.46 mW
     - 10.57 mW
   * - Scan chains
     - 16, 256 to 341 flops
     - 16, 256 to 355 flops
   * - Bench
     - 27,404 cycles a 32K symbol, 984 to the L1 fields
     - the same, and no flag raised by the workload

The worst setup path of release 1.1 is release 1.0's, the frame arithmetic divider, 0.09 ns
tighter (see run eco1).

Not run or left out
-------------------

- At a release of over 10,000 cells, sign-off runs the kit's main DRC rules only (590).
  The ``--record`` run of eco1 ran all 862 on the same ECO layout and found no marker.
- The deck's density rules were not run. The block is delivered without metal fill.
- The sky130 levels have no layout, so the layout, deck and timing checks were not run on
  them (README, Reference level).
- The own clock tree check reads the slow and fast corners only.
- Power comes from a run without cell delays, so glitch power is left out.
- The bench checks the lane flags against UNDERFLOW across the accept cycle, not the rule
  itself, and does not test a read of ERRORS in the cycle of a set or an accept on its own.
