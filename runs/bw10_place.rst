bw10_place: first placement of the 10 MHz derivative
====================================================

The first run of ``frame_builder_bw10`` (define ``FB_BW10``, clk 7.954 ns) through detailed
placement, at 8 threads, on the RTL of commit 007abef with the derivative's flow settings
(``flow/bw10``) and constraints (``constraints/bw10``). Synthesis took 13 s, the floorplan
5 s and placement 4.5 minutes.

.. image:: bw10_place.png
   :width: 600

Size
----

.. list-table::
   :header-rows: 1

   * - Count
     - Synthesis
     - Placement
   * - Logic cells (no buffers or ties)
     - 9,867
     - 9,867
   * - Buffers and delay cells
     - 1,066
     - 3,991
   * - Tie cells
     - 
     - 4,360
   * - Flops (sg13g2_sdfrbpq_1 after scan_replace)
     - 5,395
     - 5,395
   * - Clock gates (sg13g2_slgcp_1)
     - 109
     - 109
   * - SRAMs
     - 17
     - 17

Against ``frame_builder`` the derivative has 119 more registers (two bank registers and a
second pop register in each lane, the mapper's stage B, the fifth output slot and the L1
cells' second register) and two more clock gates. The tie cells are on the banks' tied
pins (byte masks, BIST inputs and delay pins), about 270 a bank.

The floorplan script sized the core at 2,782.56 x 1,976.94 um for 52.05% starting
utilization (356,540 um2 of cells less buffers and 2,506,669 um2 of SRAMs), in a die of
2,822.88 x 2,014.74 um (1.4011:1). Each channel is 54.70 um high. After scan, ties and
repair the placed cells take 499,063 um2, 54.6% of the core with the SRAMs. The channels
are 44% to 50% filled, and the rest of the logic sits at mid-height in the east region.
The 525 pins are placed by the flow inside their regions: 68 a channel on the west edge,
39 east, 70 north, and 38 control and 106 AXI pins south.

Timing
------

Placed timing at slow with ideal clocks, from ``make LEVEL=frame_builder_bw10
report-place``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (slow)
     - TNS
     - Hold (fast)
   * - clk
     - +0.448 ns
     - 0
     - -0.230 ns (783 endpoints, SRAM inputs, repaired after the clock tree)
   * - axi_aclk
     - +2.517 ns
     - 0
     -

The twenty worst endpoints are the frame arithmetic's divider (``plp[0]`` to
``remainder``, about 35 logic levels, 6.83 ns of arrival) and the L1 buffer's ready flop to
the layout's frame index (eight endpoints). The plan expected the second of these and the
multiplier's product at -0.67 ns and -0.35 ns from release 1.2's slacks. The product path
no longer reaches the top twenty after its change, and the L1 path meets, so no further
RTL change is made. The banks' read paths have a required time of 15.908 ns under the
multicycle exception, which matches the 16 banks and nothing else, with the hold check at
the read edge.

Global routing of the trial placement had no overflow (Metal2 16.8%, Metal3 17.8%).
``signoff run --early`` on the placed database passed its lock, constrained, exceptions and
sdc checks.
