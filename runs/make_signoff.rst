make_signoff: every level from a clean checkout
===============================================

``make signoff NUM_CORES=8`` in a fresh clone of main with an empty ``build/``: the IHP
flow from synthesis to GDS, the ECO stage, the sky130 reference netlist, ``signoff run``
on both levels and the project's own checks beside it. It ran twice in the same clone.

.. image:: route_release.png
   :width: 600

First run, commit 61df03c (60 minutes 14 seconds)
-------------------------------------------------

Every stage was built from nothing. The ECO stage made the same three decisions as in
run eco_base (``place8189`` and ``place8139`` to sg13g2_buf_4, ``place7825`` to
sg13g2_buf_2), so the base flow rebuilt the same layout.

::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 3 passed; not run: lock, coverage, ...
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 4 passed; not applicable: placement; not run: design, ...
    own checks: FAIL (build/own_checks.log)

The sky130 level is a reference netlist with no layout, so it runs only
``--only design,bench,size`` and ``--early``, and both passed. One own check failed:

::

    MISS Clock gate count differs between the netlists
    memory table: FAIL
    make[2]: *** [scripts/checks.mk:65: memory-table] Error 1

The memory and clock-gate table had been given the final IHP netlist, where the clock
tree has cloned gates (133 sg13g2_slgcp_1 for 107 in the RTL, and 107 sky130 gates). The
table compares synthesis mappings, so commit 97033ce gives it the synthesized IHP
netlist, as CI does. Every other own check passed.

Second run, commit 8a6f1e9 (23 minutes 33 seconds)
--------------------------------------------------

The same clone, brought to 8a6f1e9, whose changes touch only the top Makefile. Every flow
stage was up to date by the content of its inputs, so only the sign-off runs and the own
checks ran again.

::

    SIGNOFF PASS frame_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 3 passed; ...
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 4 passed; not applicable: placement; ...
    own checks: pass

The own checks, each with its run on a broken input (which must miss, and did):

::

    reset check: PASS
    latency check: PASS, worst 4 cycles
    L1 deadline check: PASS, worst 1052 cycles
    port comparison: PASS, 891762 cycles and 764872 cells equal over 8 runs
    FLOORPLAN CHECK: 96 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 341 flops, all passed
    TOPMETAL2 CHECK: .../eco/6_final.gds, 0 missed
    memory table: PASS

Figures
-------

From sign-off's report of the second run, and from the own checks where named.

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
   * - Insertion delay, clk (own check)
     - 1.773 to 2.093 ns, mean 2.014 ns
     - not measured
     - 0.800 to 0.975 ns, mean 0.923 ns
   * - Insertion delay, axi_aclk (own check)
     - 1.942 to 2.074 ns, mean 2.023 ns
     - not measured
     - 0.843 to 0.922 ns, mean 0.891 ns
   * - Skew over 5,294 sinks, SRAMs included (own check)
     - 0.320 ns
     - not measured
     - 0.175 ns

The own clock tree check reads the slow and fast corners in both modes, which give the
same tree figures. Sign-off's own skew figure is 0.161 ns over the registers, and its
port-register skew 0.083 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, KLayout DRC (862 rules), antenna
     - 0, 0, 0
   * - LVS
     - clean: 178,726 instances, 25,688 nets, 527 ports; SRAMs are the kit's black boxes
   * - Static IR drop
     - VDD 0.13% (1.60 mV), VSS 0.08% (0.92 mV), fed at the chip's TopMetal2 crossings
   * - Cells
     - 14,950 logic cells at synthesis (15,957 with buffers and ties), 5,276 registers,
       24,815 placed cells after routing
   * - Area, utilization
     - 570,280 um2 of standard cells, 56.6% of the core with the SRAMs
   * - Die
     - 2,669.28 x 1,905.12 um
   * - Power (workload, typical)
     - 10.46 mW
   * - sky130 reference
     - 13,327 logic cells; design, bench and size pass; ``--early`` passes

Record
------

``runs/signoff.csv`` was then written from the second run's layout with ``signoff run
signoff/frame_builder.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,record
--record`` (setup +0.623 ns, hold +0.059 ns, 570,280 um2, 10.46 mW), in place of
route_wellgap's figures, which the first and second runs' record check had accepted
within its tolerance.

What was not run
----------------

``make views`` is not part of ``make signoff``. It ran afterwards in the same clone at
8a6f1e9 (37 seconds) and wrote the GDS, LEF, three Liberty models, netlist, SPEF and both
SDC files; no check reads them. Typical-corner
insertion delay and skew are not measured by the own check. The deck's density rules were
not run (sign-off's default). The SRAMs are black boxes to DRC and LVS.
