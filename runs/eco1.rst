eco1: functional ECO of release 1.1 on the release 1.0 layout
==============================================================

``make eco1 NUM_CORES=8`` on a build of release 1.0 (the eco variant's ``6_final.odb`` of
run make_release, commit 22d6113), with the patched RTL of commit e855fdc. Two runs of the
stage: the first was judged by sign-off and failed the fanout limit, the second added the
fanout rule and is the one committed in 7011e58. The stage took 9 min 51 s and 9 min 18 s,
most of it detailed routing.

Plan
----

Both runs made the same plan. The planner proved 13,682 of the 13,690 compared inputs
unchanged with ABC's ``cec``. Six differ in simulation already, and ``cec`` found the two
others, the ID version bits, which random patterns do not reach::

    ECO PLAN: 32 endpoints only in the new netlist, 6 differ in simulation, 13682 to prove equal
    ECO PLAN: 8 endpoints changed: E:u_axi_regs.s_axi_rdata\[10\]$_DFF_PN0_/D ... s_axi_rdata\[9\]$_DFF_PN0_/D
    ECO PLAN: 199 gates to copy, 16 registers to add, 8 register inputs to connect anew, 111 nets matched
    ECO1: 215 cells added (16 registers), 110 cells removed

The copied gates are the read multiplexer's cones of ``s_axi_rdata[15:8]`` and the mapper's
new wait condition, which in the old netlist has no net of its own. An earlier trial that
offered only matches whose simulated values held at least 16 ones and 16 zeros copied 303
gates, and one that excluded the changed registers' own inputs from matching would have
copied the core reset's test-mode multiplexer for the new registers' reset pins. Both were
corrected before the first run.

First run: fanout
-----------------

The layout routed with no DRC or antenna fault, and sign-off passed ``equiv``, ``rtl``,
``slack``, ``placement`` and ``lvs`` on it. ``electrical`` failed::

    FAIL  electrical   13 of 19 items passed, 47 s
            fail fanout/func/slow_1p08V_125C: 28 pins over; worst clkbuf_5_1__f_clk_branch_east_net_1_regs/X 18 (at most 8), place7714/X 14 (at most 8)

Twelve of the sixteen new registers had taken the same leaf buffer, the nearest to the
crowded area around the configuration registers, and copied gates joined repair buffers
that already had eight loads. The stage was changed to take the nearest leaf with fewer
than 8 sinks, to join a new input to the nearest net of its buffer tree with a load to
spare, and to give a net that still goes over the limit buffers for its new loads (and for
its nearest old loads, as far as needed).

Second run
----------

::

    ECO1: 75 inputs moved to a nearer net of the same buffer tree
    ECO1: net _01300_ over the fanout limit: 2 buffers, 5 loads left
    ECO1: 224 cells added, 569 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Six nets took nine fanout buffers. The new registers sit 60 to 115 um from their start
points, because the sites around the AXI and configuration registers are full, and their
clock leaves have their nearest pin 17 to 137 um away. ``signoff run --record`` on this
layout (16 figures written to ``runs/signoff.csv``) gave SIGNOFF PASS for
``frame_builder_eco1`` with 30 checks, and ``frozen`` passed with the new registers and the
removed gates under ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (make_release)
     - ECO, second run
   * - Setup func slow / fast (ns)
     - +0.623 / +3.257
     - +0.532 / +3.257
   * - Setup shift slow / fast (ns)
     - +4.870 / +8.062
     - +4.784 / +8.035
   * - Hold fast / slow (ns)
     - +0.059 / +0.185
     - +0.064 / +0.185
   * - Insertion, skew (own check, slow)
     - 2.093 ns, 0.320 ns
     - 2.099 ns, 0.326 ns
   * - Cells added, removed, resized, moved
     - 
     - 224, 110, 0, 0
   * - Nets rerouted (sign-off)
     - 
     - 1,156
   * - DRC, LVS, IR
     - 0, clean, 0.1335%
     - 0 (all 862 rules), clean, 0.1335%
   * - Placed cells, cell area
     - 24,815, 570,280 um2
     - 24,935, 572,102 um2
   * - Scan chains
     - 256 to 341 flops
     - 256 to 355 flops

The worst setup path is still the frame arithmetic divider, from ``u_frame_calc.plp[0]``
to ``u_frame_calc.remainder[12]``. It lost 0.09 ns: its launching register's leaf buffer
(``clkbuf_5_8__f``) took two new registers, and the register's output comes 0.035 ns
later, and rerouted neighbours add about 3 fF on two of the path's nets. We left it,
since the path keeps 0.53 ns and any change would move more cells of release 1.0.

Not run or not checked here: the density rules (no metal fill, as in release 1.0), and a
scan ATPG run on the new chains (the own scan shift check flushes all 16 chains).
