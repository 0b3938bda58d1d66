Arcosolium-FB design specification
==================================

Arcosolium-FB is the DVB-T2 multi-PLP frame builder of the single-channel exciter
SoC. It takes the time-interleaved cells of eight PLPs, places them into T2-frames
with the coded L1 signalling, auxiliary and dummy cells, and sends one cell stream
to the OFDM builder at one cell per clock within a symbol. The design was first
built on sky130 and is now ported to IHP SG13G2 as a second source.

We implement it as one flat hard block, ``frame_builder``, on ihp-sg13g2 with the
kit's two-port SRAMs, at 100.571 MHz. The same RTL is synthesized onto sky130hd as
the reference netlist ``frame_builder_sky130``, which has no layout. The two
netlists must give the same output stream cycle for cycle. The ports, registers and
behaviour seen from outside are specified in the interface specification, and the
integration notes cover what the SoC must provide.

Data flow and units
-------------------

Cells enter on eight lanes from the interleaver (west) and are staged per lane in an
SRAM FIFO. The cell mapper reads them out in frame order, together with the L1 cells
that the L1 encoder (north) returns, auxiliary cells and PRBS dummy cells. The
result leaves as one stream to the OFDM builder (east). Software configures each
frame over AXI4-Lite (south).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``fb_axi_regs``
     - axi_aclk
     - AXI4-Lite slave, shadow configuration, commit request, status read-back
   * - ``fb_config``
     - clk
     - Candidate bank, commit handshake, copy confirmation, result and error flags
   * - ``fb_frame_calc``
     - clk
     - Cells per FEC block, one shared multiplier and one 22-bit divider, start
       addresses, sub-slice size and interval, aux and dummy counts, checks
   * - ``fb_layout``
     - clk
     - Next and active layout tables (non-empty segments only), swapped at a frame
       start, frame counter
   * - ``fb_l1_builder``, ``fb_crc32``
     - clk
     - Packs the next frame's L1-post dynamic fields and CRC-32 into the L1 SRAM
   * - ``fb_l1_tx``, ``fb_l1_rx``
     - clk
     - Streams a page to the encoder, buffers the coded P2 cells it returns (8 entries)
   * - ``fb_lane`` (x8)
     - clk
     - Input register, 1024-cell SRAM FIFO, read capture register, fill count
   * - ``fb_mapper``
     - clk
     - Symbol and cell-address walk, source decision, pop issue, markers
   * - ``fb_cell_out``
     - clk
     - 11-way cell mux, output FIFO and stream handshake
   * - ``fb_dummy_gen``, ``fb_aux_gen``
     - clk
     - PRBS dummy cells and auxiliary-stream cells
   * - wrappers
     - both
     - ``fb_sram_1024x32``, ``fb_sram_256x32``, ``fb_clock_gate`` (one file per kit),
       ``fb_reset_sync``, ``fb_sync``

The plan estimated about 19,000 logic cells and 4,800 flops, and 26,000 to 30,000
placed cells once tie cells, buffer trees under IHP's fanout limit of 8, hold buffers
and the clock tree were added. The statement of work gives about 31,000 placed cells.
The block is smaller than either. ``NUM_LANES`` (8 planned, 6 to 8 accepted) sizes it
and stays at 8, the largest accepted, since fewer lanes only make it smaller, and no
logic is added to reach a size.

The corrected planned size is therefore the frozen netlist's, in run make_release
(commit 22d6113):

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
   * - Cells at synthesis
     - 15,957 (14,950 logic cells, the rest buffers and ties)
   * - Registers
     - 5,276
   * - Placed cells after routing
     - 24,815 with the clock tree and hold buffers, fillers aside (sign-off's placement count)
   * - SRAMs
     - nine (eight 1024x32, one 256x32)

The sign-off size check is a ceiling on synthesis, 1.5 times twice the freeze count
(1.5 x 32,000 cells), and not the placed size.

Mapper pipeline
---------------

The mapper walks each symbol's cells in order. The source decision is a
single-cycle loop: it compares the running cell address with the current segment
end, selects the next source and forms the next segment end (current end plus the
next segment's size). One decision is made every cycle, also for back-to-back
one-cell sub-slices. The loop is not split, but the candidate next ends are
precomputed. The registered one-hot select then travels with the data.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - D
     - 0
     - Decision loop, registered select and pop
   * - I
     - 1
     - Pop reaches the lane, SRAM read address and enable at the macro pins
   * - A
     - 2
     - SRAM access, read data captured beside the macro
   * - M
     - 3
     - 11-way mux into the output FIFO
   * - O
     - 4
     - Output FIFO head register drives the port

A cell decided in cycle 0 is on ``cell_data`` after the fourth edge, one cycle inside
the specification's five. The spare cycle can take a repeater register on the lane
read buses if placement needs one.

A decision is issued only when the chosen source holds a cell, counting pops still
in flight, and only while the output FIFO occupancy plus the cells in flight is at
most 4. With ``cell_ready`` high, the four cells ahead leave on the next four edges
and the new cell reaches the head register on the fourth, so the bound holds after
a sink stall too, and ``cell_ready`` only pops the FIFO head. The FIFO never holds
more than 5 cells. In steady state exactly four cells are ahead of each decision, so
the stream runs at one cell per clock.

The L1 return buffer covers the whole credit loop (pop, ready flop, two port
crossings, input flop, count), which is five to six cycles, so it has 8 entries and
a P2 symbol starts only with the buffer full.

Configuration and frame timing
------------------------------

Software writes the shadow registers in the AXI domain and then COMMIT. The core
copies the whole shadow into the candidate bank in one cycle, through a four-phase
request and acknowledge. Both levels cross through two-stage synchronizers. The
clocks are synchronous, but a reset of one domain clears its flops asynchronously,
and without the synchronizers such a change could land inside the other domain's
setup window and leave the handshake in an unused state.

The AXI side learns a commit's outcome when the acknowledge falls, and after its own reset
it watches for that fall only once it has settled and seen the acknowledge high. The core
therefore holds the acknowledge at the end of a commit until it sees the AXI side settled,
through a synchronized copy of the AXI side's settled flag. The fall then always follows the
AXI side's first sample after its reset, so a commit that ends during an AXI reset still
reports its result, and a copy that an AXI reset discards reports lost.

An AXI reset can also start while the fall is still on its way through the AXI side's
synchronizer, and it then clears the outcome there before it is recorded. The core sees such
a reset at most eight ``clk`` cycles after the fall, so for nine cycles after the fall it
watches for one and then raises the acknowledge again with the same result, which the AXI
side takes once it has settled. A reset that starts before the first ``axi_aclk`` edge after
BUSY falls can also be seen in that time, and the same outcome is then reported once more
after the reset. A COMMIT that waits while BUSY is high is taken on the first ``axi_aclk``
edge after the fall, seven ``clk`` cycles after the acknowledge falls when the fall lies
between two ``axi_aclk`` edges and eight when it lies on one. Its request, and any AXI reset
that clears it, reach the core's state machine on the tenth cycle or later, so the watch
neither delays its copy nor takes such a reset for one that met the fall.

A core reset clears the core's side of the handshake asynchronously, but nothing that the
AXI side samples changes between ``clk`` edges. The acknowledge clears at the first ``clk``
edge after the reset starts, so the AXI side's synchronizer sees the reset no later than the
fall and records a commit that the reset ends as lost. The result and cause have no reset.
They are written on the way into ``COMMIT_FINISH``, before the acknowledge falls, and hold
through a core reset, so the AXI side takes them as timed paths from ``clk`` and records one
whole outcome. A core reset that starts less than two ``axi_aclk`` cycles before BUSY falls
has not passed the synchronizer by then, and the commit's own outcome is recorded.

``fb_frame_calc`` then checks the candidate and computes its layout. For every PLP
it multiplies FEC blocks by cells per block and divides by ``P_I``, and for every
type-2 PLP with cells it divides again by ``NUM_SUBSLICES``. With one iterative
shift-and-add multiplier and one restoring 22-bit divider, the calculation takes
59 to 531 cycles, the most for eight type-2 PLPs.

A layout is fixed to a frame when that frame's page is built. ``fb_layout`` holds
the next and the active layout. At a frame start the next layout becomes active and
the page of the following frame is built from a waiting accepted candidate, or else
from a copy of the active layout. A page that has not started streaming is rebuilt
when a newer layout is accepted. The page of frame ``F+1`` starts streaming only once
frame ``F`` has reached the ``STREAM_CUTOFF`` symbol, so a commit accepted before the
cut-off still changes frame ``F+1``. The signalled layout and the placed cells
therefore always agree, and a late commit takes effect one frame later.

The L1 deadline is 2,000 cycles from the commit to a complete page. The commit
handshake takes about 10 cycles, the calculation up to 531 and the bit-serial page
build about 515 (511 field bits and the CRC word), so up to 1,051 cycles are used
(eight type-2 PLPs and an aux stream, in unit simulation).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - IHP macro
     - Size (um), area
     - sky130 mapping
   * - Lane FIFO, 1024x32, x8
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37, 0.2642 mm2
     - Two sky130_sram_2kbyte_1rw1r_32x512_8, banked on address bit 9
   * - L1 pages, 256x32
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97, 0.0963 mm2
     - sky130_sram_1kbyte_1rw1r_32x256_8
   * - Clock gate
     - sg13g2_slgcp_1
     - 30.8 um2
     - sky130_fd_sc_hd__sdlclkp_1

``make memory-table`` reads the sizes from the LEFs, the areas from the Liberty files
and the counts from both synthesized netlists:

.. list-table::
   :header-rows: 1

   * - Function
     - Kit
     - Cell
     - Size (um)
     - Area (um2)
     - Count
     - Total (mm2)
   * - Lane FIFO 1024x32
     - IHP
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - 264,167
     - 8
     - 2.1133
   * -
     - sky130
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - 284,538
     - 16
     - 4.5526
   * - L1 pages 256x32
     - IHP
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,267
     - 1
     - 0.0963
   * -
     - sky130
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - 190,713
     - 1
     - 0.1907
   * - Clock gate
     - IHP
     - sg13g2_slgcp_1
     - 8.16 x 3.78
     - 30.84
     - 107
     - 0.0033
   * -
     - sky130
     - sky130_fd_sc_hd__sdlclkp_1
     - 6.90 x 2.72
     - 18.77
     - 107
     - 0.0020

The memories and clock gates take 2.21 mm2 on IHP and 4.75 mm2 on sky130.

Port A writes and port B reads. Byte masks are tied to all ones, BIST inputs are
tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1, as the datasheet requires.
MEN is asserted only in a cycle with an access on that port. The macro has no
collision handling, so a lane reads an entry no earlier than the cycle after it was
written, and never the address being written.

Both wrappers give one-cycle read latency, and read data is valid only in the cycle
after its read. The sky130 model drives X on its output after every clock edge
without a read, while the IHP model holds the last word. Every reader therefore
captures the word in that one cycle and never relies on held data, and an assertion
in the wrapper checks this, so that the two netlists can give the same stream.

At the slow corner ``B_CLK`` to ``B_DOUT`` is 7.41 to 7.71 ns on the 1024x32 macro
(5.25 to 5.57 ns on the 256x32), against a 9.943 ns period. With a 5% derate and
0.3 ns uncertainty 1.54 ns is left, and the scan flop's setup (0.32 to 0.61 ns)
leaves 1.0 to 1.2 ns. Read data therefore goes straight into a register beside the
macro pins, and the macro clock must not arrive later than that register's clock.
Input setup is up to 0.97 ns and input hold up to 1.38 ns at the slow corner
(0.64 ns at the fast), so hold repair on macro inputs is expected at both corners.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - clk
     - ``clk``
     - 9.943 ns (100.571 MHz)
     - Eleven times the 8 MHz channel's sample rate (64/7 MHz)
   * - axi_aclk
     - ``axi_aclk``
     - 19.886 ns (50.286 MHz)
     - Divided from clk outside the block, rising edges aligned with every other clk edge

The two clocks are timed together, with no clock groups and no false paths between
them, and both trees are built to the same insertion delay. No signal crosses as a
one-cycle pulse from clk to axi_aclk, because axi_aclk samples only every other clk
edge. Levels that a reset can change asynchronously cross through ``fb_sync``.

Each reset enters an ``fb_reset_sync`` in its own domain, which asserts the internal
reset at once and releases it on the second edge of that domain's clock. Each
domain's reset state also reaches the other domain through a two-stage
synchronizer. The minimum reset length is set by the slower path, the AXI domain
learning of a core reset: two axi_aclk edges to synchronize plus one edge to act,
that is 6 clk cycles, which we round up to 16 clk cycles (8 axi_aclk cycles) for
both resets. In test mode the port drives the internal reset directly.

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, both clocks at 50 ns). Full scan uses sg13g2_sdfrbp flops in 16
chains, each inside one clock domain, split between the domains in proportion to
their flops and stitched by location. No chain ends on a synchronizer's first stage.
Every register bank with a common enable is clocked through ``fb_clock_gate``, whose
test enable is ``scan_en``, so the clocks run in shift.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, with an sg13g2_buf_4
driver and a 10 fF load. The time left inside is the period less the outside delay
and the 0.3 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside delay
     - Left inside
   * - Lanes (``lane_*``)
     - West
     - clk
     - 4.0 ns
     - 5.64 ns
   * - Cell stream (``cell_*``)
     - East
     - clk
     - 4.5 ns
     - 5.14 ns
   * - L1 encoder (``l1_*``)
     - North
     - clk
     - 5.4 ns
     - 4.24 ns
   * - AXI4-Lite (``s_axi_*``)
     - South
     - axi_aclk
     - 9.0 ns
     - 10.59 ns
   * - Clocks, resets, test
     - South
     -
     - 20 ns in shift
     -

The L1 budget leaves 4.24 ns inside, so every L1 output is driven straight from a
flop and every L1 input goes straight into one. The one exception is
``l1_tx_ready``, which also drives the enable of the ``l1_tx`` output register (one
mux level), because a valid/ready sender must see the transfer in the same cycle.
Behind the L1 SRAM read sits a capture FIFO of three entries. The plan had a
two-entry skid, but with the read decision taken from flops two entries give only
two-thirds of the rate, and a page must leave at one word per clock. Pin counts are 272 west, 39 east, 70 north and 144 south (106 AXI, 6 clock, reset
and test, 32 scan).

Floorplan
---------

The die is 1.4:1 wide, and the core is the die less a uniform 20 um margin, sized
for 52% utilization of standard-cell and macro area at the floorplan. The outline was
derived once from the freeze netlist and is fixed from then on. The macros take
8 x 0.2642 + 0.0963 = 2.2096 mm2, and the synthesized cells less ABC's buffers
0.3453 mm2, so the core needs 2.5550 / 0.52 = 4.913 mm2. The margin rounds to whole
sites across (42 x 0.48 = 20.16 um) and whole rows up and down (5 x 3.78 = 18.90 um).
A 1.4:1 die then solves to a core of 2,628.96 x 1,867.32 um on the site and row grids:

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 2,669.28, 1,905.12
     - 5.085 mm2, 1.4011:1
   * - Core
     - 20.16, 18.90
     - 2,649.12, 1,886.22
     - 4.909 mm2, 52.05% utilization at the floorplan

The flow takes these numbers as they stand (``DIE_AREA`` and ``CORE_AREA``), and the
floorplan check holds the database to them.

The lane SRAMs sit in two columns and four rows, flush with the core's west, north
and south edges. Each pair of rows faces a shared horizontal channel where the lane
logic, input registers and read capture registers are placed along the pin edges.
Their pins are on the bottom edge, so the rows are, from the top: lanes 5 and 7 (R0),
channel 2, lanes 4 and 6 (MX), lanes 1 and 3 (R0), channel 1, lanes 0 and 2 (MX).
The two middle rows stand back to back, 2 um apart: the macros' n-wells reach their edges
and their Metal2 comes within 0.03 um of their top edges, so abutted they break the kit's
NW.b and M2.b, and the kit's NW.b1 wants 1.8 um of p-well between the n-wells of two macros,
which only the supply grid joins. The columns stand ten sites apart for the same rule and the
kit's NBL.c and NBL.d. Four rows take 4 x 385.37 = 1,541.5 um of height and the seam 2 um,
and the two channels share the rest, 161.92 um each.

::

             north: l1_* pins west of the L1 SRAM
  +-----------------+-----------------+--------------------+
  | lane 5 (R0)     | lane 7 (R0)     | L1 SRAM (R0)       |
  |   channel 2: lane 4 to 7 logic    | L1 builder, tx, rx |
  | lane 4 (MX)     | lane 6 (MX)     | frame calc, layout |
  | lane 1 (R0)     | lane 3 (R0)     | mapper, cell out   |-> east: cell_*
  |   channel 1: lane 0 to 3 logic    | config             |
  | lane 0 (MX)     | lane 2 (MX)     | AXI slave, shadow  |
  +-----------------+-----------------+--------------------+
    west: lane 0 to 3 pins at channel 1, lane 4 to 7 at channel 2
             south: clocks, resets, scan near the trunk, s_axi_* below the AXI slave

Every signal pin is placed at the floorplan where release 1.1 has it
(``flow/pin_locations.tcl``), so that later layouts drop in for it. Release 1.0 placed
the pins inside the regions of the drawing above, by the placement.

The macros block Metal1 to Metal4 and Metal5 runs horizontally, so vertical routes
and the clock trunk use the east region's west strip. The east region holds the
logic that is not per lane, with the mux and output FIFO at the east edge between
the two channels. Signals use Metal1 to Metal5.

Power grid
----------

VDD and VSS only, with VDDARRAY joined to VDD. Metal1 follow-pin rails, horizontal
Metal5 straps across the core and over every SRAM, where they cross its vertical
Metal4 supply pins, and vertical TopMetal1 straps that are the block's supply pins.
Nothing is drawn on TopMetal2, which belongs to the chip. Static IR drop must stay
within 2% per rail, with the feed points where the chip's TopMetal2 straps cross our
TopMetal1 pins.

Clock structure
---------------

``clk`` enters at the south edge below the east region's west strip. A trunk runs
north along that strip to mid-height, between the two channels. From there equal
branches feed the channel 1 and channel 2 taps, and a third feeds the east region. A
tap that is nearer is padded to the same latency, because two channel trees built
separately about 960 um apart on one trunk would differ by 0.35 to 0.43 ns, most of
the skew budget. The tree builder works below each tap. Insertion delay must stay
within 2.7 ns and skew within 0.6 ns over every sink of both clocks, SRAM clock pins
included. The axi_aclk tree is local to the south-east and is delayed at its root to
the same mean insertion as clk. IHP's fanout limit of 8 binds the tree. The chip may bring
the two clocks to the pins up to 0.6 ns apart, so paths between them are timed with that
offset added to the uncertainty, and the hold repair pads the crossings for it.

From release 1.2 on, the tree builder's dummy loads are removed, the registers under
each net's leaf buffers are regrouped by location into leaves of up to 8, and every
buffer below the taps takes the smallest size that holds its loads' slew within 0.17 ns
(leaves) or 0.2 ns (branches) at the slow corner. The power plan below gives the reasons.

Power plan of release 1.2
-------------------------

Release 1.2 is a new layout of the same block at no more than 8.98 mW on the workload
(``func``, typical corner), 15% below release 1.1's 10.57 mW. Outline, pins and function
stay as they are. Run lp_base, the folded RTL through release 1.1's flow, gave 10.67 mW,
and its breakdown (``runs/lp_base.rst``) decides the plan:

* The clock network takes 6.09 mW. Every one of its 1,524 buffers below the taps is an
  sg13g2_buf_16, whatever it drives. The 1,232 leaf buffers take 2.07 mW on their own, and
  their 17 fF inputs load the branch nets, which with the 292 branch buffers take 2.22 mW.
  A leaf drives 4.3 registers on average, where the fanout limit allows 8.
* The registers take 2.86 mW. The 498 registers that no clock gate serves take 1.97 mW of
  it, and the other 4,794 only 0.88 mW, since their gates are open for 0% to 25% of the
  cycles, except two banks of the mapper and the output FIFO's head (92% to 94%).
* The SRAMs take 1.48 mW, the logic 0.24 mW, and leakage is 0.014 mW.

Every lever was judged at the clock tree stage on lp_base's placement, with lp_base's
workload activity on the registers, clock gates and SRAMs and estimated parasitics
(``scripts/power_breakdown.tcl`` with ``PB_ALL_PINS=0``). On that basis the unchanged
tree gives 6.12 mW of clock power, within 1% of sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Lever
     - Change
     - Clock, registers (mW), estimated
     - Saving (mW)
   * - None (lp_base's tree, rebuilt)
     - 
     - 6.12, 2.84
     - 
   * - Buffer sizes chosen per level
     - Each buffer below the taps takes the smallest of sg13g2_buf_2, 4, 8 and 16 that
       keeps its loads' slew within 0.17 ns (leaves) or 0.2 ns (branches, from buf_8 up)
       at the slow corner on the trial global route
     - 3.37, 2.80
     - 2.8
   * - Leaf clusters filled to the fanout limit by distance
     - Dummy loads removed, and the registers under each net's leaves shared out by
       location into groups of up to 8, each with one leaf buffer
     - 3.00, 2.79
     - 0.4

The trial trees of the table were built with a 0.2 ns leaf limit. At the typical corner
that gives a worst slew of 0.14 ns at a register clock pin, close to sign-off's 0.15 ns
bar, hence the 0.17 ns limit. Both levers go into one run. The trunk, the taps, the clock
gates, their cloning and the padding of branches to the latest one stay as in release
1.1, with two fixes from the review (cases L1 and L2 of the design review): a tap's delay
cells are measured on the tap's own registers, so that a tap is not padded past the
latest branch, and buffers are sized on parasitics estimated again after each step.

With the limits as set and both fixes, the trial tree gives 3.22 mW of clock power and
2.79 mW of registers, or about 7.7 mW with the SRAMs and logic, 1.2 mW below the goal.
More branches are padded once the taps no longer overshoot, which costs 0.18 mW against
the trial tree without the fixes. On the trial route the sinks then span 1.81 to
2.16 ns at slow, against 1.77 to 2.08 ns for the unchanged tree, within the 2.7 ns and
0.6 ns limits. Run lp1, with both levers but without the fixes, gave 7.50 mW at sign-off,
with 0.528 ns of skew at slow. Release 1.2 (run make_release_1v2), with the fixes and the
pins at release 1.1's shapes, gives 7.725 mW, 0.379 ns of skew and 2.215 ns of insertion
delay at slow.

The other levers were judged and left out:

* Taps balanced by the trunk's geometry. The taps already are, and tap-level padding is
  two delay cells (under 0.02 mW). The padding of branches (0.54 mW with the plan) evens
  out gated and free branches below one tap, which geometry cannot do.
* Clock wiring on chosen layers. The extraction fit gives 0.10 to 0.19 fF/um from Metal2
  to Metal5, and all leaf wire takes 0.32 mW, so moving clock wires to the lower layers
  would save well under 0.1 mW on the most crowded layers.
* A clock gate of its own for banks that are enabled for few cycles. The 498 ungated
  registers (1.97 mW) are mostly the lanes' pointers and fill counts and the mapper's
  state. Gating them needs an RTL change, which the goal does not need, so the RTL stays
  frozen. Gating only the lanes' pointers and fill counts, which change in about a third
  of the cycles, would save about 0.7 mW.
* SRAM ports enabled only for a needed access. They already are: each write port is
  enabled exactly in the cycle after a lane handshake and each read port exactly in a
  pop cycle, 1.3% to 23% of the cycles.
* The frame arithmetic's operands held while idle. Its operand and result registers are
  gated and enabled for under 0.3% of the cycles, and all logic takes 0.24 mW.
* Hold repair without needless buffers. The 1,378 hold buffers take 0.03 mW.

Power plan of release 1.6
-------------------------

Release 1.6 is the next full mask set of both IHP levels. It carries release 1.5's
function in the sources and must reach at most 7.6 mW (``frame_builder``) and 9.4 mW
(``frame_builder_bw10``) on the workload (``func``, typical corner), against 7.918 mW and
10.445 mW at release 1.5 (run make_release_1v5). Outline, pins, function and ID version 3
stay, and the LEF's size and pin shapes must equal release 1.5's.

Breakdown of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown comes from release 1.5's sign-off runs of both ECO levels (``make
power-breakdown``), with ``scripts/clock_branches.tcl`` for the taps and branches at the
slow corner and ``scripts/register_duty.py`` for the enable duty of every register group
that no clock gate serves. The duty is the share of the 322,086 clock edges of the RTL's
workload run after which a group holds a new value.

.. list-table:: Power by group and the clock network by role, release 1.5 (mW)
   :header-rows: 1

   * - Group or role
     - ``frame_builder``
     - ``frame_builder_bw10``
   * - Registers (sequential)
     - 2.805
     - 3.699
   * - of which registers that no gate serves
     - 1.935 (499 bits)
     - 2.605 (532 bits)
   * - SRAMs, logic, leakage
     - 1.730
     - 1.141
   * - Clock network
     - 3.383 (1,433 cells)
     - 5.605 (1,633 cells)
   * - Trunk
     - 0.271 (12)
     - 0.515 (16)
   * - Tap padding
     - 0.005 (3)
     - 0.033 (8)
   * - Branch buffers below the taps
     - 1.332 (292)
     - 2.000 (341)
   * - Branch padding
     - 0.712 (253)
     - 1.299 (362)
   * - Leaf buffers
     - 0.236 (730)
     - 0.410 (761)
   * - Clock gates
     - 0.215 (143)
     - 0.273 (145)
   * - Leaf nets, wire and sink pins
     - 0.612
     - 1.074

The ungated registers are mostly the lanes': the write and read pointers (160 bits)
change in 11.3% and 11.0% of the cycles (1.3% to 23% by lane), and the fill counts and
flags (112 bits) in 1.4%, though the FIFO events that move them (accept, write, pop) come in
11.9%. The frame arithmetic, configuration handshake, L1 transmitter and builder and AXI
registers change in under 0.3% of the cycles, the L1 receiver's pointers in 1.7% and the
output FIFO's count and slots in 9% to 17%. The mapper's select pipeline changes in 9.4%
of the cycles, but each stage holds a cell in 98.7%.

Branch padding, not tap padding, is where the clock network's delay cells go. The tap
pass pads each tap until its latest branch reaches the latest branch of the block, and
each branch is then padded up to that latest one. Below one tap the branches span 0.4 to
0.5 ns before padding, and the span does not come from distance: under the east tap of
``frame_builder_bw10`` the latency of a branch follows its gate's register count
(correlation 0.50) and not its distance from the tap (-0.26). Gates cloned to 114 to 126
registers have two buffer levels below the gate and are the latest branches (up to
2.37 ns before padding), gates of 28 to 62 registers have one and arrive 0.2 to 0.4 ns
earlier, and 212 of the derivative's 251 gate-branch delay cells sit under the east tap.
The SRAM clock pins take the rest (52 and 98 cells), because they hang on the tap's tree
and must lead their capture registers by 0.15 ns.

.. list-table:: Clock taps at the slow corner, release 1.5 (ns; branches of registers and gates, before padding)
   :header-rows: 1

   * - Tap
     - Tap latency, unpadded (padded)
     - Branch min, mean, max
     - Delay cells at the tap, below it
     - Latest sink
   * - ``frame_builder`` channel 1
     - 0.882 (0.882)
     - 1.532, 1.908, 2.093
     - 0, 40
     - 2.297
   * - ``frame_builder`` channel 2
     - 1.001 (1.001)
     - 1.672, 2.035, 2.306
     - 0, 36
     - 2.320
   * - ``frame_builder`` east
     - 0.721 (0.721)
     - 1.707, 1.893, 2.157
     - 0, 147
     - 2.331
   * - ``frame_builder`` axi_aclk
     - 0.437 (1.128)
     - 0.936, 1.376, 1.475
     - 3, 30
     - 2.294
   * - derivative channel 0
     - 1.156 (1.327)
     - 1.810, 2.092, 2.262
     - 1, 29
     - 2.615
   * - derivative channel 1
     - 0.985 (1.282)
     - 1.659, 1.895, 2.061
     - 1, 26
     - 2.530
   * - derivative channel 2
     - 0.973 (1.278)
     - 1.636, 1.932, 2.184
     - 1, 29
     - 2.540
   * - derivative channel 3
     - 1.091 (1.250)
     - 1.766, 2.040, 2.274
     - 1, 28
     - 2.472
   * - derivative east
     - 0.773 (0.773)
     - 1.844, 1.975, 2.368
     - 0, 220
     - 2.559
   * - derivative axi_aclk
     - 0.332 (1.237)
     - 0.841, 1.271, 1.331
     - 4, 30
     - 2.499

Levers
~~~~~~

Each saving is estimated from release 1.5's breakdown: a register's own power scaled by the
share of cycles its gate stays closed, and a delay cell at its level's mean (2.8 and 3.6 uW).
The first run's clock tree stage then gives the figures with the new netlist's workload
activity (below).

.. list-table::
   :header-rows: 1

   * - Lever
     - Change
     - Estimated saving, ``frame_builder`` / derivative (mW)
   * - Lanes gated
     - Each lane's write pointer behind a gate enabled by the write, its read pointer by the
       pop, and its fill count and three flags by an accept, write or pop or the first cycle
       after reset (272 bits in all)
     - 0.91 / 1.15
   * - Other groups gated
     - One gate each for the frame arithmetic's sequence registers, the commit handshake, the
       error flags, the mapper's underflow flags, the L1 transmitter's read sequence and its
       output data, the L1 receiver's pointers, the output FIFO's count and slots, the L1
       builder's control and the AXI handshake and commit registers (141 bits, derivative 143)
     - 0.56 / 0.71
   * - New gates' cost
     - 35 gates, and 1.4 to 1.7 delay cells for each, as release 1.5's gates take
     - -0.20 / -0.30
   * - Gates of at most 64 registers (48 after the clock tree stage)
     - ``CLOCK_GATE_MAX_SINKS`` from 128 to 64, so that no gate's tree has more than one level
       above its leaves. In the derivative the latest branch (2.37 ns, east tap) comes up to
       0.15 ns earlier, but channel 2's latest branch follows at 2.30 ns, so the latest moves by
       0.07 ns at most. In ``frame_builder`` the latest branch is channel 2's (2.31 ns), whose
       gates are all below 64 registers, so nothing moves there.
     - 0 / 0.13
   * - Derivative's channel taps by geometry
     - Pair points on the strip (next section) in place of the channel taps' delay cells
     - -0.05 (four delay cells against about 1,000 um of clock wire and two trunk buffers)
   * - Sum
     - 
     - 1.27 / 1.64, giving about 6.65 mW and 8.8 mW against 7.6 and 9.4

The first run's clock tree stage judged the levers with the new netlist's workload activity
(``make power-cts``: the breakdown on the clock tree database with global-route parasitics,
the registers', gates' and SRAMs' activity from an RTL run of the workload by
``scripts/rtl_activity.py``). On release 1.5's sign-off runs that activity gives sign-off's
clock and register power within 1% (0.4% and 0.8% on ``frame_builder``). The logic's power
is propagated there and overstated, so the sums below take release 1.5's logic figure.

.. list-table:: Power at the clock tree stage of release 1.6 (mW; run dev16)
   :header-rows: 1

   * - Group
     - ``frame_builder`` (release 1.5)
     - Derivative (release 1.5)
   * - Clock network
     - 2.947 (3.383)
     - 4.546 (5.605)
   * - of which branch padding, cells
     - 0.547, 198 (0.712, 253)
     - 0.884, 257 (1.299, 362)
   * - Registers
     - 1.345 (2.805)
     - 1.892 (3.699)
   * - SRAMs
     - 1.479 (1.480)
     - 0.791 (0.793)
   * - Logic, release 1.5's
     - 0.25
     - 0.35
   * - Sum, against the goal
     - 6.02, against 7.6
     - 7.58, against 9.4

The clock tree stage also showed two faults of the flow, fixed before routing. The tree builder
hangs SRAM clock pins on the same buffers as clock gates, and the sizing step took such a
buffer for a leaf and gave it drive 2. Once the balance step put delay cells in front of the
SRAM pins and the net was routed again, the buffer drove 0.18 pF across 660 um of channel with
0.58 ns of slew, and its gates became the latest branches by 0.44 ns. A buffer that drives an
SRAM clock pin now takes the branch sizes. Gates of 49 to 64 registers were then still the
latest branches of both levels, 0.05 to 0.2 ns after gates of 48 or fewer (which have one
buffer level fewer below the gate), so the gate limit is 48. With both, the latest branch
before padding is 2.230 ns (``frame_builder``) and 2.263 ns (derivative), against 2.242 and
2.481 ns in release 1.5's runs.

Every new gate is an ``fb_clock_gate`` with ``scan_en`` as its test enable, like the block's
other gates, so the gated clocks run in shift and follow their enables in capture. Each
enable is high in every cycle in which a register of its group would load a new value,
which the table below argues for each gate, so the gated RTL equals release 1.5's at every
port in every cycle. ``make compare-release`` runs release 1.5's RTL (commit 611f2c4 with its
RTL patch) in lockstep with the current RTL on every run of the bench on both levels, the
resets from a random start and the reset sweeps among them.

.. list-table:: New clock gates
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Why the registers hold while it is low
   * - ``fb_lane`` ``u_write_gate``, ``u_read_gate``
     - Write pointer, read pointer (10 bits each)
     - Write (``input_valid``), pop
     - They only count those events.
   * - ``fb_lane`` ``u_fill_gate``
     - Fill count, ``lane_ready``, ``holds_cell``, ``holds_two`` (14)
     - Accept, write or pop, or the first cycle after reset (``settled`` low)
     - With none of the three the count holds, and the flags were formed in the previous
       cycle from the same count with no accept, since that cycle's accept is this cycle's
       write. Their reset values are not such values, hence the first cycle.
   * - ``fb_frame_calc`` ``u_control_gate``
     - State, step, group, PLP, counts, error, done (32)
     - Start, a state other than idle, or ``done``
     - In idle with no start every step signal is low.
   * - ``fb_config`` ``u_handshake_gate``
     - Commit state, confirmation and watch counts, result, cause (14)
     - Request seen, a state other than idle, or the count not zero
     - Idle with no request only clears the count.
   * - ``fb_config`` ``u_error_gate``
     - ERRORS and the lanes' UNDERFLOW bits (11)
     - Accept or any error input
     - The flags only collect their inputs.
   * - ``fb_mapper`` ``u_underflow_gate``
     - Underflow flags (9)
     - A segment lane without a cell, or the flag set
     - Otherwise each flag's next value is 0, and all are 0 once the flag is.
   * - ``fb_l1_tx`` ``u_sequence_gate``
     - Read sequence, entry flags, pointers (13)
     - Stream start, a read, a word taken in, a pop
     - Each register moves only on one of these.
   * - ``fb_l1_tx`` ``u_data_gate``
     - ``l1_tx_data`` (32)
     - A load with the head entry or the output valid
     - With both empty the register already holds the head entry's word, because the last
       load took it, a write to that entry sets its flag, the head moves only on a pop, and
       the entries and the register reset alike. The assertion ``data_holds_head`` checks it
       in every run. ``l1_tx_valid`` and ``l1_tx_last`` keep the one multiplexer from
       ``l1_tx_ready``.
   * - ``fb_l1_rx`` ``u_pointer_gate``
     - Slots and claim count (10)
     - Accept, pop or the pop a cycle ago
     - Each moves only on one of these.
   * - ``fb_cell_out`` ``u_count_gate``
     - Count and slots (7, derivative 9)
     - Store or a take from storage
     - Each moves only on one of these.
   * - ``fb_l1_builder`` ``u_control_gate``
     - State, page complete (4)
     - Restart or a state other than idle
     - Idle holds without a restart.
   * - ``fb_axi_regs`` ``u_handshake_gate``
     - Ready, BVALID, BRESP, RVALID (5)
     - Any valid, ready or response high
     - With all low every next value is low.
   * - ``fb_axi_regs`` ``u_commit_gate``
     - BUSY, request, outcome armed, own commit (4)
     - BUSY, its next value, the acknowledge or any of the three flags
     - With all low every next value is low.

The registers that stay without a gate, and why (87 bits and 0.343 mW in ``frame_builder``,
118 bits in the derivative, from the power breakdown of run make_release_1v6a):

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits, ``frame_builder`` / derivative
     - Change duty on the workload
     - Reason
   * - Mapper select pipeline and its first, last, frame and final-L1 flags
     - 45 / 60
     - 9.4% (a stage holds a cell in 98.7%)
     - An enable would be open in 98.7% of the cycles. One on a change of source would
       compare the decision loop's result, the block's critical path.
   * - Mapper ``outstanding``
     - 3 / 3
     - 9.4%
     - Its enable would be the decision loop's issue against the output's take.
   * - Lane ``input_valid`` and ``settled`` (synthesis keeps one ``settled``), the derivative's
       bank bits
     - 9 / 25
     - 1.1% and 11%
     - One or two bits a lane. A gate and its delay cell take about 4 uW, more than the
       register saves.
   * - Mapper state, ``stream_allowed``, ``error_l1_sync``
     - 6 / 6
     - under 0.01%
     - The state machine has no enable of its own, and the three groups are one to four bits.
   * - L1 transmitter ``l1_tx_valid``, ``l1_tx_last``, page flags, pending read
     - 6 / 6
     - under 0.01%
     - ``l1_tx_ready`` must reach the output flags through one multiplexer, and the others
       are single flags that follow a pulse.
   * - Output ``cell_valid``; L1 receiver ``offered``, ``ready_seen``, ``l1_rx_ready``
     - 4 / 4
     - 0.07% to 1.7%
     - Single flags at the ports or following a pulse.
   * - AXI reset settle count
     - 2 / 2
     - 0.001%
     - Two bits that must count after reset.
   * - Synchronizers (core and AXI resets, commit crossings)
     - 12 / 12
     - under 0.01%
     - A synchronizer must sample every edge.

Clock structure of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels keep the trunk from the south pin to mid-height and the east tap. In the
derivative the channel taps are balanced by geometry: from mid-height the trunk also
branches to two pair points on the strip, at the mean height of channels 0 and 1 and of
channels 2 and 3, and each pair point feeds its two channel taps over runs of equal length.
The four channel taps share one x, the mean of their sinks' centres. The outer channels keep
the route they had, so the latest tap is not delayed, and the inner ones get about 500 um
of wire and one trunk buffer more in place of their delay cells. This is no saving in power
(the four delay cells take 0.017 mW, the added wire about 0.05 mW), but the taps then agree
at every corner without delay cells of their own. The tap pass still pads a tap whose latest
branch is earlier than the block's latest, since the trees below the taps differ by up to
0.14 ns. A branch point moved east, or the east logic moved to even out the taps, would not
touch the branch padding either, so we keep the east region's placement, and with it the
frame arithmetic's paths (next subsection).

In both levels a clock gate takes at most 48 registers (``CLOCK_GATE_MAX_SINKS``; 64 in the
plan as reviewed, 48 after its clock tree stage, above). That removes the deepest branches,
which every other branch is padded to. It adds about 40 clones a level, each taking the
original's enable, at about 1.9 uW each. The tap and branch padding of ``flow/clock_balance.tcl`` stays as it is.

Timing and insertion
~~~~~~~~~~~~~~~~~~~~

The derivative's ten worst setup paths at slow end in the frame arithmetic's remainder
(+0.16 to +0.32 ns at release 1.4, +0.109 ns worst at release 1.5). The east logic does not
move, and the frame arithmetic's sequence registers (``plp``, ``step``, ``state``) start
these paths from a gated clock that is padded to the same latency as the free one, so the
paths should not lengthen. ``make worst-paths`` on the release 1.6 layouts goes into the
record.

The derivative's worst insertion at slow must be at most 2.5 ns, 0.2 ns inside the
specification's 2.7 ns, as the own clock tree check measures it on sign-off's RC. At release
1.5 it is 2.615 ns, in channel 0, with the latest branch before padding at 2.37 ns under the
east tap. With gates of at most 64 registers the latest branch should come about 0.15 ns
earlier, but channel 2's latest branch follows at 2.30 ns and the channel taps' own delay cells
set the worst sinks (channel 0's one cell gave 0.171 ns where 0.106 ns was needed), so the
estimate is 2.49 to 2.56 ns, and the clock tree stage decides. ``frame_builder`` stays within
2.7 ns and 0.6 ns, and the record gives its change.

Most new enables start at registers near their gates. Some come from ports or from far away:
``lane_valid`` into each fill gate, ``cell_ready`` into the error and count gates, the AXI
valids into the AXI handshake gate, and the mapper's pop into every lane's read gate, up to
2 mm. They are timed like every path (sign-off's setup, hold and clock-gating checks at both
corners), at a gate clock pin that is earlier than the registers that the port budgets count
from, and hold at fast is repaired on them to the locked 0.05 ns. ``make worst-paths`` on the
layouts lists the worst of them.

The spare sets are placed anew on both layouts with release 1.4's plan, so that every
register has a whole set within 200 um.

ECO on the routed database
--------------------------

Placement repairs slew and capacitance on estimated wires, and a few nets that detailed
routing takes around the SRAM rows come out longer. A scripted stage (``make eco``)
therefore reads the routed layout's own extraction, sizes up the driver of every pin
above 85% of its slew or capacitance limit, legalizes only the resized cells, and
routes again only the nets that changed. It writes a flow variant of its own, which
sign-off, the checks on the routed layout and the hand-off views read. The RTL and the
earlier stages are not touched, so make rebuilds the same database under it.

From release 1.4 the ECO also repairs setup by cell sizing and hold by delay buffers, on
sign-off's corner parasitics (next section), and leaves the spare cells alone.

Timing in the flow as sign-off times it
---------------------------------------

Up to release 1.3 every stage of the flow timed both corners on nominal RC, while sign-off
times the slow corner with max RC and the fast corner with min RC. The kit's extraction rules
are nominal, and sign-off takes max and min RC as the nominal extraction with every wire
capacitance times 1.12 and 0.88, resistance as extracted. On the derivative the flow's setup
slack at slow was 0.231 to 0.410 ns above sign-off's on the ten worst endpoints, and hold
repair never saw min RC, which left hold at fast at +0.027 ns (derivative) and +0.037 ns.

From release 1.4 the flow times each corner as sign-off does, in every stage that repairs or
reports timing (``flow/layer_rc.tcl``, read whenever a stage loads the design):

* Estimates. Placement, clock tree and global route take the fitted layer and wire values
  with capacitance times 1.12 at the slow corner and 0.88 at the fast corner.
* Extraction. The final report of each variant and the ECO extract with the same rules file
  and the technology LEF's cut resistances, copy the SPEF for each corner with its
  capacitance unit scaled, and read each copy for its corner: sign-off's own corner SPEFs.
  The SPEFs are read before the SDC, so that port budgets count from the mean clock arrival
  on the extracted tree, and again after it, in sign-off's order.
* Analysis. On-chip variation, so that clock reconvergence pessimism is removed, with
  recovery, removal and clock-gating checks, as sign-off sets them.

Detailed routing itself repairs nothing. Its result is timed by the final report, whose worst
slack per corner goes to ``reports/.../6_corner_slack.rpt``. Detailed placement repairs nothing
either; ORFS reads the platform's own layer values there after every hook, so its metrics report
is on those values and is not used. The project's clock tree check times each corner on the
same corner SPEFs.

Repair margins
~~~~~~~~~~~~~~

Both levels take the same margins.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Setting, stage
     - Value
     - Reason
   * - ``SETUP_SLACK_MARGIN``, placement, clock tree and global route
     - 0.05 ns
     - Placement and global-route estimates miss the detours that detailed routing takes round
       the SRAM rows; the ECO takes the rest on extracted wires.
   * - ``HOLD_SLACK_MARGIN``, clock tree and global route
     - 0.1 ns
     - The SRAM data inputs hold for up to 0.88 ns at slow and routed parasitics took up to
       0.05 ns from such paths after global route (run dev1 of release 1.4: hold at fast 0.046 and
       0.049 ns after detailed routing, against 0.1 ns at global route).
   * - ``CAP_MARGIN``, ``SLEW_MARGIN``, placement
     - 50%
     - Nets between the two channels route round the lane SRAMs, on Metal5 over them, and the
       estimate sees a straight line through the macros.
   * - ``ECO_CAP_MARGIN``, ``ECO_SLEW_MARGIN``, ECO
     - 15%
     - A pin over 85% of its limit has its driver sized up. The ECO now sees sign-off's
       capacitance, so the margin covers only the nets that are routed again after sizing; it is
       the margin with which releases 1.2 and 1.3 passed sign-off's electrical check.
   * - ``ECO_SETUP_MARGIN``, ECO
     - 0.05 ns
     - Derived from the measured residual below: ten times the largest setup residual, rounded up
       to the placement margin.
   * - ``ECO_HOLD_MARGIN``, ECO
     - 0.1 ns
     - The hold goal of 0.05 ns plus ten times the largest hold residual below, rounded up.

The residual is what the ECO cannot see when it repairs: the new buffers' nets have no wire
yet, and the nets of resized and new cells are routed again afterwards. We measured it as the
change in worst slack at each corner between the ECO's own timing after its repair and the final
extraction of the same variant. In run dev1 of release 1.4 (the layout that make_release_1v4
rebuilt) it was +0.0023 ns (setup at slow) and -0.0047 ns (hold at fast) on ``frame_builder``,
and +0.0008 ns and -0.0022 ns on the derivative. The derivative's ECO setup margin of 0.6 ns,
which covered the nominal-to-max-RC gap of release 1.3, is replaced by the 0.05 ns above.

Spare cells
-----------

Release 1.4 is a tape-out base: the next fix of the function is to be a change of the metal
and via masks alone, made from spare cells that the base already holds.

Fixes and what they take
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fix
     - Cells
   * - A register bit or a flag with its set and clear
     - One register of the design's own type, and next = set | (q & ~clear): an inverter on
       clear and an AOI21 with an inverter, or an OAI21.
   * - An address decode of three to five bits
     - A NAND3 and a NOR2 (or NOR3 and NAND2), inverters for the polarity of single bits.
   * - A compare of a few bits
     - An XOR2 or XNOR2 per bit, joined by NOR2 or NAND2.
   * - A multiplexer into a read path
     - A MUX2.
   * - An inverted or gated control
     - An inverter, a NAND2 or NOR2 with the enable, a buffer to drive a longer net.

One set carries one such fix. A fix that is larger takes the next set, and every register has
more than one set in reach in most of the core (the table below).

Contents of one set
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - Register bits or a flag; the scan flop with active-low asynchronous reset that every
       register of the function is (5,292 in ``frame_builder``, 5,395 in the derivative)
   * - ``sg13g2_mux2_1``
     - 1
     - A multiplexer into a read path
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - A compare of two bits
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Decode, gating, joining compares
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - Decode of three bits
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - Set and clear logic
   * - ``sg13g2_inv_1``
     - 2
     - Polarity, inverted controls
   * - ``sg13g2_buf_4``
     - 1
     - Drive for a longer net or a larger fanout
   * - ``sg13g2_tielo``
     - 5
     - Ties for the 40 inputs, at most 8 on each

Logic cells take drive 1, the size of most of the design's logic, so that a spare drops into a
path without changing its load, and the buffer takes drive 4 for a net that crosses a region.
A set is 16 cells and 5 tie cells, 79.7 um of row in three abutting rows of about 27 um.

Ties, outputs and the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare, the registers' clock, reset, scan enable and scan input among them, is
tied low through its own set's tie cells, and every output is left unconnected. A spare
register is thus held in reset with its clock low, and no spare switches. Spares and their tie
nets are placed FIRM and marked do-not-touch, so that no later stage (repair, clock tree, hold
repair, the ECO) moves, sizes, removes or buffers through them.

Spare registers stand outside the scan chains. The chains keep only function registers, so
in release 1.4 their lengths, the shift test and the tester's patterns stay those of release
1.3, and a tied spare adds no untestable cell to a chain. An ECO that uses a spare register
makes it a function register: the chain that it joins grows by one, and the shift test and
any pattern set for that chain take the new length (in release 1.5, one chain of each level).
Such an ECO:

* connects its clock to the nearest leaf net of the register's clock domain, the output of a
  leaf buffer of the tree with fewer than 8 loads (Liberty's fanout limit, which sign-off holds
  on clocks too), or to the nearest leaf with room, and then repeats the clock tree check;
* connects its reset to the reset net of the same domain's nearest function register;
* stitches it into the nearest chain of the same clock: its scan input from a chain register's
  output and that register's former successor's scan input from the spare's output, its scan
  enable to the scan-enable net; the scan shift check then counts it among the chain.

Spread and count
~~~~~~~~~~~~~~~~

Every register of the function has a complete set within 200 um (Manhattan, register centre to
the centre of each cell of the set). A flow stage (``flow/spares.tcl``, after global placement
and the scan chains) finds the registers and the rows by query, covers the registers greedily
with set centres on a 10 um grid within 160 um of each register, and places each set on free
legal sites in three abutting rows nearest its centre. The 40 um left of the 200 um take the
set's own width and height and the registers' moves in legalization. The spare check
(``make check-spares``) reads the final layout for the coverage, the contents of each set, the
ties and the unloaded outputs, and misses on a copy with one set removed.

.. list-table:: Sets in reach of each region's registers (run dev1 of release 1.4)
   :header-rows: 1

   * - Region
     - ``frame_builder``
     - Derivative
   * - Lane channels (each of the eight lanes)
     - 6 to 12
     - 7 to 11
   * - Mapper
     - 34
     - 27
   * - Output stage
     - 3
     - 4
   * - Frame arithmetic
     - 23
     - 25
   * - Frame layout store
     - 26
     - 29
   * - L1 builder, L1 receiver, L1 transmitter
     - 15, 7, 6
     - 14, 8, 7
   * - Configuration and AXI registers
     - 19, 8
     - 19, 9

.. list-table:: Totals (run dev1 of release 1.4)
   :header-rows: 1

   * - Level
     - Sets
     - Cells
     - Area
     - Share of standard-cell area
   * - ``frame_builder``
     - 57
     - 1,197
     - 17,168 um2
     - 3.23% of 532,190 um2
   * - Derivative
     - 64
     - 1,344
     - 19,276 um2
     - 3.36% of 573,120 um2

The standard-cell area is sign-off's ``cell_area_um2``, spares included. The spares add
leakage only; the workload power of each level is given in the README with its run.

Release 1.5 on the spares
-------------------------

Release 1.5 adds ``ERRORS[2]`` STALL and ID version 3 (interface specification,
Registers) to both IHP levels as a change of the metal and via masks alone. The base is release
1.4's final database of each level (the ``eco`` variant's ``6_final.odb``), which ``make``
still builds byte for byte from the committed sources. The RTL, testbench and model changes
are patches in ``eco/eco2``, applied to a copy under ``build/eco2/tree``; the ECO stage
(``eco/eco2/eco2.tcl``, ``make eco2 ECO2_LEVEL=...``) connects spare cells of the base and
routes again, in a flow variant of its own (``eco2``).

Logic
~~~~~

In the patched RTL, STALL is bit 2 of ``fb_config``'s ``errors`` register, with the set
``cell_valid & ~cell_ready & ~cell_first`` and the rule of the other flags, and the read
multiplexer returns it at ERRORS and version 3 at ID. On the spares:

* set = NOR3(~cell_valid, cell_ready, cell_first), with an inverter on ``cell_valid``, in a
  set next to the output stage whose ports it reads; that set's buffer (``sg13g2_buf_4``)
  drives the set term to the flag;
* next = set | (STALL & ~accept) = INV(AOI21(STALL, ~accept, set)), where ~accept is the
  net that already selects the clear of the other ERRORS flags;
* STALL is a spare ``sg13g2_sdfrbpq_1`` on the core reset, so a core reset clears it and
  it is 0 while CORE_RESET is high;
* ``read_value[2]`` becomes NAND2(INV(old read_value[2]), NAND3(word 5, ~core_reset,
  STALL)): the AXI side's own decode of address word 5 and its own view of the core reset,
  which gate the other ERRORS bits, so the read has the timing that the interface
  specification states for ERRORS;
* ``read_value[8]`` becomes INV(NOR2(old read_value[8], word 0)): bit 8 of ID, 1 for
  version 3 (bit 9 is already 1). The inverter is a second NOR2 whose other input stays on
  its tie.

The read-data registers load only through the read clock gate, whose enable is the address
handshake, and their D inputs are the read multiplexer's outputs, so the new terms act only
in the handshake cycle, as the old ones do. Where the read value reaches its register through
buffers that drive a long wire (``frame_builder``'s bits 2 and 8), the new term joins it at
the first buffer's input, next to the multiplexer, and the buffers still drive the wire.

These are 11 cells in two sets. The set next to the output stage gives its inverter, NOR3 and
buffer and keeps 13 cells free, its two registers among them. The set next to the AXI side
gives the AOI21, two inverters, a register, the NAND3, a NAND2 and two NOR2s and keeps 8
cells free, among them its second register. Every new net but the set term stays inside
one region, and the set term is driven by a drive-4 buffer.

Choice by query
~~~~~~~~~~~~~~~

``eco/eco2/plan.py`` reads the level's final netlist and states each function that a spare
reads over ports and registers: ``cell_valid``, ``cell_ready`` and ``cell_first`` by their
ports, ~accept as the D input of the UNDERFLOW register with that register at 1 and its
source at 0, the address decodes over ``s_axi_araddr[11:2]``, ~core_reset as the inverse of
the AXI side's core-reset synchronizer, the read values as the D inputs of
``s_axi_rdata[2]`` and ``s_axi_rdata[8]``, the core reset and scan enable as those of the
UNDERFLOW register. Simulation over 4,096 patterns (a quarter of them at address word 0, a
quarter at word 5) proposes nets, and ABC's ``cec`` proves each one equal to its function;
only proved nets are used. The stage reads the base's extraction at both corners, timed as
sign-off times it, and then takes:

* for the set term, the free set nearest the mean of the drivers of the three port nets; for
  the flag and the read path, the free set nearest the mean of the drivers of the nets that
  they read (~accept, the decodes, ~core_reset, the read values);
* for each input, the proved net nearest the cell, nets on a port last;
* for the register's clock, the nearest leaf of ``clk`` (a net of the tree reached from the
  port through buffers alone, driving register clock pins) with fewer than 8 loads, measured
  to its nearest pin and at most 300 um away, on which the base leaves at least 0.3 ns of
  setup slack on the paths that the leaf's registers launch (at slow) and 0.1 ns of hold
  slack on those that they capture (at fast), the hold goal and 0.05 ns for the delay that
  the new load adds; a leaf buffer below drive 4 takes no stub over 100 um. A first trial on
  the derivative took the nearest leaf, an ``sg13g2_buf_2`` 210 um away: 187 ps of clock
  slew at typical (sign-off's limit is 150 ps) and 45 ps of hold lost on its registers;
* for the reset and scan enable, the nearest net of their buffer trees with fewer than 8
  loads;
* for the chain, the nearest register on a leaf of ``clk``, other than a synchronizer stage,
  whose output reaches exactly one scan input and whose output pin has at least 0.5 ns of
  setup slack at slow: STALL takes that input's net as its scan input, and the register that
  followed takes STALL. The chain, a chain that shifts on ``clk``, grows by one register; no
  other register changes place in it, and each synchronizer stage still feeds only the next.

A spare tie whose every load now carries the new logic keeps its place with its output open,
as the spares' outputs are, and its net is removed.

.. list-table:: Spares and nets of release 1.5 (``make eco2``, run eco2_dev1)
   :header-rows: 1
   :widths: 24 38 38

   * - Role
     - ``frame_builder``
     - Derivative
   * - Set term, flag and read path
     - set 041 (24.0 um from its anchor), set 004 (85.1 um)
     - set 042 (32.2 um), set 012 (60.7 um)
   * - ``cell_valid``, ``cell_ready``, ``cell_first``
     - ``net12149``, ``net2345``, ``net2741``
     - ``net4778``, ``net4377``, ``net4773``
   * - ~accept; word 5, ~core_reset, word 0
     - ``_01409_``; ``_01784_``, ``_00448_``, ``_01590_``
     - ``_02236_``; ``_02637_``, ``net12422``, ``_02433_``
   * - Where bits 2 and 8 join
     - inputs of the wire buffers ``wire9424`` and ``wire12042``, on
       ``u_axi_regs.read_value[2]`` and ``[8]``
     - D inputs of ``s_axi_rdata[2]`` and ``[8]`` (no wire buffer)
   * - Clock leaf (loads before, driver), stub to its nearest pin
     - ``clknet_5_11_0_clk_branch_east_net_1_regs`` (7, ``sg13g2_buf_8``), 180.5 um
     - ``clknet_4_7__leaf_clk_branch_east_net_1_regs`` (3, ``sg13g2_buf_8``), 244.7 um;
       two nearer leaves passed over (0.161 ns of setup; a drive-2 buffer)
   * - Reset, scan enable
     - ``net8337``, ``net10108``
     - ``net11749``, ``net13281``
   * - Chain position
     - chain 10, after ``u_frame_calc.plp[0]``, before ``u_layout.next_layout[988]``
     - chain 9, after ``u_frame_calc.group[0]``, before ``u_layout.next_layout[1001]``
   * - Nets with new or changed pins
     - 11 new, 21 changed (9 function nets, the clock leaf, reset, scan enable, the chain
       net and 8 tie nets that lost loads); no tie left without a load
     - the same counts

Routing and masks
~~~~~~~~~~~~~~~~~

The stage saves a database after each step: connection, incremental global route (the
edits are made while global routing tracks them, and the changed nets lose their wires),
detailed route, antenna check. A diode would be a new cell, so the stage stops on any antenna
violation, and the plan keeps the new nets short instead: a first plan that took one set next
to the read-data registers, 400 um from the decodes that it read, left three nets over the
cumulative area ratio of 200 (up to 348 on Metal4), and OpenROAD's jumper repair on the global
routes found none of them. Two other repairs were tried on a database that left one net over
the ratio and not kept: lowering the routing layers of that net stops at its old guides
(DRT-0155), and routing it again on Metal3 to Metal5 alone left seven routing violations
after three hours. With the sets next to the nets that they read, no net violates. No cell is added, removed, moved or resized, ties
included; the stage compares every instance's master, place, orientation and status with the
base and stops otherwise. The detailed router may move wires of neighbouring nets on Metal2 to
Metal5. Cells, contacts, TopMetal1 and TopMetal2 stay as they are, and the layer-by-layer
comparison of the GDS (``make eco2-masks``) lists the metal and via layers that change.
The ECO levels' ceiling of 600 nets routed again was set from run eco2_dev1's own counts (441
and 454), after that run, so it bounds that run rather than the plan. A ceiling meant to hold a
plan is derived from the plan before the run that it judges.

Release 1.1's function
----------------------

Release 1.1 added the per-lane underflow flags (``ERRORS[15:8]``) and ID version 2 as a
functional ECO on the routed database of release 1.0 (commit fcd4ade, whose ``eco/eco1``
holds the patches and the ECO stage). The change touched three units. The mapper has one
flop a lane (``error_underflow_lane``), set under the same condition as
``error_underflow`` for the lane it waits for. ``fb_config`` has eight sticky flags with
the accept and reset rule of the existing ones, and the AXI read multiplexer returns them
and the new version. No port, clock, SRAM, outline or pin changed.

From release 1.2 on, that RTL change is part of ``rtl/``, and ``tb/`` and ``tests/cases``
are release 1.1's. The flow builds the whole block from these sources, with no ECO stage
for the function.

RTL freeze
----------

The RTL was frozen at commit 3d8761e, after the first routed layout and full sign-off
run called for no RTL change, and release 1.1's change was folded into it for release
1.2. The bench then covered 100% of the RTL's lines and 99.8%
of its branches. A later RTL change needs a reason from a report, a review or a failing
test.


The 10 MHz derivative
---------------------

``frame_builder_bw10`` is the same block for the 10 MHz channel, whose sample rate is
80/7 MHz, so its core clock is eleven times that, 125.714 MHz. It is a second IHP level
beside ``frame_builder``, which stays as released. It has the same function, ports, pin
sides, modes, scan chains and cycle-count targets. Clocks, port budgets, lane memories,
floorplan and outline are its own. There is no sky130 level for it.

Requirements
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``frame_builder``
     - ``frame_builder_bw10``
   * - ``clk``, ``axi_aclk`` (func)
     - 9.943, 19.886 ns
     - 7.954, 15.908 ns (125.714, 62.857 MHz)
   * - Outside delay, ``lane_*``, ``cell_*``, ``l1_*``, ``s_axi_*`` (func, in and out)
     - 4.0, 4.5, 5.4, 9.0 ns
     - 3.2, 3.6, 4.32, 7.2 ns, each neighbour keeping its share of the period
   * - Shift
     - 50 ns, 20 ns at every port
     - same
   * - Uncertainty, setup and hold
     - 0.3, 0.05 ns
     - same
   * - Symbol, L1 page, aspect
     - 27,999 cycles, 2,000 cycles, 1.386 to 1.414
     - same
   * - Workload power (func, typical)
     - 8.98 mW
     - 11.22 mW, the same energy per clock
   * - Cells at synthesis
     - at most 32,000
     - at most 36,000
   * - IR drop, layers
     - 2%, signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - same

Insertion delay (2.7 ns), skew (0.6 ns), hold at fast, decision to port (5 cycles), the
L1 deadline, full scan with clock gating in 16 chains, 1.4:1 at 52% starting
utilization, the pin edges and the TopMetal2 rule hold as for ``frame_builder``. The die
area joins the limits at RTL freeze.

One RTL
~~~~~~~

The define ``FB_BW10`` selects everything that differs: the lane memory wrapper, the
extra read stage in ``fb_lane``, ``fb_l1_rx`` and ``fb_mapper``, the fifth output slot
in ``fb_cell_out`` and the product clear in ``fb_frame_calc``. The derivative's design
file (``designs/frame_builder_bw10.json``) sets it, since the testbench cannot override
parameters, and its flow passes it to synthesis. Without the define the preprocessor
gives the text that release 1.2 synthesized. ``frame_builder``'s synthesized netlist then
differs from release 1.2's only in the source line numbers of its ``src`` attributes,
and its ``1_synth.odb`` is identical (SHA-1 ``d50cfec5``), so its layout and sign-off
stand.

Lane memories
~~~~~~~~~~~~~

At the slow corner ``RM_IHPSG13_2P_1024x32`` takes 7.30 to 7.71 ns from ``B_CLK`` to
``B_DOUT``, 8.10 ns with the 5% derate, which is more than the period before uncertainty
and setup. A lane must give one cell per clock while it is the source, and the 0.6 ns
skew limit leaves no room for useful skew, so the lanes need another organization of
their 1,024 cells. The kit offers:

.. list-table::
   :header-rows: 1

   * - Per lane
     - Macros in all
     - Read access, slow
     - Macro size (um)
     - Lane macro area
   * - 2 x ``RM_IHPSG13_2P_512x32``, banked on address parity, two-cycle read
     - 17
     - 6.45 to 6.86 ns
     - 685.49 x 219.77
     - 2.410 mm2
   * - 4 x ``RM_IHPSG13_2P_256x32``, single-cycle read
     - 33
     - 5.15 to 5.57 ns
     - 702.83 x 136.97
     - 3.080 mm2
   * - 1 x ``RM_IHPSG13_2P_1024x32`` (``frame_builder``)
     - 9
     - 7.30 to 7.71 ns
     - 685.49 x 385.37
     - 2.113 mm2

We take two 512x32 banks per lane with a two-cycle read:

* Timing. A banked read has two periods less uncertainty, 15.6 ns, for 7.2 ns of derated
  access, a 2:1 multiplexer and the capture setup. The 256x32 single-cycle read leaves
  7.65 - 5.85 = 1.8 ns for a 4:1 multiplexer, the capture setup (up to 0.6 ns) and skew
  between a macro and its capture register, and a lane's four 137 um tall banks would
  span 550 um.
* Area. 2.41 mm2 against 3.08 mm2 of macros, which with 52% utilization is about 1.3 mm2
  of die less.
* Floorplan. Sixteen banks fit two columns of eight rows facing four channels. Thirty-two
  256x32 banks in two columns would stand 32 x 136.97 / 2 = 2,192 um high, more than a
  1.4:1 core of about 2 mm.
* Power. Each access enables one macro in either organization. The 256x32 form has twice
  the macro periphery and twice the enable and address wiring.
* Latency. The two-cycle read takes the mapper pipeline's spare cycle, so decision to
  port becomes exactly 5 cycles, the limit, and no repeater stage is left for the lane
  read buses. The read data has 7.954 - 0.3 - 0.6 = 7.0 ns from the capture register beside
  the banks to the output FIFO in the east region, which is enough for 2 mm of buffered
  wire and the 11-way multiplexer. In the trial placement the longest such path runs
  2.0 mm (lane 6) and has +2.62 ns of slack at slow.

``make memory-table LEVEL=frame_builder_bw10`` gives the derivative's mapping from its
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Size (um)
     - Area (um2)
     - Count
     - Total (mm2)
   * - Lane FIFO 1024x32, two banks a lane
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650
     - 16
     - 2.4104
   * - L1 pages 256x32
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,267
     - 1
     - 0.0963
   * - Clock gate
     - sg13g2_slgcp_1
     - 8.16 x 3.78
     - 30.84
     - 109
     - 0.0034

Bank 0 holds the even addresses and bank 1 the odd ones, each addressed by bits 9 to 1.
A lane's FIFO reads consecutive addresses, so consecutive reads alternate between the
banks and a bank is read at most every other cycle, whatever the pop pattern. Writes
alternate the same way. A read and a write on one bank in one cycle go to the two ports
of the macro and never to one address, because a cell is read at least one cycle after
its write, as in ``frame_builder``.

The read timing is as follows, and the bank bit registered at edge 3 selects the data of
the bank that was read at edge 2:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``frame_builder`` (1024x32)
     - ``frame_builder_bw10`` (banked)
   * - 1
     - Pop registered in the mapper, read enable and address at the macro pins
     - same, enable only on the addressed bank
   * - 2
     - Macro samples the read
     - Macro samples the read, bank bit registered
   * - 3
     - Read data captured beside the macro
     - Bank bit registered again to select the data
   * - 4
     -
     - Read data captured beside the banks through the 2:1 multiplexer

The path from a bank's ``B_CLK`` to the capture register is a two-cycle path (setup 2,
hold 1 in the SDC). It is valid because the bank is not read at edge 3, so its output
holds from the access until edge 4, the capture register loads only at edge 4, and it
loads from the bank that was read. The wrapper asserts the three conditions in simulation
(``bank_read_alternates``, ``capture_two_after_read`` and ``capture_from_read_bank``), and
an SBY proof on ``fb_lane`` with free pops and resets shows them for every input sequence
(``make proof``). The proof fails, as it must, on a lane that captures a cycle early, on one
whose pointer steps by two and on a wrapper that selects the bank of the current address
(``make proof-fails``). With hold 1 the hold check stays at the edge of the read, where the
macro's clock-to-output alone meets it.

Mapper pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - D
     - 0
     - Decision loop, registered select and pop
   * - I
     - 1
     - Pop reaches the lane, bank read enable and address at the macro pins
   * - A
     - 2
     - Bank access
   * - B
     - 3
     - Bank access, second cycle
   * - M
     - 4
     - 11-way mux into the output FIFO
   * - O
     - 5
     - Output FIFO head register drives the port

A cell decided in cycle 0 is on ``cell_data`` after the fifth edge. Issue stops at six
cells between decision and port (``outstanding`` at most 5 before an issue), and the
output FIFO has five slots besides the head register, so a cell decided after a sink
stall reaches the port five cycles later and the FIFO never overflows. In steady state
five cells are ahead of each decision, so the stream runs at one cell per clock. The
select, first, last, frame and final-L1 flags pass one more register (stage B). L1
cells pass a second register in ``fb_l1_rx``, and the auxiliary and dummy generators
follow ``mux_select`` and ``mux_frame``, so every source reaches the multiplexer in
stage M. Pops and the lanes' fill counts keep their timing, so lane availability and
the in-flight pop count do not change.

Frame arithmetic and logic paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period shrinks by 1.989 ns. Release 1.2's sign-off report (run make_release_1v2,
func, slow) gives the paths that this makes fail:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 9.943 ns
     - Expected at 7.954 ns
     - Plan
   * - Lane SRAM read to capture register
     - +1.095 ns
     - -0.89 ns
     - Banked two-cycle read
   * - ``fb_l1_rx`` ready flop to ``fb_layout`` frame index (through ``full`` and ``frame_start``)
     - +1.319 ns
     - -0.67 ns
     - Judged at the trial placement, where the L1 buffer and the layout stand apart
   * - PLP index to the multiplier's product (through the PLP selection and the product clear)
     - +1.640 ns
     - -0.35 ns
     - Product cleared in every scan cycle
   * - Mapper decision loop
     - +1.951 ns
     - -0.04 ns
     - Placement, since the loop is not split
   * - Divider remainder
     - +2.09 ns
     - +0.10 ns
     - None

At the first placement (run bw10_place) the worst core path had +0.448 ns with ideal
clocks, on the divider and on the L1 buffer's path to the layout, and the product path no
longer reached the twenty worst. No further RTL change was needed. At the first sign-off
(run bw10_first) a clock gate's enable in the mapper, the divider and the L1 buffer's path
to the L1 builder missed by up to 0.398 ns, which the ECO's setup sizing recovers (below).

The worst frame arithmetic path is the multiplier's, not the divider's. Its product
register was cleared only in the scan cycle that finds the next PLP, so the 8-way
selection of the PLP's type fed the clear of all 39 product and multiplier bits. The
product is not read during the scan, so with ``FB_BW10`` it is cleared and the operands
are loaded in every scan cycle, and the last scan cycle loads the selected PLP. The
cycle counts do not change: the calculation takes 59 to 531 cycles (eight type-2 PLPs,
each with a second divide for its sub-slices), and with the commit handshake and the
page build up to 1,051 cycles of the 2,000-cycle L1 deadline, which counts in cycles.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside
   * - Lanes (``lane_*``)
     - 3.2 ns
     - 4.45 ns
   * - Cell stream (``cell_*``)
     - 3.6 ns
     - 4.05 ns
   * - L1 encoder (``l1_*``)
     - 4.32 ns
     - 3.33 ns
   * - AXI4-Lite (``s_axi_*``)
     - 7.2 ns
     - 8.41 ns

The inside budgets shrink by 20% like the period. Every L1 input and output stays
directly at a flop, with ``l1_tx_ready`` as the one mux level. In release 1.2 that path had
+1.917 ns, which becomes about +1.0 ns.

Floorplan
~~~~~~~~~

The outline follows the ``frame_builder`` rule: a 1.4:1 die, a core 42 sites and 5 rows
inside it, sized for 52% utilization of the macros and the synthesized cells less
ABC's buffers. The macros take 16 x 0.15065 + 0.0963 = 2.5067 mm2. The first synthesis
(commit 007abef) gave 16,456 cells with the 17 macros, 15,390 of them without ABC's
buffers, 5,395 registers and 109 clock gates, and 0.3565 mm2 of cells less buffers. The
core therefore needs 2.8632 / 0.52 = 5.506 mm2, and a 1.4:1 die solves on the site and row
grids to:

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size
   * - Die
     - 0, 0
     - 2,822.88, 2,014.74
     - 5.687 mm2, 1.4011:1
   * - Core
     - 20.16, 18.90
     - 2,802.72, 1,995.84
     - 5.501 mm2, 52.05% utilization at the floorplan

The freeze netlist fixes these numbers. The planned size is the first synthesis's, about
16,500 cells at synthesis against the ceiling of 36,000, and about 25,000 placed cells
once the clock tree, hold buffers and repair are in, judged from ``frame_builder``'s
ratio.

The sixteen banks stand in two columns flush with the core's west edge, ten sites
apart, in eight rows. From the south: row 0 (MX), channel 0, row 1 (R0), row 2 (MX),
channel 1, row 3 (R0), row 4 (MX), channel 2, row 5 (R0), row 6 (MX), channel 3,
row 7 (R0). Every pin edge faces a channel, rows 0 and 7 are flush with the core's
edges and the other rows stand back to back in pairs, 2 um apart as in ``frame_builder``. Channel ``k`` serves lanes ``2k``
(west column) and ``2k+1`` (east column), with bank 0 of each below it and bank 1 above
it, so a lane's two banks face each other across 1,371 um of channel and its capture
multiplexer sits between their pins.

::

  +-----------------+-----------------+--------------------+
  | lane 6 bank 1   | lane 7 bank 1   | L1 SRAM (R0)       |
  |   channel 3: lanes 6 and 7        | L1 builder, tx, rx |
  | lane 6 bank 0   | lane 7 bank 0   | frame calc, layout |
  | lane 4 bank 1   | lane 5 bank 1   |                    |
  |   channel 2: lanes 4 and 5        |                    |
  | lane 4 bank 0   | lane 5 bank 0   | mapper, cell out   |-> east: cell_*
  | lane 2 bank 1   | lane 3 bank 1   |                    |
  |   channel 1: lanes 2 and 3        |                    |
  | lane 2 bank 0   | lane 3 bank 0   | config             |
  | lane 0 bank 1   | lane 1 bank 1   |                    |
  |   channel 0: lanes 0 and 1        | AXI slave, shadow  |
  | lane 0 bank 0   | lane 1 bank 0   |                    |
  +-----------------+-----------------+--------------------+
    west: lanes 2k and 2k+1 at channel k
             south: clocks, resets, scan near the trunk, s_axi_* below the AXI slave

The eight rows take 8 x 219.77 = 1,758.16 um and the three seams 6 um, so the four
channels share 212.78 um, 53.195 um each. Between the 10 um halos that leaves eight rows
(30.24 um), 41,617 um2 of rows in a channel. A lane's logic (input register, pointers, fill count, two bank
registers, read multiplexer, capture register and the tie cells of its banks' unused
inputs) is about 103 registers and 10,100 um2 in the trial placement, so a channel's two
lanes fill about half of it. The placer puts the odd lanes' capture registers, pointers
and fill counts just east of the lane columns, up to 700 um from their bank pins, which
the two-cycle read path allows. Each channel carries 68 lane inputs from the west and 70
signals of its lanes towards the east region, on Metal3 and Metal5 (about 126 tracks each
across 53.2 um) and on Metal5 over the banks. Global routing of the trial placement had
no overflow (Metal2 16.8%, Metal3 17.8%). The pins of
lanes ``2k`` and ``2k+1`` lie on the west edge around channel ``k``, and the other edges
are placed as in ``frame_builder``: ``cell_*`` east between channels 1 and 2, ``l1_*``
north west of the L1 SRAM, clocks and test controls south by the trunk and ``s_axi_*``
south below the AXI slave. The pins are placed by the flow inside these regions.

Clock structure
~~~~~~~~~~~~~~~

``clk`` rises on a trunk along the east region's west strip to mid-height, between
channels 1 and 2, and branches there to five taps: channels 0 to 3 and the east region.
Each tap stands at the centre of its sinks. In the first run the branch point is at
(1,422, 1,007) um and the channel taps at 1,239, 823, 744 and 1,346 um of Manhattan
distance from it (channels 0 to 3), so the inner taps and their branches are padded to
the outer ones, as in ``frame_builder``. Below each channel tap the tree spans 1,371 um of
channel. In ``frame_builder`` the same structure gave 2.215 ns of insertion and 0.379 ns
of skew at slow. The outer channels' branches are about 500 um longer than the inner
ones, so insertion rises by about 0.2 to 0.3 ns, close to the 2.7 ns limit, and the first
run's clock tree step reads 2.30 ns for the latest branch before padding. The axi_aclk tree stays local to the
south-east. The leaf fill and buffer sizing of release 1.2 apply unchanged.

Power grid and scan
~~~~~~~~~~~~~~~~~~~

The grid is ``frame_builder``'s: Metal1 rails, Metal5 straps at 75.6 um, which cross
every bank's Metal4 supply pins at least twice, and TopMetal1 straps as the supply pins.
Scan takes the new registers (two bank flops and a second pop flop per lane, the mapper's
stage B, the fifth output slot and the L1 second register) into the 16 chains, which are
stitched by location as before. Their shift paths get hold repair at fast like every
other register.

Power
~~~~~

Release 1.2 took 7.725 mW at 100.571 MHz on sign-off's basis. At 125.714 MHz the same
activity per cycle gives 7.725 x 1.25 = 9.66 mW, and the longer clock branches of the outer
channels and 119 new registers add roughly 0.5 mW, so we expect about 10.2 mW against
11.22 mW. The goal's "same energy per clock" holds on that basis only. Sign-off counts an
SRAM port's accesses as the product of the duties of MEN and WEN (or REN), which are one
net in the wrapper, so a port enabled in a share p of the cycles is charged p squared
accesses. Splitting each lane over two banks halves the enable duty of each macro, which
halves the SRAM power that sign-off counts for the same traffic. At one access per enabled
cycle, with the Liberty's energies at the typical corner (512x32: 42.3 pJ a write, 36.0 pJ
a read, 28% below the 1024x32's 58.9 and 48.3 pJ), the lane memories take about 8.8 mW,
and the block about 17 mW. ``scripts/sram_access_power.py`` gives that figure from the
workload's enables beside sign-off's, for both levels (release 1.2: 9.60 mW of SRAMs and
15.84 mW in all, against sign-off's 1.48 and 7.725 mW).

Run bw10_eco measured 10.042 mW on sign-off's basis: clock network 5.213 mW, registers
3.703 mW, SRAMs 0.793 mW and logic 0.333 mW. The clock network is 1.2 mW above the scaled
estimate, because the four channels' branches are longer and padded to the outer ones. At
one access per enabled cycle the SRAMs take 8.745 mW and the block 17.99 mW.

ECO and RTL freeze
~~~~~~~~~~~~~~~~~~

The derivative's ECO stage does what ``frame_builder``'s does, and then sizes cells for
setup (``repair_timing`` without buffering, so that the routed wires stand) to a margin of
0.6 ns on the flow's extraction. Sign-off takes 1.12 times the extracted capacitance at the
slow corner, and on paths through weak drivers with long wires the flow's slack was up to
0.46 ns better than sign-off's (run bw10_first). The margin covers that gap.

On the signed-off layout we measured the gap with ``make worst-paths``, which sets sign-off's
ten worst functional setup endpoints at slow beside the flow's slack on the ECO database. In
the release run make_release_1v3 (commit 3acb121, the layout of runs bw10_eco and
make_signoff_1v3a) the flow's slack is above sign-off's by 0.321 ns on average, from 0.231 to 0.410 ns, and the largest
gap is at the worst endpoint (0.249 ns at sign-off, 0.659 ns in the flow). Sign-off's slow
extraction is the flow's own with every wire capacitance taken 1.12 times, while pin
capacitances stay as in Liberty, so the gap grows where weak drivers load long wires. Timed on
sign-off's parasitics, the flow's own session gives sign-off's slack to within 0.0001 ns on the
nine register paths, and to within 0.031 ns on the one input path, whose port delays count from
another reference register. The 0.6 ns margin therefore covers the largest gap with 0.19 ns to
spare. From release 1.4 the flow times the corners as sign-off does, and the ECO's
margins are those of the section on repair margins. On ``frame_builder`` the gap at the worst endpoint is 0.022 ns, because its worst paths
start at SRAM outputs whose access time is fixed in Liberty.

The derivative's RTL was frozen at commit be81cd3, after the first full pass called for no
RTL change. Its synthesized database equals the first synthesis (``1_synth.odb``, SHA-1
1922dde6), so the outline derived above from the first synthesis is the freeze netlist's:
a die of 2,822.88 x 2,014.74 um (5,687,369 um2, 1.4011:1) at 52.05% starting utilization.
``flow/bw10/floorplan.mk`` fixes it and the floorplan check holds the database to it. A later
RTL change needs a reason from a report, a review or a failing test.

