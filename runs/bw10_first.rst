bw10_first: first full pass of the 10 MHz derivative
====================================================

The first run of ``frame_builder_bw10`` from synthesis to GDS, the ECO variant and
``signoff run signoff/frame_builder_bw10.toml`` (8 threads), on commit 94c0017's flow with
the RTL of 007abef. The flow took about 55 minutes (clock tree 23, detailed route 14) and
sign-off 28 minutes, most of it the DRC with all rules.

Sign-off passed 28 checks and failed two:

::

  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.39798 ns (at least 0), u_mapper.l1_left[0]$_DFF_PN0_/Q
          to u_mapper.u_walk_gate.u_cell/GATE; 7 of 11842 endpoints miss, by 0.9555 ns in all
  FAIL  record       error run: runs/signoff.csv has no row for frame_builder_bw10
  PASS  drc          3 of 3 items passed, 1654 s
  PASS  lvs          11 of 11 items passed, 607 s
  PASS  goals        5 of 5 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - bw10_first
     - Limit
   * - Setup, func slow / typ / fast
     - -0.398 / +1.854 / +2.392 ns
     - 0
   * - Setup, shift slow
     - +3.890 ns
     - 0
   * - Hold, worst (fast) / slow
     - +0.027 / +0.086 ns
     - 0
   * - Clock arrival at the registers, clk slow (sign-off mean)
     - 2.196 ns
     - 
   * - Insertion, skew at slow (own clock tree check)
     - 1.917 to 2.357 ns, 0.441 ns
     - 2.7 ns, 0.6 ns
   * - Skew at fast (own check)
     - 0.223 ns
     - 0.6 ns
   * - Power, func typ (sign-off)
     - 10.041 mW (clock 5.212, registers 3.703, SRAMs 0.793, logic 0.333)
     - 11.22 mW
   * - Static IR drop
     - 0.140% (1.69 mV)
     - 2%
   * - Cells, synthesis / placed
     - 16,439 / 26,825
     - 36,000 at synthesis
   * - Die
     - 2,822.88 x 2,014.74 um (1.4011:1)
     - 1.386 to 1.414
   * - DRC, LVS, router
     - 0 markers (all rules), clean, 0
     - 0, clean

The flow's own timing after the ECO read +0.015 ns. The seven endpoints that missed at
sign-off are a clock gate's enable in the mapper (-0.398 ns), four bits of the divider's
remainder (-0.108 to -0.187 ns) and two paths just under zero. The gate's enable cone
zig-zags about 300 um through an sg13g2_nor4_1 that drives 55 fF with a 1.48 ns slew, and
the gate's clock arrives 0.86 ns before the launching register's, as a gate's does. Sign-off
takes 1.12 times the extracted capacitance at the slow corner, which on such weak drivers
costs up to 0.42 ns against the flow's extraction.

The fix is the ECO stage's setup sizing for this level (``ECO_SETUP_MARGIN``). On a copy of
this database a margin of 0.45 ns took the flow's worst slack to +0.455 ns with five
resizes and two pin swaps, and sign-off's timing group to -0.0025 ns on one endpoint: the L1
buffer's ready register to the L1 builder's state, through an sg13g2_nor2_1 driving 106 fF
with a 1.35 ns slew. That path's gap between the two extractions is 0.46 ns, so the margin
is 0.6 ns.

The own clock tree check at first missed its SRAM item at fast: bank 1 of lane 7 was
clocked 0.009 ns after its earliest capture register. The rule holds an SRAM that is read
in one cycle. The banks are read over two cycles and sign-off times that path, so the
check now reports their lead and keeps the rule for the L1 SRAM (0.047 ns at fast).
