Interface specification
=======================

``frame_builder`` takes time-interleaved cells of up to eight physical layer pipes
(PLPs) on eight lanes, places them into DVB-T2 frames together with the coded L1
signalling, auxiliary and dummy cells, and sends the frames as one cell stream. It
also builds each frame's L1-post dynamic signalling and streams it to the L1
encoder. Software configures each frame over AXI4-Lite.

This document is what verification works from. Frame structure and field names
follow ETSI EN 302 755 (DVB-T2), section 8.3 for the mapping of PLPs into a
T2-frame and section 7.2.3.2 for the L1-post dynamic signalling. The parameter
``NUM_LANES`` is 8 in this release, and lane ``n`` always carries PLP ``n``.

Ports
-----

All ports except the resets are synchronous. ``clk`` times the lane, cell stream
and L1 encoder interfaces, and ``axi_aclk`` times AXI4-Lite.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100.571 MHz (125.714 MHz in ``frame_builder_bw10``)
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - Scan chain outputs, without function in functional mode
   * - ``lane_valid[7:0]``
     - in
     - 8
     - clk
     - Lane ``n`` offers a cell
   * - ``lane_ready[7:0]``
     - out
     - 8
     - clk
     - Lane ``n`` can take a cell
   * - ``lane_cell[255:0]``
     - in
     - 256
     - clk
     - Lane ``n`` in bits ``32n+31:32n``, I in the upper half, Q in the lower
   * - ``cell_valid``
     - out
     - 1
     - clk
     - Output cell valid
   * - ``cell_ready``
     - in
     - 1
     - clk
     - OFDM builder takes the cell
   * - ``cell_data[31:0]``
     - out
     - 32
     - clk
     - Cell, I in bits 31:16, Q in bits 15:0
   * - ``cell_first``
     - out
     - 1
     - clk
     - First cell of a symbol
   * - ``cell_last``
     - out
     - 1
     - clk
     - Last cell of a symbol
   * - ``cell_frame``
     - out
     - 1
     - clk
     - First cell of a T2-frame (asserted together with ``cell_first``)
   * - ``cell_kind[1:0]``
     - out
     - 2
     - clk
     - Source of the cell: 0 PLP data, 1 L1, 2 auxiliary, 3 dummy
   * - ``l1_tx_valid``
     - out
     - 1
     - clk
     - L1-post dynamic word valid
   * - ``l1_tx_ready``
     - in
     - 1
     - clk
     - Encoder takes the word
   * - ``l1_tx_data[31:0]``
     - out
     - 32
     - clk
     - L1 page word
   * - ``l1_tx_last``
     - out
     - 1
     - clk
     - Last word of a page (the CRC-32 word)
   * - ``l1_rx_valid``
     - in
     - 1
     - clk
     - Encoder offers a coded L1 cell
   * - ``l1_rx_ready``
     - out
     - 1
     - clk
     - Block takes the coded cell
   * - ``l1_rx_cell[31:0]``
     - in
     - 32
     - clk
     - Coded L1 cell, same format as ``cell_data``
   * - ``l1_rx_last``
     - in
     - 1
     - clk
     - Last coded cell of a frame's L1 block
   * - ``s_axi_*``
     - both
     - 106
     - axi_aclk
     - AXI4-Lite slave: 12-bit address, 32-bit data, no ``PROT`` signals

Every valid/ready pair follows the AXI rules: a transfer takes place on a rising
clock edge where both are high, a sender keeps valid and its data stable until the
transfer, and valid never waits for ready. Every ready output comes
from a flop, and ``l1_tx_ready`` loads the next ``l1_tx`` word in the same cycle.

Clocks, resets and modes
------------------------

The two clocks are synchronous and must both run while either reset is asserted.
Each reset is asserted asynchronously and released inside the block on the second
rising edge of its own clock after the port rises. With ``test_mode`` high the
ports drive the internal resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - Lane FIFOs, L1 return buffer, output FIFO, mapper, frame arithmetic,
       candidate bank, layouts, L1 pages, frame counter, COMMIT_FRAME, error flags
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 8 ``axi_aclk`` cycles
     - AXI slave, shadow registers, commit request, STATUS result

The minimum covers the two-stage release in the reset's own domain and the
two-stage synchronizer through which the other domain learns of the reset.

A core reset alone
  Every core output falls at once: ``lane_ready``, ``cell_valid``,
  ``l1_tx_valid`` and ``l1_rx_ready`` are low from the assertion until the
  internal release. All queued cells and layouts are discarded, and no frame is
  built until a new COMMIT is accepted. The AXI side keeps its shadow registers,
  reports ``STATUS.CORE_RESET`` while the reset is seen, answers COMMIT with
  SLVERR during that time, and ends a commit in progress with
  ``STATUS.RESULT`` = lost, but for the window before BUSY falls that the RESULT field
  gives. No AXI access is held off.

An AXI reset alone
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` fall at once. The shadow registers return to 0. Frames go on
  with the layouts already in the core. A commit whose copy into the core has
  not yet been confirmed (an AXI reset asserted before the fourth ``clk`` edge after
  the COMMIT write's handshake) is discarded by the core, and a commit past that
  point completes, with ``STATUS.BUSY`` staying high until it does. Its result is
  then recorded in ``STATUS.RESULT``.

Both resets
  Everything returns to its reset state.

First access after a reset
  A transfer offered in the first cycle after the port reset rises is held by its
  valid until the internal reset is released, and then accepted. Lanes, the L1
  return and AXI all accept their first transfer within four rising edges of
  their clock after the reset port rises.

The neighbours must be reset with the core. The interleaver, the L1 encoder and
the OFDM builder must be reset whenever ``rst_n`` is asserted and must restart at a
frame boundary with no old data, because the lanes, the L1 return and the cell
stream carry no frame marker on the input side.

Modes: functional (``scan_en`` = 0, ``test_mode`` = 0) and scan shift
(``scan_en`` = 1, ``test_mode`` = 1, both clocks at 20 MHz). Scan chains are inserted
by the flow, so ``scan_out`` is tied low in the RTL and follows the last flop of each
chain in the netlist.

Registers
---------

Byte addresses, 32-bit registers, ``s_axi_*addr[1:0]`` ignored. Reserved bits read 0
and ignore writes. ``WSTRB`` selects the bytes written in shadow registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46420308
     - [31:16] 0x4642, [15:8] version (3 from release 1.5, 2 in releases 1.1 to 1.4, 1 in
       release 1.0), [7:0] ``NUM_LANES``
   * - 0x004
     - COMMIT
     - WO
     - 0
     - [0] write 1 to commit the shadow configuration, reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] CORE_RESET, [3:2] RESULT, [6:4] CAUSE, [8] RUNNING
   * - 0x00C
     - COMMIT_FRAME
     - RO
     - 0
     - [15:0] frame number whose page was built from the last accepted commit
   * - 0x010
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames started since the core reset (wraps), so F+1 from the start of frame F
   * - 0x014
     - ERRORS
     - RO
     - 0
     - [0] UNDERFLOW, [1] L1_SYNC, [2] STALL (new in release 1.5), [15:8] UNDERFLOW_LANE
       (new in release 1.1)
   * - 0x040
     - FRAME_P2
     - RW
     - 0
     - [14:0] ``C_P2`` cells per P2 symbol, [19:16] ``N_P2`` P2 symbols
   * - 0x044
     - FRAME_L1
     - RW
     - 0
     - [14:0] ``L1_CELLS`` L1 cells per P2 symbol
   * - 0x048
     - FRAME_DATA
     - RW
     - 0
     - [14:0] ``C_DATA`` cells per data symbol, [27:16] ``L_DATA`` data symbols
       (the frame-closing symbol included)
   * - 0x04C
     - FRAME_FC
     - RW
     - 0
     - [14:0] ``N_FC`` cells of the frame-closing symbol, 0 for none
   * - 0x050
     - FRAME_MISC
     - RW
     - 0
     - [3:0] ``NUM_PLP``, [15:8] ``NUM_T2_FRAMES``, [23:16] ``L1_CHANGE_COUNTER``
   * - 0x054
     - STREAM_CUTOFF
     - RW
     - 0
     - [11:0] symbol index from which the next frame's page may be streamed
   * - 0x058
     - SUBSLICES
     - RW
     - 0
     - [14:0] ``NUM_SUBSLICES``
   * - 0x05C
     - AUX_CFG
     - RW
     - 0
     - [21:0] ``AUX_CELLS``, [31] ``NUM_AUX`` (0 or 1)
   * - 0x060
     - AUX_CELL
     - RW
     - 0
     - [31:0] value of every auxiliary cell
   * - 0x064
     - L1_CRC_INIT
     - RW
     - 0
     - [31:0] CRC-32 state after the L1-post configurable part
   * - 0x080 + 8i
     - PLP_CFG(i)
     - RW
     - 0
     - [7:0] ``PLP_ID``, [9:8] ``PLP_TYPE``, [11:10] ``PLP_MOD``,
       [12] ``PLP_FEC_TYPE``, [23:16] ``P_I``
   * - 0x084 + 8i
     - PLP_BLOCKS(i)
     - RW
     - 0
     - [9:0] ``PLP_NUM_BLOCKS``

``i`` runs from 0 to 7. Every other address is unmapped.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - BUSY
     - A commit is in progress: from the accepted COMMIT write until its result.
       BUSY is also high for the first three ``axi_aclk`` cycles after the AXI reset is
       released, while the synchronizer from the core settles, and then for as long
       as the core finishes a commit begun before the AXI reset.
   * - CORE_RESET
     - The core is in reset, as seen through the synchronizer in the AXI domain. It also
       reads 1, and the core's registers read 0, in the first two ``axi_aclk`` cycles after
       the AXI reset is released.
   * - RESULT
     - Outcome of the last commit that ended since the AXI reset, a commit begun before
       the reset included: 0 none, 1 accepted, 2 refused, 3 lost (core reset during the
       commit, or its copy discarded). RESULT and CAUSE keep the previous outcome until
       BUSY falls, and then hold one whole outcome. A core reset asserted less than two
       ``axi_aclk`` cycles before BUSY falls can leave that commit's own outcome in place
       of lost. A core reset asserted before the third rising edge of ``axi_aclk``
       after ``axi_aresetn`` rises leaves a commit begun before the AXI reset at
       RESULT = none. An AXI reset asserted before the first rising edge of ``axi_aclk``
       after BUSY falls can report that commit's outcome once more after the reset, with
       BUSY high for up to six ``axi_aclk`` cycles after the release.
   * - CAUSE
     - Causes of the refusal when RESULT is refused, 0 otherwise: [4] FRAME, [5] DIVIDE,
       [6] CAPACITY.
   * - RUNNING
     - The core has an active layout and builds frames.

ERRORS flags are sticky and cleared when the frame arithmetic accepts a commit. UNDERFLOW is set
when the mapper, after the first cell of a symbol, waits for a lane that is empty
while the output has room (at most 4 cells, 5 in ``frame_builder_bw10``, decided and not
yet taken at the ``cell_*`` port). L1_SYNC is set when
the last L1 cell of a frame, by the count ``N_P2 * L1_CELLS``, does not carry
``l1_rx_last``, or an earlier one does.

UNDERFLOW_LANE bit ``8 + n`` is set in the cycle in which UNDERFLOW is set for a
wait on lane ``n``. The mapper waits for one lane at a time, so UNDERFLOW is always
the OR of the UNDERFLOW_LANE bits set since the last accepted commit or core reset.
Firmware uses the bits to find the PLP whose source ran dry. Bits ``[15:8]`` are new
in release 1.1 and read 0 in release 1.0, whose ID reads version 1.

STALL is set in every ``clk`` cycle in which ``cell_valid`` is high, ``cell_ready`` is low
and ``cell_first`` is low: the OFDM builder holds back a cell inside a symbol. A wait
before the first cell of a symbol (``cell_first`` high) does not set it; a wait on any
later cell of the symbol, its last cell included, does. STALL is new in release 1.5 and
reads 0 in earlier releases, whose ID reads version 2 or 1. It follows every rule below
for ERRORS flags.

Every ERRORS flag follows the same rule when it is set in the cycle in which the
frame arithmetic accepts a commit: the accept clears the flags set before that
cycle, and the flag set in that cycle stays set. A core reset clears all flags, and
ERRORS reads 0 while CORE_RESET is high.

A read of ERRORS returns the flags as they stand before the ``clk`` edge that ends
the read's address transfer (``s_axi_arvalid`` and ``s_axi_arready`` both high). A
set or an accept in the cycle that ends at that edge is seen by the next read.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time. When ``AWVALID`` and ``WVALID``
are both high and no write response is waiting, it raises ``AWREADY`` and ``WREADY``
together for one cycle, in the next cycle, and ``BVALID`` rises in the cycle after
the transfer. Reads work the same way with ``ARVALID``, ``ARREADY`` and ``RVALID``.
The ready signals come from flops, so a valid that is withdrawn, against the AXI
rules, can still see one ready. A read accepted in the same cycle
as a write returns the value from before the write.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Write to a shadow register, no commit accepted since the AXI reset in progress
     - OKAY
     - Bytes selected by ``WSTRB`` are written
   * - Write to a shadow register while a commit accepted since the AXI reset is in
       progress
     - SLVERR
     - None
   * - Write COMMIT with ``WDATA[0]`` = 1 and ``WSTRB[0]``, BUSY low, CORE_RESET low
     - OKAY
     - Commit starts, BUSY rises with the response
   * - Write COMMIT with ``WDATA[0]`` = 1 and ``WSTRB[0]``, BUSY or CORE_RESET high
     - SLVERR
     - None
   * - Write COMMIT otherwise
     - OKAY
     - None
   * - Write to a read-only or unmapped address
     - SLVERR
     - None
   * - Read of any mapped register
     - OKAY
     - Returns the value
   * - Read of an unmapped address
     - SLVERR
     - Returns 0

A read of the core's registers (COMMIT_FRAME, FRAME_COUNT, ERRORS, RUNNING) returns
0 while CORE_RESET is high. A read that meets the assertion of ``rst_n`` in the
two cycles before CORE_RESET rises can return a mix of old and reset values.

Configuration and commit
------------------------

Software writes the shadow registers and then COMMIT. The AXI side raises a request
level, which reaches the core through a two-stage synchronizer. The core copies the
whole shadow into its candidate bank in one cycle and raises an acknowledge, which
returns through a two-stage synchronizer, and the AXI side then drops its request.
The shadow cannot change while a commit accepted since the AXI reset is in progress.
The core confirms the copy when it has seen no AXI reset in the three cycles after it,
and otherwise discards the candidate with RESULT = lost. A commit whose request an AXI
reset clears before the core copies the shadow (the reset asserted before the first
``clk`` edge after the COMMIT write's handshake) ends with RESULT = none.

The frame arithmetic then checks the candidate and computes its layout. A refused
candidate is dropped (RESULT = refused, CAUSE set) and nothing else changes. An
accepted candidate waits until it can be given a frame. The core drops the
acknowledge when the page built from the accepted candidate is complete, and BUSY
falls with RESULT = accepted and COMMIT_FRAME set.

Which frame a commit applies to
  Let frame ``F`` be on air. The page of frame ``F+1`` is built at the start of
  frame ``F`` and may be rebuilt until it starts streaming. A commit accepted while
  that page has not started streaming replaces the layout of frame ``F+1``, and its
  page is rebuilt at once. A commit accepted later waits, with BUSY high, until
  frame ``F+1`` starts, and then applies to frame ``F+2``. Before the first frame
  after a core reset, the first accepted commit applies to frame 0, and a commit
  accepted after frame 0's page has started streaming applies to frame 1. Frames
  are numbered from 0 at the first frame after a core reset.

Deadline
  For a commit that is applied at once, BUSY falls with RESULT = accepted, and the
  page is complete, within 2,000 ``clk`` cycles of the COMMIT write response. A
  commit that waits has its page complete within 2,000 cycles of the frame start
  that it waits for.

Refusal causes
  Each cause is evaluated on the candidate and reported as a set.

  - FRAME: ``N_P2`` = 0, ``L1_CELLS`` < 8, ``L1_CELLS`` > ``C_P2``, ``C_DATA`` = 0,
    ``L_DATA`` = 0, ``N_FC`` > ``C_DATA``, ``NUM_PLP`` = 0 or greater than
    ``NUM_LANES``, ``NUM_T2_FRAMES`` = 0, ``PLP_TYPE`` = 3 for a PLP below
    ``NUM_PLP`` (PLPs 0 to 7 when ``NUM_PLP`` is above 8), or a frame capacity ``C_TOT`` of 2^22 or more.
  - DIVIDE: for a PLP below ``NUM_PLP`` (PLPs 0 to 7 when ``NUM_PLP`` is above 8),
    ``P_I`` = 0, or ``PLP_NUM_BLOCKS`` times
    ``C_FEC`` is 2^22 or more, or that product is not a multiple of ``P_I``, or the
    PLP is of type 2 with ``D`` > 0 and ``NUM_SUBSLICES`` is 0 or does not divide
    ``D``.
  - CAPACITY: evaluated only when FRAME and DIVIDE are clear. The PLPs' cells plus
    ``AUX_CELLS`` (when ``NUM_AUX`` = 1) exceed ``C_TOT``.

Frame layout
------------

Cells per FEC block ``C_FEC`` follow from the LDPC block length and the bits per
cell (ETSI EN 302 755, section 6.3):

.. list-table::
   :header-rows: 1

   * - ``PLP_MOD``
     - Constellation
     - ``C_FEC``, 16K (``PLP_FEC_TYPE`` = 0)
     - ``C_FEC``, 64K (``PLP_FEC_TYPE`` = 1)
   * - 0
     - QPSK
     - 8100
     - 32400
   * - 1
     - 16-QAM
     - 4050
     - 16200
   * - 2
     - 64-QAM
     - 2700
     - 10800
   * - 3
     - 256-QAM
     - 2025
     - 8100

For every PLP ``i`` below ``NUM_PLP``, its cells in each T2-frame are
``D(i) = PLP_NUM_BLOCKS(i) * C_FEC(i) / P_I(i)``, because an interleaving frame of
``PLP_NUM_BLOCKS`` FEC blocks spans ``P_I`` T2-frames (ETSI EN 302 755, section
6.5). A type-2 PLP is sent in ``NUM_SUBSLICES`` sub-slices of ``D / NUM_SUBSLICES``
cells. PLPs at or above ``NUM_PLP`` take no part.

The frame's data cells are numbered by the cell address, from 0 at the first cell
after the L1 cells of the first P2 symbol. The capacity is

``C_TOT = N_P2 * (C_P2 - L1_CELLS) + (L_DATA - 1) * C_DATA + C_LAST``

where ``C_LAST`` is ``N_FC`` when ``N_FC`` > 0 and ``C_DATA`` otherwise. The
addresses are filled in this order, and a segment of zero cells is left out:

1. Common PLPs (``PLP_TYPE`` = 0), in increasing ``i``, ``D(i)`` cells each.
2. Type-1 PLPs (``PLP_TYPE`` = 1), in increasing ``i``, ``D(i)`` cells each.
3. ``NUM_SUBSLICES`` sub-slices. Each holds the type-2 PLPs (``PLP_TYPE`` = 2) in
   increasing ``i``, ``D(i) / NUM_SUBSLICES`` cells each. When no type-2 PLP has
   cells, this step is empty.
4. ``AUX_CELLS`` auxiliary cells when ``NUM_AUX`` = 1.
5. Dummy cells up to ``C_TOT - 1``.

Derived values: ``TYPE_2_START`` is the sum of the cells of steps 1 and 2.
``SUB_SLICE_INTERVAL`` is the sum of ``D(i) / NUM_SUBSLICES`` over type-2 PLPs.
``AUX_START`` is ``TYPE_2_START + NUM_SUBSLICES * SUB_SLICE_INTERVAL``.
``PLP_START(i)`` is the address of the PLP's first cell (its first sub-slice for
type 2), and 0 for a PLP with no cells.

Symbols and cells
-----------------

A frame has ``N_P2`` P2 symbols followed by ``L_DATA`` data symbols. A P2 symbol has
``C_P2`` cells, of which the first ``L1_CELLS`` are L1 cells taken from the L1
return in order, and the rest are data cells. A data symbol has ``C_DATA`` cells,
except the last one, which has ``N_FC`` cells when ``N_FC`` > 0. Data cells take the
next cell addresses in order.

.. list-table::
   :header-rows: 1

   * - Source
     - ``cell_kind``
     - ``cell_data``
   * - PLP ``i``
     - 0
     - The next cell of lane ``i``, in arrival order
   * - L1
     - 1
     - The next coded cell of the L1 return, in arrival order
   * - Auxiliary stream
     - 2
     - ``AUX_CELL``
   * - Dummy
     - 3
     - 0x40000000 when ``w(k)`` = 0, 0xC0000000 when ``w(k)`` = 1

Dummy cells carry +1 or -1 on I and 0 on Q, with I in Q1.14 format
(ETSI EN 302 755, section 8.3). ``w(k)`` is the BB scrambling sequence of
section 5.2.4 of that standard: generator ``1 + x^14 + x^15``, register loaded with
``100101010000000`` (stages 1 to 15) at the first dummy cell of every frame, and
``k`` the dummy cell's index within the frame. Each step outputs stage 14 XOR stage
15 and shifts that bit into stage 1. The first 16 bits of ``w`` are
``0000 0011 1111 0110``.

``cell_first`` and ``cell_last`` mark every symbol's first and last cell, and
``cell_frame`` the first cell of each frame.

Timing of the stream
  Inside a symbol, one cell is offered in every cycle while ``cell_ready`` is high,
  the lanes hold the cells that are due and the L1 return keeps up. A gap inside a
  symbol is only caused by an empty lane (which also sets ``ERRORS.UNDERFLOW``), a
  slow L1 return, or ``cell_ready`` low. The L1 return keeps up when each coded cell
  is taken no later than the edge after the one before it, so two coded cells of a
  symbol leave no further apart than they came in, or on consecutive cycles. Gaps
  between symbols are allowed. With
  ``cell_ready`` high from the mapper's decision onward, every cell is on
  ``cell_data`` within 5 ``clk`` cycles of that decision, also after a stall.

Frame start
  Frame ``F`` starts when its page has been streamed in full, frame ``F-1`` has
  issued its last cell, and the L1 return buffer holds 8 cells. Every further P2
  symbol of the frame also starts only with 8 cells in the buffer. A data symbol
  starts without waiting.

Lanes
~~~~~

Each lane has a FIFO of 1024 cells. ``lane_ready`` is high while the FIFO has room,
and the block never loses or reorders a cell. A lane whose FIFO is full holds
``lane_ready`` low until the mapper takes a cell from it. The frame takes exactly
``D(i)`` cells from lane ``i``, so the interleaver must form each interleaving frame
by the layout that the frame uses (COMMIT_FRAME says from which frame a new layout
applies). A lane can hold cells of several frames, formed by the old layout, when a
commit applies to the next frame. Software therefore writes COMMIT only when the
interleaver has sent no cell of a frame after the one on air, and the interleaver sends
none until BUSY falls. Software writes COMMIT no later than 2,000 cycles before the
``STREAM_CUTOFF`` symbol of frame ``F``, so that the commit applies to frame ``F+1``. The mapper never reads a FIFO entry in the cycle in which it is written.

L1 return
~~~~~~~~~

The block buffers up to 8 coded cells. ``l1_rx_ready`` comes from a flop and
counts a transfer in every cycle in which it was high, because ``l1_rx_valid`` goes
straight into a flop. It is high while the buffer has room for two more cells, and
with one entry free it is high only every other cycle. Each frame takes exactly ``N_P2 * L1_CELLS`` coded cells, and the encoder
marks the last one with ``l1_rx_last``.

L1-post dynamic signalling
--------------------------

For every frame the block builds a page of the L1-post dynamic fields (ETSI EN 302
755, section 7.2.3.2) from the frame's own layout. The fields are sent most
significant bit first, in this order:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - ``FRAME_IDX``
     - 8
     - Frame index within the super-frame
   * - ``SUB_SLICE_INTERVAL``
     - 22
     - As derived above
   * - ``TYPE_2_START``
     - 22
     - As derived above
   * - ``L1_CHANGE_COUNTER``
     - 8
     - From FRAME_MISC
   * - ``START_RF_IDX``
     - 3
     - 0
   * - ``RESERVED_1``
     - 8
     - 0
   * - ``PLP_ID`` (each PLP ``i`` below ``NUM_PLP``)
     - 8
     - From PLP_CFG(i)
   * - ``PLP_START`` (each PLP)
     - 22
     - As derived above
   * - ``PLP_NUM_BLOCKS`` (each PLP)
     - 10
     - From PLP_BLOCKS(i)
   * - ``RESERVED_2`` (each PLP)
     - 8
     - 0
   * - ``RESERVED_3``
     - 8
     - 0
   * - When ``NUM_AUX`` = 1: ``AUX_PRIVATE_DYN``
     - 48
     - 4 zero bits, ``AUX_START`` (22 bits), ``AUX_CELLS`` (22 bits)

That is ``B = 79 + 48 * NUM_PLP + 48 * NUM_AUX`` bits. They are packed into 32-bit
words from bit 31 of word 0 down, and the last field word is padded with zeros. A
last word holds the CRC-32 of the ``B`` bits (padding excluded), computed with the
polynomial 0x04C11DB7, most significant bit first, starting from ``L1_CRC_INIT``,
with no final inversion (ETSI EN 302 755, annex F). A page therefore has
``ceil(B / 32) + 1`` words, 17 at most, and ``l1_tx_last`` marks the CRC word.

``FRAME_IDX`` is 0 for the first frame after a core reset. Each later frame takes
the previous index plus 1, or 0 when that sum is equal to or greater than its
layout's ``NUM_T2_FRAMES``.

Streaming
  The page of frame ``F+1`` is streamed when it is complete, the encoder has taken
  the last word of frame ``F``'s page, and the mapper has decided the first cell of
  the symbol of frame ``F`` with the index ``STREAM_CUTOFF`` of frame ``F``'s layout
  (counted from 0 at the first P2 symbol; a cut-off beyond the last symbol means once
  frame ``F`` has issued its last cell). The page of the
  first frame after a core reset is streamed as soon as it is complete. A page is
  never written while it is streamed, and a page that has started streaming is
  never rebuilt.

Lead time
  The encoder must return the first 8 coded cells of a frame soon enough after
  that frame's page for the frame to start on time. ``STREAM_CUTOFF`` is set so
  that the page stream (at most 17 cycles) plus the encoder's return latency fits
  in the rest of frame ``F``. When it does not, frame ``F+1`` starts late, with a
  gap between frames but with no error.

Resources that requests can meet on
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - COMMIT and a shadow write
     - Writes are taken one at a time in the order of their acceptance. A shadow
       write after an accepted COMMIT gets SLVERR until BUSY falls.
   * - COMMIT during a commit
     - SLVERR, no effect.
   * - COMMIT during a core reset
     - SLVERR while CORE_RESET is high. A commit that the core reset interrupts
       ends with RESULT = lost, but for the window before BUSY falls that the RESULT
       field gives.
   * - STATUS read during an update
     - Each field changes in one ``axi_aclk`` cycle. A read returns it either
       before or after the change.
   * - Lane FIFO full
     - ``lane_ready`` stays low. No cell is dropped.
   * - Lane FIFO empty inside a symbol
     - The mapper waits for the cell. ``ERRORS.UNDERFLOW`` and the lane's bit of
       ``ERRORS.UNDERFLOW_LANE`` are set.
   * - ERRORS flag set and commit accepted in one cycle
     - The flag set in that cycle stays set, and the flags set before it are
       cleared.
   * - ERRORS read in the cycle of a set or an accept
     - The read returns the flags from before that cycle's closing ``clk`` edge.
   * - SRAM write and read of one address
     - Cannot happen. A lane reads an entry only from the cycle after its write.
   * - Page build and page stream
     - Cannot meet. The two pages of the L1 SRAM alternate, a page is streamed
       only once complete, and the page being streamed is never built.

The 10 MHz derivative at the ports
----------------------------------

``frame_builder_bw10`` has the same ports, registers and function as ``frame_builder``. What is
seen at its ports differs in timing, and the differences come from three changes inside it. A
lane read takes two cycles and the mapper has one more stage, so a decided cell reaches
``cell_data`` on the fifth edge rather than the fourth. Six cells can be between the decision
and the port rather than five. L1 cells pass a second register. Every number in this section is
a count of each level's own ``clk`` cycles.

We compared the RTL of the two levels in run compare_levels (``make compare-levels`` at commit
9a44d1f). Each level runs the testbench at its own clock and answers with its own ready signals.
The k-th event on each port of one level is matched with the k-th event of the other, within
each core reset, and an offset is the ``frame_builder_bw10`` cycle less the ``frame_builder``
cycle. AXI reads are matched by address and data in order, so that a polling loop that turns
once more in one level does not shift the later reads. Offsets are reported and never fail the
comparison. A difference in content fails it unless it is one of the stated differences below,
and a stated difference that no longer occurs fails it too.

The comparison ran five tests: workload, underflow_lanes and random with seeds 1 to 3.

Differences in timing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port or register
     - ``frame_builder``
     - ``frame_builder_bw10``
     - Run and measurement
   * - ``cell_*``
     - Reference
     - Every cell is offered one cycle later
     - workload: all 201,845 cells of frames 0 and 1 at +1. The first cell after the first
       COMMIT is offered at cycle 1,434 and 1,435 in the two levels.
   * - Lane to ``cell_*``
     - At least 5 cycles from a lane transfer to the same cell offered on ``cell_*``
     - At least 6 cycles
     - underflow_lanes: 5 to 5,868 and 6 to 5,871. With full FIFOs (workload) the most common
       latency is 1,026 and 1,027 cycles.
   * - ``lane_ready``
     - Falls when the lane's cells between its port and the ``cell_*`` port number 1,024 to
       1,029, most often 1,027
     - 1,024 to 1,030, most often 1,028
     - workload: 14,097 and 14,094 falls. The FIFO holds 1,024 cells in both. The derivative
       holds one more cell after its FIFO, so a lane can take one more cell before
       ``lane_ready`` falls while ``cell_ready`` is low.
   * - ``l1_rx_ready``
     - Low for 13 cycles when the L1 return buffer fills before a P2 symbol
     - Low for the same 13 cycles, one cycle later
     - workload: low from cycle 102,408 and 102,409 and high again from 102,421 and 102,422.
       Under encoder stalls it toggles more often (47 edges against 33).
   * - Cells after a core reset
     - First cell on ``cell_*`` taken on edge 1,134 after the release of ``rst_n``
     - Edge 1,135
     - underflow_lanes: 32 releases. Lane cells, coded L1 cells and ``l1_tx`` words are first
       taken on the same edge in both levels.

Where the testbench stalls the stream at random (the last frame of workload), the offsets range
from -35 to +21 cycles, because the stalls themselves fall on other cells.

Differences in content
~~~~~~~~~~~~~~~~~~~~~~

In run compare_levels the levels differ in content only in the register reads below, all in
underflow_lanes. Each is a stated difference, listed in ``tests/level_differences.txt`` with its
run, its reads (index in each level's sequence of AXI reads) and the values read.

.. list-table::
   :header-rows: 1

   * - Reads
     - ``frame_builder``
     - ``frame_builder_bw10``
     - Cause
   * - ERRORS, reads 8,651 and 8,646
     - 0x00000000
     - 0x00001001
     - The output is stopped 5 cells ahead of the lane 4 cell that runs empty. The derivative
       holds one more cell after the mapper's decision, so its mapper reaches the empty lane
       and sets UNDERFLOW and the lane 4 flag.
   * - ERRORS, reads 8,788 and 8,783
     - 0x00001001
     - 0x00000000
     - The testbench searches for the largest lead that still sets the flag, so after the read
       above it stops the output 4 cells ahead in ``frame_builder`` and 6 cells ahead in the
       derivative. Both values follow the rule of each level.
   * - STATUS, reads 551/551, 828/827, 972/970, 1,659/1,656 and 2,080/2,076
     - One more read of 0x00000105 (BUSY and RUNNING)
     - No such read
     - In 5 of the 72 commits the testbench polls STATUS on other cycles in the two levels, and
       ``frame_builder`` sees BUSY high once more before it reads BUSY low. In all 72 commits
       the cycles between which BUSY fell, counted from the release of ``rst_n``, overlap in the
       two levels.

The UNDERFLOW reads are a real difference of the two levels. Both levels follow the rule in
Registers (the mapper waits for an empty lane while the output has room), but the derivative has
one more cell of room, so the same stall can set the flag in one level and not in the other. The
STATUS reads differ only in when the testbench looks.

Equal at the ports
~~~~~~~~~~~~~~~~~~

Apart from the reads above, every compared event had the same content in both levels:

* every cell, lane transfer, L1 page word, coded L1 cell, AXI write response and AXI read in
  workload and underflow_lanes (302,767 and 74,054 cells)
* in the random runs, everything up to the point given in the next subsection
* in workload, 51 of the 68 ``l1_tx`` words taken on the same cycle (the others are in the last
  frame, whose encoder stalls are random)
* in workload, the first STATUS read with BUSY low 976 cycles after the COMMIT handshake in both
  levels
* the workload figures of 27,404 cycles per 32K data symbol and 984 cycles from COMMIT to a
  complete L1 page

What is not compared
~~~~~~~~~~~~~~~~~~~~

The testbench draws every random choice from one sequence and reacts to the ready signals. Once
the two levels answer on other cycles, it can ask each level for other things. The comparison
therefore stops at the first request of the testbench that differs between the levels, where a
request is an AXI write, the address of an AXI read or a change of a reset. Extra turns of a
polling loop do not count as a request that differs, but their values are compared. Events from
that point on are counted and not compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Not compared from cycle (``frame_builder`` / ``frame_builder_bw10``)
     - First request that differs
     - Cells on ``cell_*`` compared / not compared
   * - random seed 1
     - 1,409 / 1,409
     - AXI read 58 of ERRORS against ID
     - 14 / 22,157 and 25,726
   * - random seed 2
     - 1,379 / 1,377
     - AXI read 78 of FRAME_COUNT against ID
     - 176 / 25,150 and 18,263
   * - random seed 3
     - 841 / 849
     - AXI read 23 of ERRORS against FRAME_P2
     - 6 / 25,919 and 30,335

In workload and underflow_lanes the requests of the testbench are the same in both levels, and
the whole run is compared. The random runs therefore cover only the first configuration and the
filling of the lanes, and are of little weight in this comparison.

The following are not compared:

* The stalls that the testbench itself applies (``lane_valid``, ``l1_rx_valid`` and
  ``cell_ready``) are not counted as requests. In the random runs they already fall on other
  cycles before the point above, and in underflow_lanes the output stops on other cells after
  ERRORS read 8,651. They change the timing of the events, and the content only through the
  reads listed above.
* The content of the ``lane_ready`` and ``l1_rx_ready`` edges, which are paired by time within 64
  cycles and reported as offsets.
* The scan ports and the netlists of the two levels.
