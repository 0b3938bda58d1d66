Integration notes
=================

``frame_builder`` is a flat hard block for the exciter SoC on IHP SG13G2. This note
lists what the chip must provide around it. The ports and registers are specified
in the interface specification.

Changes at release 1.8
----------------------

Release 1.8 (run make_release_1v8) is a full mask set of both IHP levels with release 1.7's
function, ports, pins, outline, registers and ID version 3. It mends the layout where two rows
of lane SRAMs stood back to back: the macros touched, and the kit's DRC deck finds NW.b and M2.b
all along each such seam (section Design rules at the SRAMs). The GDS of releases 1.0 to 1.7
has these faults and must not be taped out. For the chip:

* Every mask changes, so the GDS, netlist, SPEFs, Liberty models, SDCs and the spare list must
  all be replaced together, and the chip's scan patterns must be generated from the new
  netlist (16 chains of 256 to 341 flops in ``frame_builder``, 256 to 349 in the derivative).
  The LEF's size and every signal pin's shape are release 1.7's.
* Workload power (func, typical) is 5.820 mW in ``frame_builder`` (5.919 mW at release 1.7) and
  7.634 mW in the derivative (7.656 mW).
* The mean clock arrivals at the registers move, and the chip's trees must be balanced to
  them:

  .. list-table:: Mean clock arrival at the registers (ns), run make_release_1v8
     :header-rows: 1

     * - Clock, corner
       - ``frame_builder`` (release 1.7)
       - Derivative (release 1.7)
     * - ``clk``, slow
       - 1.931 (1.979)
       - 2.121 (2.159)
     * - ``clk``, typical
       - 1.209 (1.237)
       - 1.333 (1.352)
     * - ``clk``, fast
       - 0.802 (0.820)
       - 0.889 (0.897)
     * - ``axi_aclk``, slow
       - 2.010 (2.088)
       - 2.140 (2.165)
     * - ``axi_aclk``, typical
       - 1.254 (1.303)
       - 1.336 (1.350)
     * - ``axi_aclk``, fast
       - 0.831 (0.864)
       - 0.887 (0.896)

* The spare list has 54 sets in ``frame_builder`` and 59 in the derivative (57 and 60
  at release 1.7), every register within 200 um of a whole set.
* Software sees no change.

Changes at release 1.7
----------------------

Release 1.7 (run make_release_1v7) is a full mask set of both IHP levels with release 1.6's
ports, pins, outline, registers and ID version 3, and two mends of the commit handshake. For the
chip:

* Every mask changes, so the GDS, netlist, SPEFs, Liberty models, SDCs and the spare list must
  all be replaced together, and the chip's scan patterns must be generated from the new
  netlist (16 chains of 256 to 341 flops in ``frame_builder``, 256 to 349 in the derivative).
  The LEF's size and every signal pin's shape are release 1.6's.
* Workload power (func, typical) is 5.919 mW in ``frame_builder`` (5.757 mW at release 1.6) and
  7.656 mW in the derivative (7.930 mW).
* The mean clock arrivals at the registers move, and the chip's trees must be balanced to
  them:

  .. list-table:: Mean clock arrival at the registers (ns), run make_release_1v7
     :header-rows: 1

     * - Clock, corner
       - ``frame_builder`` (release 1.6)
       - Derivative (release 1.6)
     * - ``clk``, slow
       - 1.979 (2.024)
       - 2.159 (2.148)
     * - ``clk``, typical
       - 1.237 (1.266)
       - 1.352 (1.347)
     * - ``clk``, fast
       - 0.820 (0.835)
       - 0.897 (0.895)
     * - ``axi_aclk``, slow
       - 2.088 (2.002)
       - 2.165 (2.224)
     * - ``axi_aclk``, typical
       - 1.303 (1.247)
       - 1.350 (1.388)
     * - ``axi_aclk``, fast
       - 0.864 (0.832)
       - 0.896 (0.921)

* The spare list has 57 sets in ``frame_builder`` and 60 in the derivative (63 at release
  1.6), every register within 200 um of a whole set.
* Software sees two changes in STATUS. A COMMIT written while BUSY is high, and taken on the
  first ``axi_aclk`` edge after BUSY falls, now gets none, lost or its own outcome under an AXI
  reset as for any other COMMIT, and an AXI reset can repeat the previous outcome only when it
  is asserted before that edge. A core reset asserted less than two ``axi_aclk`` cycles before
  BUSY falls can leave the commit's own outcome in place of lost, and RESULT and CAUSE never
  read a mix of two outcomes.
* Software writes COMMIT only when the interleaver has sent no cell of a frame after the one on
  air (section Neighbours, Interleaver).

Changes at release 1.6
----------------------

Release 1.6 (run make_release_1v6) is a full mask set of both IHP levels with release 1.5's
function, so ports, pins, outline, registers and ID version 3 stay, and each level keeps
release 1.5's outline and every signal pin's shape. For the chip:

* Every mask changes: every cell is placed anew, so the GDS, netlist, SPEFs, Liberty models,
  SDCs and the spare list must all be replaced together, and the chip's scan patterns must be
  generated from the new netlist (16 chains of 256 to 341 flops in ``frame_builder``, 256 to 349
  in the derivative).
* Workload power (func, typical) falls to 5.757 mW in ``frame_builder`` (7.918 mW at release
  1.5) and to 7.930 mW in the derivative (10.445 mW), which the chip's supply and IR budgets
  can follow.
* The mean clock arrivals at the registers move, and the chip's trees must be balanced to
  them:

  .. list-table:: Mean clock arrival at the registers (ns), run make_release_1v6
     :header-rows: 1

     * - Clock, corner
       - ``frame_builder`` (release 1.5)
       - Derivative (release 1.5)
     * - ``clk``, slow
       - 2.024 (2.086)
       - 2.148 (2.295)
     * - ``clk``, typical
       - 1.266
       - 1.347
     * - ``clk``, fast
       - 0.835
       - 0.895
     * - ``axi_aclk``, slow
       - 2.002
       - 2.224
     * - ``axi_aclk``, typical
       - 1.247
       - 1.388
     * - ``axi_aclk``, fast
       - 0.832
       - 0.921

* The spare list, ``frame_builder_spares.txt``, is new: 57 sets in ``frame_builder`` (57 at
  release 1.5) and 63 in the derivative, every register within 200 um of a whole set
  (section Spare cells and metal-only changes).
* STATUS after an AXI reset alone changes for software. A commit that ends while the AXI side
  is in reset now reads RESULT accepted or refused, and a copy that the AXI reset discards reads
  lost, where release 1.5 read none. BUSY stays high after the release until that result is
  taken, a few cycles longer than in release 1.5. Nothing else changes at the ports.
* Paths between ``clk`` and ``axi_aclk`` are timed with up to 600 ps between the two pin edges
  (section Clocks and resets), and the hand-off SDCs carry that offset as inter-clock
  uncertainty (0.9 ns setup, 0.65 ns hold). Release 1.5 was timed with the pins aligned.

Changes at release 1.5
----------------------

Release 1.5 adds ``ERRORS[2]`` STALL and ID version 3 (``0x46420308``) to both IHP levels as a
metal-only change of each level's release 1.4 database (run make_release_1v5, whose ECO
databases equal those of run eco2_dev1). The interface
specification gives the flag (section Registers), and the design specification shows how the
spares carry it (section Release 1.5 on the spares). For the chip:

* Firmware reads the ID version to tell release 1.5 (3) from release 1.4 (2). STALL is set in
  every ``clk`` cycle in which ``cell_valid`` is high and ``cell_ready`` low on a cell other
  than the first of its symbol, and it is sticky and cleared as the other ERRORS flags are. The
  reserved bits of ERRORS below UNDERFLOW_LANE are now [7:3]. Nothing else in the register map
  changes.
* Ports, pins, outline, SRAMs, clocks, register addresses and reset values are release 1.4's,
  but for the reset value of ID. The LEF's size and every pin's shapes are equal to release
  1.4's, so the LEF can stay.
* No cell is added, removed, resized or moved (sign-off's frozen figures are all 0). The
  front-end layers, contacts, TopVia1 and TopMetal1 are release 1.4's, and the block still
  draws nothing on TopVia2 and TopMetal2. The nine masks that change are Metal1 to Metal5 and
  Via1 to Via4. Sign-off counts 441 rerouted nets in ``frame_builder`` and 454 in the
  derivative.
* The GDS, netlist, SPEFs (nominal, slow and fast), Liberty models of the three corners, SDCs
  of each mode and corner and ``frame_builder_spares.txt`` must be replaced together. The spare
  list now marks each spare ``used`` or ``free`` (section Spare cells and metal-only changes).
* STALL is a scan flop in one chain of each level, chain 10 of ``frame_builder`` (341 to 342
  flops) and chain 9 of the derivative (349 to 350). The chip's patterns for that chain must
  be generated again from the new netlist.
* Timing, power and clock arrivals move as below. In the derivative the STALL register is
  clocked from a leaf whose nearest pin is 244.7 um away.

.. list-table:: Run make_release_1v5 (release 1.4 in brackets)
   :header-rows: 1

   * - Figure
     - ``frame_builder``
     - Derivative
   * - Setup, func, slow
     - +0.909 ns (+0.911)
     - +0.109 ns (+0.161)
   * - Hold, fast
     - +0.095 ns (+0.095)
     - +0.078 ns (+0.098)
   * - Workload power (func, typical)
     - 7.918 mW (7.908)
     - 10.445 mW (10.431)
   * - Static IR drop (worst rail)
     - 0.090% (0.090%)
     - 0.147% (0.147%)
   * - Mean ``clk`` arrival at slow
     - 2.086 ns (2.086)
     - 2.295 ns (2.296)
   * - Skew at slow
     - 0.355 ns (0.356)
     - 0.473 ns (0.477)

Changes at release 1.4
----------------------

Release 1.4 re-implements both IHP levels from the same RTL as a tape-out base, and each
is a drop-in for its release 1.3: the LEF's size and every pin's shapes are equal (run
make_release_1v4). What a chip sees as new:

* Spare cells for a later fix on the metal and via masks alone, listed in
  ``frame_builder_spares.txt`` with the views (section Spare cells and metal-only changes).
* Sign-off's corner parasitics beside the nominal SPEF, ``frame_builder_slow.spef`` (max RC)
  and ``frame_builder_fast.spef`` (min RC). The Liberty models and hand-off SDCs of each corner
  are written from that corner's SPEF, so the hand-off SDCs' mean clock arrivals equal
  sign-off's.
* Hold slack inside the block of at least 0.05 ns at every corner, and new mean clock
  arrivals and power (sections Clock insertion and Power, and the derivative's).

Changes at release 1.3
----------------------

Release 1.3 adds ``frame_builder_bw10``, the block for the 10 MHz channel, described at the
end of this note. ``frame_builder`` is unchanged: its databases, netlist and views are release
1.2's, the GDS equal under ``strmcmp`` and the SPEF but for its date line (run
make_release_1v3), so a chip built on release 1.2 needs nothing new.

Changes at release 1.2
----------------------

Release 1.2 is a new layout of the same block at lower power, built from release 1.1's
function. For the chip:

* Ports, pin shapes, outline, supply straps and SRAM places are release 1.1's: the LEF's
  size and every pin shape are equal to release 1.1's. The function, the registers and ID
  version 2 are unchanged.
* The workload power is 7.725 mW at the typical corner in functional mode, against
  10.566 mW for release 1.1, of which the clock network takes 3.198 mW (5.980 mW). The
  chip's supply and IR budgets can follow the new figure, but see the note on the SRAMs
  under Power.
* Every cell moved, so the GDS, netlist, SPEF, Liberty models and SDCs must all be
  replaced together, and the chip's scan patterns must be generated from the new
  netlist. The 16 chains hold 256 to 342 flops.
* The mean clock arrival at the registers moved (table under Clock insertion), and the
  chip's trees must be balanced to the new values.

Changes at release 1.1
----------------------

Release 1.1 is a functional ECO on the layout of release 1.0. For the chip:

* ``ERRORS[15:8]`` holds one sticky underflow flag a lane, and ID reads version 2
  (``0x46420208``), so firmware can tell the two releases apart. The interface
  specification gives the rules.
* Ports, pins, pin order, outline, supply straps and SRAM places are unchanged, and no
  cell of release 1.0 moved.
* 224 cells were added near the AXI registers and the mapper, and 110 were removed. The
  GDS, netlist, SPEF, Liberty models and SDCs must all be replaced together. The mean
  ``axi_aclk`` arrival in the hand-off SDCs moved from 1.926 to 1.931 ns at slow (1.240 to
  1.244 at typ, 0.849 to 0.851 at fast), and that of ``clk`` by less than a picosecond.
  The LEF is unchanged.
* The 16 new registers are scan flops in existing chains, which now hold 256 to 355 flops.
  The chip's scan patterns must be generated from the new netlist.

Views
-----

``make views`` builds the hand-off views of release 1.6 into ``build/views/`` from the
final layout, and ``make check-views`` reads them back as the chip will. Earlier releases'
views are built from their own commits; release 1.5's with ``make eco2-views`` at commit
611f2c4.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``frame_builder.gds``
   * - Abstract
     - ``frame_builder.lef``
   * - Timing
     - ``frame_builder_<corner>.lib`` for slow, typ and fast
   * - Netlist
     - ``frame_builder.v``
   * - Parasitics
     - ``frame_builder.spef``
   * - Parasitics at slow and fast
     - ``frame_builder_slow.spef`` (max RC), ``frame_builder_fast.spef`` (min RC)
   * - Constraints
     - ``frame_builder_<mode>_<corner>.sdc`` for func and shift at each corner
   * - Spare cells
     - ``frame_builder_spares.txt``: instance, cell, lower-left corner and orientation in um,
       set

The abstract obstructs Metal1 to Metal5 over the whole block. It has no obstruction on
TopMetal1, whose only shapes are the supply pins, and nothing on TopMetal2.

Each Liberty model is written in a session with only its corner loaded, in the
functional mode, from that SPEF, with ideal clock sources: the block's own insertion
delay is inside each arc. The SDC's driving cell is left out of the models, so that the
chip's own drivers are timed once, at the top. VDD and VSS are primary power and ground
pins at the corner's voltage. The kit's extraction rules are nominal, and sign-off takes
max RC at slow and min RC at fast as every capacitance times 1.12 and 0.88. From release 1.4
each corner's model and SDC are written from that corner's SPEF (nominal at typical), the
same parasitics that sign-off reads.

The hand-off SDCs stand alone. Every port budget of the specification counts from the
mean clock arrival at the block's registers, not from the clock port. Each SDC therefore
holds the budget moved by that corner's mean, measured on the SPEF above, as a plain
number: an input delay is the budget plus the mean, and an output delay is the budget
less the mean. For example, the lane inputs at slow read ``-max 6.0859`` and ``-min
2.0859`` (release 1.4). The clocks are propagated, so the netlist's own tree brings the latency to
each register. The flow's own constraints in ``constraints/`` take the same means from
the sign-off tool's ``sdc.tcl`` instead, and carry the written reasons for the case
analysis and the reset exceptions, which ``write_sdc`` leaves out.

Timed against each other on release 1.0's routed layout, the two forms gave the same worst setup
and hold slack in both modes at slow and fast, but for the functional setup at fast
(+3.268 against +3.224 ns, an L1 input path). Port paths moved by up to 0.096 ns at slow
and 0.044 ns at fast, inputs gaining and outputs losing, because OpenSTA takes the
reference pin's late arrival for both. The smallest output slack at slow, on the cell
stream, is about 3.5 ns, so no result changes.

Clocks and resets
-----------------

``axi_aclk`` must be ``clk`` divided by two, with its rising edges aligned to every
other rising edge of ``clk`` at the block's pins. The two are timed as synchronous
clocks. Either clock may reach its pin up to 600 ps before the other, so ``clk`` may lead
``axi_aclk`` by 600 ps and ``axi_aclk`` may lead ``clk`` by 600 ps. Every path between the
two clocks is timed with that offset added to the uncertainty (0.9 ns for setup and
0.65 ns for hold), in both modes at the slow and fast corners, and the hand-off SDCs
carry the same figures. The chip's dividers and trees must keep the two pin edges within
600 ps of each other. Both clocks must run while either reset is asserted, because
each reset is released on its own clock and is passed to the other domain through
a synchronizer.

``rst_n`` and ``axi_aresetn`` are asynchronous and active low. Each must stay low
for at least 16 ``clk`` cycles (8 ``axi_aclk`` cycles).

The interleaver, the L1 encoder and the OFDM builder must be reset whenever
``rst_n`` is asserted, and must restart at a frame boundary with no old data. The
lanes, the L1 return and the cell stream carry no frame marker on the block's input
side, so a neighbour that keeps old cells across a core reset misaligns every
later frame.

Neighbours
----------

Interleaver
  Lane ``n`` carries PLP ``n``. The block takes exactly ``D(n)`` cells of lane ``n``
  per frame, by the layout of that frame. After a commit, software reads
  COMMIT_FRAME, which gives the first frame built from the new layout, and the
  interleaver must form its interleaving frames by that layout from that frame on.
  The lanes must be kept ahead of the mapper, since an empty lane inside a symbol
  stalls the stream (ERRORS.UNDERFLOW). COMMIT_FRAME is known only when BUSY falls, up
  to 2,000 cycles after the COMMIT, while a lane FIFO can already hold cells of later
  frames formed by the old layout. Software therefore writes COMMIT only when the
  interleaver has sent no cell of a frame after the one on air, and the interleaver
  sends none until BUSY falls. Software writes COMMIT no later than 2,000 cycles before
  the ``STREAM_CUTOFF`` symbol of frame ``F``, so that the commit applies to frame
  ``F+1``.

L1 encoder
  The encoder takes each page (at most 17 words, the last one the CRC-32) and
  returns ``N_P2 * L1_CELLS`` coded cells for that frame, with ``l1_rx_last`` on the
  last. The next frame starts once its page has been streamed and 8 of its coded
  cells have been returned. The encoder's lead time, from the last page word to the
  eighth coded cell, must fit between the ``STREAM_CUTOFF`` symbol and the end of
  the frame, or the next frame starts late. The encoder must deliver coded cells at
  one per clock during P2 symbols.

OFDM builder
  Cells arrive at one per clock within a symbol while ``cell_ready`` is high, with
  ``cell_first``, ``cell_last`` and ``cell_frame`` marking symbols and frames.

Physical
--------

The block is 2,669.28 x 1,905.12 um. Signal pins are on Metal2 to Metal5 on the edges
given in the specification: lanes west, cell stream east, L1 encoder north, and
AXI4-Lite, clocks, resets and scan south.

The block's supply pins are vertical TopMetal1 straps, 4 um wide at a 151.2 um pitch
for each net (17 VDD, 18 VSS). TopMetal2 and TopVia2 belong to the chip, and nothing of
the block is drawn on them, so the chip's TopMetal2 may cross the whole outline. Its
straps must keep the kit's TopMetal2 spacing (5 um between lines wider than 5 um that
run side by side for over 50 um) inside the outline too.

The IR-drop budget of 2% per rail is the block's own share and counts from the points
where TopMetal2 meets TopMetal1, so the chip's own drop down to those points comes on
top. The block is signed off with horizontal TopMetal2 straps at a 200 um pitch for
each net, VDD from 100 um above the core's bottom edge and VSS 100 um above each VDD
strap, which gives 153 VDD and 162 VSS feed points. A chip grid with a coarser pitch
must be checked again. ``scripts/power_sources.tcl`` writes these feed points for
sign-off.

Power
-----

Sign-off gives 7.908 mW on the workload (functional mode, typical corner, with the
extracted layout and the simulated activity of every pin, run make_release_1v4):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.3 (= 1.2)
   * - Clock network
     - 3.377 mW
     - 3.198 mW
   * - Registers
     - 2.802 mW
     - 2.800 mW
   * - SRAMs
     - 1.480 mW
     - 1.481 mW
   * - Logic
     - 0.248 mW
     - 0.246 mW
   * - Total
     - 7.908 mW
     - 7.725 mW

Leakage is 0.012 mW, and glitches are not counted. The clock network rises because the tree
is now built on max RC at slow, with more padding. The spares do not switch. The SRAM figure is
low: sign-off charges a macro access when MEN and WEN (or REN) are both high, and takes the
two as independent, though the wrappers drive them from one net. A port enabled in a share p
of the cycles is charged p squared accesses. At one access energy per enabled cycle the eight
lane memories take about 9.6 mW on the workload, in every release, so the chip's supply should
be sized for about 16 mW (16.02 mW, ``make sram-power`` on the release run).

Spare cells and metal-only changes
----------------------------------

Both levels carry sets of spare cells, so that a later fix of the function can be made on
the metal and via masks alone. A set holds two registers of the block's own scan and reset
type, a multiplexer, an XOR2 and an XNOR2, decode gates (two NAND2, two NOR2, a NAND3 and a
NOR3), an AOI21 and an OAI21, two inverters and a buffer, with five tie cells
(``sg13g2_tielo``). Every input is tied low by its set's ties and every output is open, so a
spare register sits in reset with its clock low and no spare switches. At release 1.4 every
register of the function has a whole set within 200 um. ``frame_builder`` has 57 sets and the
derivative 64 (1,197 and 1,344 cells). The design specification gives the plan (section Spare
cells) and ``frame_builder_spares.txt`` every cell with its place and set.

Release 1.5 takes 11 spares a level from two sets, sets 041 and 004 in ``frame_builder`` and
sets 042 and 012 in the derivative (design specification, section Release 1.5 on the spares).
That leaves 55 of the 57 sets and 62 of the 64 whole. The unused spares stay tied as in release
1.4, and release 1.5's ``frame_builder_spares.txt`` marks each spare ``used`` or ``free``. The
coverage is no longer complete: 4 of the 5,293 registers of ``frame_builder`` and 26 of the
5,396 of the derivative have no whole unused set within 200 um, the farthest at 213.9 um and
226.3 um.

A metal-only change rewires these cells on Metal1 to Metal5 and their vias inside the
block, and may move pins only where the chip's wiring to them changes too. For it to stay
possible the chip must:

* keep the block's cells, filler cells and front-end layers as delivered, so that the base
  masks serve the change;
* keep Metal1 to Metal5 over the block free of chip wiring, as the abstract's obstruction
  asks, so that the block's own routing can change under it, and keep the chip's metal fill
  over the block (section Metal fill) in a step that can be run again on the changed layers;
* keep the supply straps on TopMetal1 and the chip's TopMetal2 straps and vias that feed them
  as they are;
* keep ``frame_builder_spares.txt`` with the views of the base, since the spares' places and
  names, and from release 1.5 their marks, are what the change is made from.

Design rules at the SRAMs
-------------------------

The kit's SRAMs carry their n-well up to their edges and their Metal2 to within 0.03 um of
their top edges. From release 1.8 the lane SRAM columns stand ten sites (5.23 um) apart and
rows that stand back to back 2 um apart, so that the kit's NW.b, NW.b1, M2.b, NBL.c and NBL.d
hold between any two macros; the floorplan check holds both gaps. Sign-off's DRC gave no
marker on the abutted rows of releases 1.0 to 1.7. The project's own check, ``make
check-macro-drc``, runs the kit's main and extra rules on every SRAM of the final GDS, whole,
with the block's wiring that comes within 5 um of one, and each SRAM master alone for
comparison. On release 1.8 it finds no marker on either level (run make_release_1v8). On
release 1.7's layouts, rebuilt before their ECO stage, it finds 8 NW.b and 2,068 M2.b markers
in ``frame_builder`` and 24 NW.b and 6,204 M2.b in the derivative, all on the seams. The
chip's own DRC should run the kit's decks with the SRAMs' layout in place, as this check does.

Metal fill
----------

The block is delivered without metal fill. Its rows are closed with the kit's filler
cells, but there is no fill on any metal or front-end layer, and the kit's density
rules were not run on it. Sign-off runs the kit's DRC deck without them. The chip's
fill must bring every density window over the block within the kit's limits. Two
areas need attention:

- The SRAMs' GDS has no fill shapes, and we have not measured their density. Their
  abstracts obstruct Metal1 and Metal3 over the whole macro and Metal2 and Metal4 along
  the internal wiring, so the chip's fill should treat the SRAM outlines as blocked on
  Metal1 to Metal4 and check the density windows that cover them. Over the SRAMs,
  Metal5 (between the block's 1 um straps) and TopMetal1 (between the supply straps)
  can take fill.
- The east region holds the shared logic as one dense cluster, and large parts of it
  north and south of the cluster carry only filler cells and the power grid. There the
  metal density is low and most of the chip's fill will go.

Clock insertion
---------------

The block's clock trees are balanced to their own mean insertion delay, which the
neighbours' trees must match. Sign-off measured these means at the block's registers on the
release run make_release_1v4, each corner on its own parasitics, and from release 1.4 the
hand-off SDCs are written from the same corner parasitics and hold the same means. Release
1.3's sign-off values are in brackets; its hand-off SDCs, on nominal RC, differed from them by
up to 0.064 ns at slow.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``axi_aclk``
   * - slow (max RC)
     - 2.086 ns (2.035)
     - 2.122 ns (2.049)
   * - typ
     - 1.315 ns (1.281)
     - 1.326 ns (1.279)
   * - fast (min RC)
     - 0.881 ns (0.855)
     - 0.882 ns (0.849)

Over every register, clock gate and SRAM clock pin, the project's clock tree check on the same
layout and parasitics gives 1.976 to 2.332 ns for ``clk`` at slow (mean 2.190 ns) and 0.842 to
0.989 ns at fast (mean 0.924 ns), within the specification's 2.7 ns, with a skew of 0.356 ns at
slow and 0.147 ns at fast over both clocks. The typical corner was not read by that check. Hold
inside the block is at least 0.095 ns at every corner.

The 10 MHz derivative
---------------------

``frame_builder_bw10`` is a separate hard block for an SoC that carries the 10 MHz
channel. Its ports, names, function, registers, modes and scan chains are
``frame_builder``'s, but its clocks run at 125.714 MHz (``clk``) and 62.857 MHz
(``axi_aclk``), and its outline, pin places and trees are its own, so it is not a drop-in
for ``frame_builder``. Both levels' netlist module and LEF macro are named
``frame_builder``, so a chip carries one of them. ``make views LEVEL=frame_builder_bw10``
builds its views under ``build/bw10/views/`` with the same file names as above, and ``make
check-views LEVEL=frame_builder_bw10`` reads them back. The figures below are from the
clean-checkout release run make_release_1v4 unless another run is named.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 2,822.88 x 2,014.74 um (5,687,369 um2, 1.4011:1), with the core at 20.16 um
from the west and east edges and 18.90 um from the south and north edges. The pins are
placed by the flow inside the regions of the specification, and the LEF gives each
one. The ranges are:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - ``frame_builder_bw10``
     - ``frame_builder``
   * - ``lane_*`` of lanes 0 and 1
     - west, Metal3
     - y 235.5 to 294.5 um (channel 0)
     - y 413.6 to 557.4 um (lanes 0 to 3)
   * - ``lane_*`` of lanes 2 and 3
     - west, Metal3
     - y 708.4 to 783.4 um (channel 1)
     -
   * - ``lane_*`` of lanes 4 and 5
     - west, Metal3
     - y 1,229.2 to 1,340.3 um (channel 2)
     - y 1,346.0 to 1,492.4 um (lanes 4 to 7)
   * - ``lane_*`` of lanes 6 and 7
     - west, Metal3
     - y 1,724.0 to 1,780.5 um (channel 3)
     -
   * - ``cell_*``
     - east, Metal3
     - y 973.0 to 1,226.9 um
     - y 1,305.7 to 1,337.8 um
   * - ``l1_*``
     - north, Metal2
     - x 1,464.4 to 2,089.5 um
     - x 1,406.8 to 1,935.9 um
   * - clocks, resets, ``test_mode``, ``scan_*``
     - south, Metal2
     - x 1,406.8 to 1,526.0 um
     - x 1,406.8 to 1,526.0 um
   * - ``s_axi_*``
     - south, Metal2
     - x 1,526.8 to 2,215.3 um
     - x 1,526.8 to 2,154.8 um

Each lane's 34 pins enter beside the channel between its two banks, so the interleaver's
eight lanes arrive at four places along the west edge rather than two.

Clocks and resets
~~~~~~~~~~~~~~~~~

``axi_aclk`` is ``clk`` divided by two, aligned as for ``frame_builder``. The port budgets
outside the block are 3.2 ns for the lanes, 3.6 ns for the cell stream, 4.32 ns for the L1
ports and 7.2 ns for AXI4-Lite, each counted from the mean clock arrival at the block's
registers. The chip's trees must be balanced to these means (sign-off on run
make_release_1v4, equal to the hand-off SDCs'; release 1.3's sign-off values in brackets):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``axi_aclk``
   * - slow (max RC)
     - 2.296 ns (2.196)
     - 2.308 ns (2.188)
   * - typ
     - 1.457 ns (1.387)
     - 1.437 ns (1.364)
   * - fast (min RC)
     - 0.985 ns (0.934)
     - 0.952 ns (0.903)

Over every register, clock gate and SRAM clock pin, the project's clock tree check gives
2.142 to 2.619 ns for ``clk`` at slow and 0.937 to 1.126 ns at fast, within the 2.7 ns
limit, with a skew of 0.477 ns at slow and 0.188 ns at fast. At fast, a lane bank's clock pin
arrives up to 0.021 ns after the earliest of its capture registers (lane 1, bank 0), which
the two-cycle read allows. The L1 SRAM's clock leads its capture registers by 0.048 ns at fast.
Hold inside the block is at least 0.098 ns at every corner (0.078 ns in release 1.5, whose
``clk`` insertion at slow is 2.615 ns and skew 0.473 ns).

The resets keep their lengths in cycles: ``rst_n`` low for at least 16 ``clk`` cycles
and ``axi_aresetn`` for at least 8 ``axi_aclk`` cycles, 127.3 ns each at these clocks.

At the ports
~~~~~~~~~~~~

What is seen at the ports differs from ``frame_builder`` in timing, and in one case of the
UNDERFLOW flag. The interface specification gives each difference with its measurement
(section The 10 MHz derivative at the ports, run compare_levels). Every cell leaves one cycle
later, a lane's cell must be taken at least 6 cycles before it leaves rather than 5, a lane
can take one more cell before ``lane_ready`` falls while ``cell_ready`` is low, and the stall
of ``l1_rx_ready`` before a P2 symbol comes one cycle later. With the output stopped a few
cells ahead of an empty lane, UNDERFLOW can be set in one level and not in the other, because
the derivative holds one more cell after the mapper's decision. Resets, the first accepted
transfer on every interface, the commit and the workload's cycle counts are the same. The
interleaver's lead over the mapper should allow for the extra cycle.

Supply, layers and fill
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are vertical TopMetal1 straps, 4 um wide at a 151.2 um pitch for each
net (18 VDD, 19 VSS), on the grid of ``frame_builder``. TopMetal2 and TopVia2 are left to
the chip, with the TopMetal2 spacing rule as above. The block is signed off with the
chip's TopMetal2 straps at a 200 um pitch for each net, which gives 180 VDD and 171 VSS
feed points (``signoff/power_sources_bw10.toml``), and the static drop is 0.147% (1.77 mV)
of the 2% budget (release 1.4 and 1.5; 0.140% in release 1.3). The block has no metal fill and the density rules were not run, as for
``frame_builder``. The SRAM outlines are 16 banks of 512x32 and the 256x32 L1 memory, and
the fill notes above apply to them.

Power
~~~~~

Sign-off gives 10.431 mW on the workload at the typical corner in functional mode (run
make_release_1v4):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.3
   * - Clock network
     - 5.596 mW
     - 5.213 mW
   * - Registers
     - 3.695 mW
     - 3.703 mW
   * - SRAMs
     - 0.793 mW
     - 0.793 mW
   * - Logic
     - 0.346 mW
     - 0.333 mW
   * - Total
     - 10.431 mW
     - 10.042 mW

Sign-off counts an SRAM port enabled in a share p of the cycles as p squared accesses, and
two banks a lane halve each macro's share. At one access per enabled cycle the SRAMs take
8.745 mW and the block 18.38 mW (``make sram-power LEVEL=frame_builder_bw10`` on the release
run), so the chip's supply should be sized for about 19 mW. ``frame_builder`` takes 16.02 mW
on that basis.
