Integration notes
=================

``frame_builder`` is a flat hard block for the exciter SoC on IHP SG13G2. This note
lists what the chip must provide around it. The ports and registers are specified
in the interface specification.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the routed layout
after the ECO stage: GDS, LEF, Liberty (slow, typical and fast), the final netlist, the
SPEF of the flow's extraction and the SDC of each mode.

Each Liberty model is written in a session with only its corner loaded, in the
functional mode, from that SPEF, with ideal clock sources: the block's own insertion
delay is inside each arc. The SDC's driving cell is left out of the models, so that the
chip's own drivers are timed once, at the top. The kit has one set of extraction rules
for the flow, so the one SPEF serves every corner; sign-off extracts each corner on its
own. Both SDC files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``,
which sets each port budget against the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``frame_builder.gds``
   * - Abstract
     - ``frame_builder.lef``
   * - Timing
     - ``frame_builder_<corner>.lib``
   * - Netlist
     - ``frame_builder.v``
   * - Parasitics
     - ``frame_builder.spef``
   * - Constraints
     - ``func.sdc``, ``shift.sdc``

Clocks and resets
-----------------

``axi_aclk`` must be ``clk`` divided by two, with its rising edges aligned to every
other rising edge of ``clk`` at the block's pins. The two are timed as synchronous
clocks, so the chip's dividers and trees must keep that alignment within the
block's skew budget. Both clocks must run while either reset is asserted, because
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
  stalls the stream (ERRORS.UNDERFLOW).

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

The block's supply pins are vertical TopMetal1 straps. The chip's TopMetal2 straps
cross them and feed the block, and TopMetal2 is left free inside the block. The
IR-drop budget of 2% per rail is the block's own share and counts from the points
where TopMetal2 meets TopMetal1, so the chip's own drop down to those points comes
on top. The block is signed off with horizontal TopMetal2 straps at a 200 um pitch
for each net, VDD from 100 um above the core's bottom edge and VSS 100 um above each
VDD strap. A chip grid with a coarser pitch must be checked again.
``scripts/power_sources.tcl`` writes these feed points for sign-off. Signal pins are on Metal2 to Metal4 on the edges
given in the specification: lanes west, cell stream east, L1 encoder north, and
AXI4-Lite, clocks, resets and scan south.

The clock tree of the block is balanced to its own mean insertion delay, which must
stay within 2.7 ns to balance with the neighbours' trees.
