bw10_eco: the derivative signed off
===================================

The derivative's ECO stage with setup sizing at a margin of 0.6 ns (``flow/bw10/eco.mk``), on
the routed database of run bw10_first, then ``signoff run signoff/frame_builder_bw10.toml
--record`` at 8 threads (commit 5774fc8's flow; the RTL is bw10_first's, whose synthesized
database it equals). The ECO took 10 minutes and sign-off 29.

.. image:: route_bw10.png
   :width: 600

::

  ECO: setup before the repair
  worst slack max 0.015
  [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 2 instances.
  ECO: setup after the repair, on the wires as routed
  worst slack max 0.597
  worst slack min 0.027
  ECO: 13 cells added, resized or moved; 43 nets to route again

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed, 1706 s   (862 KLayout rules, 0 markers)
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS frame_builder_bw10: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bw10_first
     - bw10_eco
   * - Setup, func slow / fast
     - -0.398 / +2.392 ns
     - +0.249 / +2.392 ns
   * - Setup, shift slow / fast
     - +3.890 / +6.413 ns
     - +3.890 / +6.413 ns
   * - Hold, fast / slow
     - +0.027 / +0.086 ns
     - +0.027 / +0.086 ns
   * - Failing setup endpoints
     - 7 (TNS -0.956 ns)
     - 0
   * - Cells placed, cell area
     - 26,825, 547,013 um2
     - 26,825, 547,060 um2
   * - Power (sign-off, func typ)
     - 10.041 mW
     - 10.042 mW
   * - DRC, LVS, IR
     - 0, clean, 0.140%
     - 0, clean, 0.140%

Of the 13 resized cells, the clock gate enable's sg13g2_nor4_1 and the L1 buffer path's
sg13g2_nor2_1 drivers of about 100 fF carried most of the gain. The 0.45 ns trial on a
copy of the same database left the L1 buffer's ready register to the L1 builder's state
0.0025 ns short at sign-off, and is not kept. Hold at fast stays at +0.027 ns: the sizing
touched no hold path.

Own checks on this database: the clock tree check gives insertion 1.917 to 2.360 ns and skew
0.443 ns at slow, 0.875 to 1.098 ns and 0.223 ns at fast, and the L1 SRAM's clock 0.047 ns
ahead of its capture registers at fast. ``make sram-power LEVEL=frame_builder_bw10`` on this
run gives 8.745 mW of SRAMs at one access per enabled cycle (sign-off 0.793 mW), and
17.99 mW for the block.

Not run on this database: the hand-off views and the views check, which follow with the
derivative's release, and KLayout's density rules.
