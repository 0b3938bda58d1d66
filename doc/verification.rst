Verification
============

We verify ``frame_builder`` at its ports against a reference model written from the
interface specification. The model turns a configuration into its layout, L1-post page and
refusal causes, and the self-checking testbench drives every port with models of the
neighbours and checks every transfer that the block makes. The bench uses nothing inside the
design.

Reference model
---------------

``model/fb_model.py`` is plain Python. It holds:

- the cells per FEC block ``C_FEC`` (ETSI EN 302 755, section 6.3) and the cells per frame
  ``D(i)``, which divide by ``P_I`` (section 6.5),
- the refusal causes FRAME, DIVIDE and CAPACITY as the specification lists them,
- the layout of PLP mapping (section 8.3): common and type-1 PLPs, the sub-slices of the
  type-2 PLPs, auxiliary and dummy cells, with ``TYPE_2_START``, ``SUB_SLICE_INTERVAL``,
  ``AUX_START`` and ``PLP_START``,
- the L1-post dynamic page (section 7.2.3.2) and its CRC-32 (annex F),
- the dummy cell sequence, the BB scrambling sequence of section 5.2.4,
- the expected cell stream of a frame, with its markers, from the lane and L1 inputs.

``python3 model/selftest.py`` checks the first 16 bits of the dummy sequence
(0000 0011 1111 0110), the MPEG-2 CRC-32 of "123456789" (0x0376E6E7), a small layout worked
out by hand, three of its page words, positions in its expected stream, and three refusals.

``python3 model/gen_cases.py`` writes the bench's inputs into ``tests/cases``:
``fb_configs.hex`` holds one 512-word record per configuration (the shadow register values,
the expected result and causes, the layout, the segment lists and the page for each
``FRAME_IDX`` up to 18), ``fb_configs.txt`` lists the same records for reading, and
``fb_golden.hex`` is the model's own output stream of the first two frames of one
configuration. The random configurations come from fixed seeds, so the files are regenerated
exactly.

Testbench
---------

The bench is ``tb/fb_tb.sv`` with its test sequences in ``tb/fb_tb_tests.svh``. ``clk`` runs at
``+period_ns`` and ``axi_aclk`` at twice that, with its rising edges on every other ``clk``
rising edge. Each run is chosen by ``+test`` (and ``+seed``) and ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Model
   * - Interleaver
     - Lane ``n`` sends ``{n, count}`` (4-bit lane, 28-bit count) from 0 after each core
       reset, with offers withheld at random when a run asks for it.
   * - L1 encoder
     - Takes pages with a steady or random ``l1_tx_ready``. After a latency it returns
       ``N_P2 * L1_CELLS`` coded cells for each page, cell ``j`` being the page's CRC word
       XOR ``j * 0x9E3779B1``, with ``l1_rx_last`` on the last and with random gaps.
   * - OFDM builder
     - ``cell_ready`` steady, random, or low for 16 cycles after every symbol.
   * - Software
     - AXI4-Lite master that drives and samples between clock edges, with random waits
       before each valid and ready when a run asks for it.

The bench checks:

- every output cell, its kind, ``cell_first``, ``cell_last`` and ``cell_frame`` against the
  layout that the frame's own L1 page carries, so the signalled layout must describe the cells
  that follow it,
- every page against the model's page for one of the layouts committed since the previous
  page, with the ``FRAME_IDX`` that follows the previous one, and its length and
  ``l1_tx_last``. Past the 18 stored values of ``FRAME_IDX`` the bench forms the page from the
  model's first one and takes the CRC-32 again, and at the start of every run it checks that
  it forms every stored page the same way,
- that lane cells leave in order with none lost or repeated, and that dummy cells follow the
  model's sequence from the first dummy cell of each frame,
- that a frame starts only after its page was taken in full and 8 of its coded cells were
  returned, and each later P2 symbol only with 8 more,
- no gap inside a symbol in runs whose neighbours never stall,
- that a page starts streaming no earlier than its frame's predecessor reaching the
  ``STREAM_CUTOFF`` symbol (6 cycles allowed for the port latency),
- valid and data held until ready on the cell stream, ``l1_tx`` and the AXI responses,
  ``AWREADY`` equal to ``WREADY``, nothing accepted while a response waits, and ``BVALID``
  and ``RVALID`` in the cycle after the request,
- every commit's RESULT and CAUSE against the model, and COMMIT_FRAME naming a page that had
  not started streaming at the commit and that carries the committed layout,
- a page complete within 2,000 cycles of the COMMIT response (24 cycles are allowed for the
  STATUS path and the polling), or of the frame start a waiting commit waited for,
- shadow registers as written, with ``WSTRB`` and their field masks, and ERRORS,
  FRAME_COUNT and RUNNING as the stream seen at the ports implies,
- ports idle from a reset's assertion until its release on the second edge, and the first
  transfer offered after a reset taken within four edges.

A watchdog ends a run with ``BENCH FAIL`` when no port moves for 60,000 cycles, and every
wait has its own limit.

Runs
----

Times are Verilator run times on the RTL, about 12 s for all runs together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Findings
     - Time (s)
   * - ``+test=workload``
     - The 32K configuration (``C_P2`` = 22112, ``C_DATA`` = 27404, every kind of PLP, aux and
       dummy cells, a frame-closing symbol). A second commit in frame 0 changes frame 1.
       Sink and encoder stall in frame 2. Prints ``symbol_cycles`` and ``l1_cycles``.
     - R4, R8
     - 1.9
   * - ``+test=random +seed=1``
     - Fourteen random configurations, three of them refused, committed at random times with
       random stalls on every interface. Seeds 2 and 3 run in the port and level comparisons,
       since sign-off takes at most twelve bench runs.
     - R1, R2, R7
     - 0.2 to 0.4
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+1``
     - From a random start both resets at their minimum length, then each alone and both
       together in mid-traffic, with an AXI access, a lane cell and a coded L1 cell offered in
       the first cycle after each release, and the AXI reset taken with ``BVALID`` and
       ``RVALID`` high.
     - R5, R11
     - 0.1
   * - ``+test=sweep_core``
     - A 16-cycle core reset started in each cycle of the first and last 40 cycles of a
       commit and in every eighth cycle between (186 starts), each followed by a commit that
       must be accepted.
     - R5
     - 2.3
   * - ``+test=sweep_axi``
     - The same sweep with an 8-cycle AXI reset, while frames go on.
     - R5, R11
     - 3.3
   * - ``+test=reviews_a``
     - The model's stream for two frames, a layout change followed for three frames, a second
       COMMIT and a write to every shadow register while busy, a refused commit between good
       frames, PLPs without cells (first, in the middle, in the type-2 group, no dummy cells,
       no type-2 cells), eight type-2 PLPs, 135 short frames that take ``FRAME_IDX`` and
       FRAME_COUNT past 128 with two layout changes on the way, and a 300-cycle core reset
       with a commit pending.
     - R2, R3, R5, R6
     - 0.4
   * - ``+test=reviews_b``
     - Two P2 symbols of 2,500 L1 cells, ``P_I`` of 1, 2 and 3 with a random
       ``l1_tx_ready``, commits before and after the cut-off symbol, cut-offs at the first
       symbol and beyond the frame, and commits around a frame start and a page stream,
       bisected to the last cycle that still changes the next page.
     - R1, R4, R7, R9
     - 2.4
   * - ``+test=registers``
     - Reset values, unmapped and read-only addresses, byte strobes and field masks, a read
       taken with a write, 28 configurations that try every refusal cause and the accepted
       boundaries, UNDERFLOW from a lane held back, L1_SYNC from an early and a missing
       ``l1_rx_last``, and resets in test mode.
     - R2, R9
     - 0.3
   * - ``+test=axi_reset_result``
     - 16-cycle AXI resets started in each of the first 13 cycles after the COMMIT handshake,
       and resets that outlast the commit started across it. A layout that then appears in
       the pages must read RESULT accepted, with a COMMIT_FRAME that names its first frame,
       and one that never appears must read lost.
     - R5
     - 1.6
   * - ``+test=shift_reset``
     - Four times: resets in shift mode with the design's assertions on, then functional
       resets, a commit and two frames.
     - R5
     - 0.2

The workload gives ``symbol_cycles`` 27404 (every 32K data symbol leaves in exactly its cell
count) and ``l1_cycles`` 984.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R1
     - ``reviews_b`` (commits 1 to 3 cycles and a lead time before a frame start, and the
       bisected page stream), with the page-to-cells check in every run
   * - R2
     - ``reviews_a``, ``registers``, ``random``
   * - R3
     - ``reviews_a``
   * - R4
     - ``reviews_b``, ``workload`` (no gap inside any symbol)
   * - R5
     - ``reviews_a``, ``resets``, ``sweep_core``, ``sweep_axi``
   * - R6
     - ``reviews_a``, and every later page in every run
   * - R7
     - ``reviews_b``, ``random``
   * - R8
     - The workload with sink and encoder stalls for the port comparison, and the wrapper
       assertion in every run
   * - R9
     - ``reviews_b``, ``registers``
   * - R10
     - Not the bench. A layout measurement by the skew and insertion script.
   * - R11
     - ``resets``
   * - R12
     - Not the bench. The five-cycle decision-to-port latency is not seen at the ports.
   * - R13 to R17
     - Not the bench. Floorplan checks, placement records and the port comparison.

We checked that the bench fails on a broken design with eight one-line changes to a copy of
the RTL. Every change failed at least one run. Sign-off's coverage and mutant figures are
given under Coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that failed
   * - One tap of the dummy sequence moved
     - all but ``resets``
   * - CRC-32 started from all ones, not ``L1_CRC_INIT``
     - all but ``resets``
   * - I and Q of lane 3 swapped
     - all but ``resets``
   * - ``l1_tx_ready`` ignored
     - ``workload``, ``random``, ``reviews_b``
   * - ``WSTRB`` ignored
     - ``registers``
   * - ERRORS.UNDERFLOW never set
     - ``registers``
   * - ERRORS not cleared by an accepted commit
     - ``registers``
   * - ``FRAME_IDX`` wrapped by the previous layout's ``NUM_T2_FRAMES``
     - ``random``, ``sweep_core``, ``sweep_axi``, ``reviews_a``, ``reviews_b``

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

- ``FRAME_IDX`` returns to 0 when the previous index plus 1 is at least the new layout's
  ``NUM_T2_FRAMES``, also after a change to a smaller count.
- A commit applies at once when its page is the first one not streamed at the COMMIT
  handshake. The 2,000-cycle deadline is then counted from the COMMIT response, and otherwise
  from the observed start of the frame it waited for.
- ``BVALID`` and ``RVALID`` rise in the cycle that follows the request's handshake.

Known misses
------------

- The reset sweeps start a reset in every cycle only where the commit handshake changes
  level (its first and last 40 cycles). In between they take every eighth cycle.
- A COMMIT can only land on ``axi_aclk`` edges. Commits before a frame start land 0 or 2
  cycles ahead of it, or 1 or 3, depending on that frame's parity.
- Scan shift is not run, since the chains exist only in the netlist. ``shift_reset`` holds
  ``scan_en`` and ``test_mode`` high through resets with no traffic, and ``registers`` raises
  ``test_mode`` alone for one reset.
- FRAME_COUNT and COMMIT_FRAME are not run past their 16-bit wrap.
- The five-cycle latency, the clock tree and the two netlists' equality are measured by
  their own scripts.

Coverage and mutants
--------------------

``signoff run signoff/frame_builder.toml --only coverage,mutants`` on the ten runs gives 100% of
lines and 99.8% of branches (420 of 421). With the default draw it catches 27 of 30 mutants
over all modules and 20 of 20 in control logic. Three mutants survive. One of them (the aux
cell register without its reset) is set aside by the scan-mode rule in some runs, when
sign-off's analysis of it finishes in time, and the count is then 28 of 30. We ran all three
in every run by hand, and every run passes.

No port-level test can catch them, and we add none. In a zero-delay simulation every input of
the aux cell register and of the L1 SRAM's write port comes from a flop on the rising edge of
``clk``, so it holds from just after one rising edge to the next. A load on the falling edge
therefore takes exactly the value that the next rising edge would take, half a cycle early. The
ports can only see this when something samples the early value at that next rising edge, or
when a core reset asserted in the half cycle cancels the correct load. The half-cycle timing
path itself is not modelled. We measured the spacing below in all ten runs with a probe bound
into a scratch copy of the bench, which is not part of the bench.

- Clock inverted at the aux cell register's clock gate. The register loads in the cycle in
  which a frame's first cell is at the cell mux (``mux_frame``). That cell is always an L1
  cell, because a frame opens with a P2 symbol whose first ``L1_CELLS`` cells (at least 8)
  are L1 cells. In that cycle the mutant takes the new ``AUX_CELL`` at the falling edge and
  the RTL at the rising edge that ends it, and the mux does not select the register then. The
  first aux cell reaches the mux at least 8 cycles later (70 in the bench), and the last aux
  cell of the previous frame passed the mux before the load. Both versions therefore hold the
  same value at every edge at which an aux cell is taken, although the value changes at up to
  187 loads in a run.
- Aux cell register without its reset. After a core reset the mapper issues nothing until a
  frame starts, and that frame's first cell loads the register as above before any aux cell
  reaches the mux. The value that the reset clears is never sent, and no run sent an aux cell
  before the first load after a reset.
- Clock inverted at the write port of the L1 SRAM. Enable, address and data of port A come
  from the L1 builder's flops and from ``frame_count[0]``, so the mutant writes the same word
  to the same address half a cycle early. The SRAM model returns a different word only when a
  read of that address falls on the edge of the write, and no cycle has both a write and a
  read. The builder and the stream use the same half, selected by ``frame_count[0]``, which
  changes only at a frame start. ``page_complete`` rises at the edge that writes the CRC word,
  the stream starts at the next edge and the first read is at the edge after, 2 cycles after
  the last write. A page that has started streaming is never rebuilt, and the next build
  starts at the frame start, which waits until the encoder has taken the page's last word,
  after its last read. A rebuild can therefore never meet a stream, in either half. In the ten
  runs the nearest read came 2 cycles after a write and the nearest write 38 cycles after a
  read. A core reset asserted in the half cycle leaves one word written in the mutant that the
  RTL never writes, but after the reset the page of frame 0 is built in full before it is
  streamed, and a stream reads only the words that its own build wrote.

An earlier version of the SRAM wrappers' capture check fired at the first clock edge from a
random start, before any reset had acted, and failed ``resets``. The check now waits for the
first reset.

Release 1.1
-----------

The bench of release 1.1 extends the bench above from the interface specification's
register section. It was first a patch (``eco/eco1/tb.patch`` at commit fcd4ade); from
release 1.2 on it is ``tb/`` itself, as the lock holds it. It expects ID version 2 wherever the bench
reads ID, checks in every random run that ``ERRORS[31:16]`` and ``ERRORS[7:2]`` read 0 and
that UNDERFLOW equals the OR of ``ERRORS[15:8]``, expects ``0x401`` for the lane 2 underflow
of ``registers``, and checks that the workload ends with ERRORS at 0. The model has no
register file and is unchanged. The run ``+test=underflow_lanes`` (0.9 s) uses the
configuration of eight type-2 PLPs and gives each lane a budget of cells, so that it runs
empty at a chosen cell of a chosen frame.

.. list-table::
   :header-rows: 1

   * - Case
     - How ``underflow_lanes`` tests it
   * - One lane starved in mid-frame
     - Each of the eight lanes in turn, even lanes in the P2 symbol and odd lanes in a data
       symbol. ERRORS must read exactly ``0x1`` plus the lane's bit, and stay so after the
       lane is refilled. The bench also checks that the output stopped inside a symbol.
   * - Two lanes in different symbols
     - Lane 0 in the P2 symbol and lane 7 in data symbol 1 give ``0x8101``. A refused
       commit leaves it.
   * - Accepted commit
     - Clears the flags of each single-lane case.
   * - Set in the accept cycle
     - Lane 5 stays empty through a COMMIT, so the mapper sets its flag in every cycle, and
       is refilled a chosen number of cycles after the COMMIT handshake. Each point starts
       from a core reset on the same clock phase, so the accept falls on the same cycle
       every time. A search finds the offset where the outcome changes (533 cycles clears,
       534 keeps on the patched RTL), and offsets -3 to +3 around it are run. At one of them
       the last set falls exactly in the accept cycle. ERRORS must read 0 or ``0x2001`` at
       every offset (lane 3's older flag cleared, the lane bit equal to UNDERFLOW), and the
       outcome must change exactly once.
   * - Core reset in mid-traffic
     - A minimum-length core reset while lane cells flow, and another while the mapper
       waits on an empty lane. A read offered in the first cycle after ``rst_n`` rises must
       return 0, and so must a read once CORE_RESET is low.
   * - No flag outside the rule
     - A lane that runs empty before the first cell of a symbol, one emptied at a frame
       start and refilled during the frame's L1 cells, and a sweep that stops the output
       sink so that the mapper reaches an empty lane as the output fills. No flag may rise
       where UNDERFLOW would not, and the lane bit must equal UNDERFLOW at every point.
   * - ID
     - Version 2 at the start and the end of the run.

We broke a scratch copy of the patched RTL in thirteen ways and ran the bench on each. The
bench caught ten of them with the tests as first written, and the last three tests of the
table were then added for the three it missed.

.. list-table::
   :header-rows: 1

   * - Broken RTL
     - Result
   * - Accept clears a lane flag set in the accept cycle
     - Caught by the accept sweep
   * - Lane flags not sticky, lanes 3 and 4 swapped, lanes 0 and 1 swapped
     - Caught
   * - Version left at 1
     - Caught by seven runs
   * - Lane 5's flag not cleared by the core reset
     - Caught
   * - Lane flags cleared one cycle after the accept, or set one cycle after UNDERFLOW
     - Caught by the accept sweep
   * - A set in the accept cycle keeps the older flags
     - Caught
   * - Lane flags set before the first cell of a symbol, during the L1 cells, or while the
       output has no room
     - Missed at first, caught by the added tests
   * - UNDERFLOW and the lane flags both cleared by an accept in the set cycle
     - Not caught (listed below)

Known misses of release 1.1:

- The bench cannot see the accept cycle, so it checks that the lane flags follow UNDERFLOW
  across it, not the rule itself. A change that gave UNDERFLOW and the lane flags the same
  wrong rule would look exactly like an accept one cycle later. UNDERFLOW's own logic is
  unchanged from release 1.0, and the ECO layout is proved equal to the patched RTL.
- A read of ERRORS in the cycle of a set or an accept is not tested on its own. The read
  returns the register's value before the edge, as for every core register.

At release 1.1, ``signoff run signoff/frame_builder_eco1.toml --only coverage,mutants`` on
the eleven runs gave 100% of lines and 99.8% of branches. The default draw catches 27 of 30 mutants over all
modules and 20 of 20 in control logic, and none of them falls in the new logic. The draw
with ``--seed 3`` has one there (``!l1_phase`` stuck at 1 in ``waiting_in_symbol``), which
``underflow_lanes`` catches. ``make signoff`` and CI run both draws.

That draw first left two survivors in release 1.0's logic, and the bench of release 1.1
gained a test for each. With them it catches 30 of 30 over all modules and 20 of 20 in
control logic.

- ``claimable == 4'd1`` with bit 0 inverted, in ``fb_l1_rx``'s ``holds_two``. The mutant
  answers "no cell left" when the one stored cell is popped in the cycle in which the next
  coded cell is taken, so the mapper decides the next L1 cell one cycle late and a gap
  opens inside the P2 symbol. The bench now records when each coded cell is taken and
  fails when two coded cells of a symbol leave further apart than they came in (and more
  than a cycle apart) while ``cell_ready`` was high. ``reviews_b`` drives the encoder at
  half rate for two frames after R4 to reach the case. The check does not see the mutant
  where the earlier cell came two or more cycles before the later one.
- ``write_fire`` inverted in a shadow word's clock-gate enable. The word then loads
  whatever is on the write data bus in every cycle in which its address is on AWADDR and
  no write is taken. ``registers`` now drives each shadow address with the inverse of its
  contents and both valids low for three cycles, and reads all 26 words back.

Release 1.2
-----------

Release 1.2 changes the layout only. Its RTL is release 1.1's function folded into
``rtl/``, and its bench and vectors are release 1.1's as the lock holds them, with
``+test=underflow_lanes`` among the bench runs of the design file. On the folded
sources sign-off's default draw catches 27 of 30 mutants and 20 of 20 in control logic
(CI of commit c4447c8). Mutants 6 and 14 survive, and 7 where its analysis does not finish
in time to set it aside, as above. The ``--seed 3`` draw has no survivor (CI job ``seed`` and ``make signoff``).
The port comparison runs the final IHP netlist against the sky130 netlist on the
workload, ``underflow_lanes`` and three random runs. The layout's own checks (clock
tree, scan shift, TopMetal2, floorplan with every pin at release 1.1's place) run on
the final database.

Release 1.4
-----------

Release 1.4 changes the layouts of both IHP levels and no RTL. The bench, mutants, port
comparison and level checks run as before. What is new is checked by the project's own
checks on the routed layout of each level:

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads, and its broken input
   * - Spare check (``make check-spares``)
     - The final database: every function register (``sg13g2_sdf*`` not named ``spare_*``) has a
       set whose every cell centre lies within 200 um (Manhattan) of its centre; each set holds
       the cells of ``SPARE_SET`` by index and its ties and nothing else; every spare input is on
       a net driven by a tie cell of the set's type with at most 8 loads; every spare output is
       unconnected or drives nothing; every spare is FIRM and do-not-touch. Its figures are the
       sets, cells, area and share of the standard-cell area and the worst register's distance.
       ``make check-spares-fails`` removes, by query, a set that alone serves some registers,
       and the check must miss their coverage.
   * - Spare list (``make check-views``)
     - The list that ``make views`` writes names exactly the database's spare cells at their
       places; the broken copy of the views lacks one line and must miss.
   * - Floorplan check, scan shift, clock tree check
     - Leave the spares out of the function's registers (their clock, scan enable and scan
       input are tied by design). The floorplan check has a new item, that no spare register
       stands on a chain, and the scan shift ends a chain at a spare, so a spare stitched into
       a chain is caught (tried once on a copy with a spare stitched into chain 0).
   * - Worst paths (``make worst-paths``)
     - The flow's slack, on its final database with sign-off's corner parasitics, beside
       sign-off's for the ten worst setup endpoints at slow and the ten worst hold endpoints at
       fast, in both modes; a gap over 0.05 ns is flagged. ``make worst-paths-fails`` cuts a
       timing table of the run in half and must miss.

Sign-off's own checks passed on the layouts with spares with no setting changed: structure
(no unread input or badly driven net), equivalence, crossings, the constrained check and
LVS count the tied spares as they are (run dev1).

Release 1.5
-----------

Release 1.5 adds ERRORS.STALL and ID version 3 as a metal-only change of both IHP levels
(design specification, Release 1.5 on the spares). Its bench is a patch of release 1.4's
(``eco/eco2/tb.patch``), written from the interface specification before the RTL patch, and
applied with the RTL patch to a copy under ``build/eco2/tree``; ``tb/`` stays release 1.4's,
as the lock holds it. The model has no register file and is unchanged.

The bench predicts STALL from a monitor of the output handshake: it records every edge that
ends a cycle with ``cell_valid`` high and ``cell_ready`` and ``cell_first`` low, and for each
commit the window in which its accept can fall (after the COMMIT handshake, before BUSY is
seen low). A read of ERRORS must show STALL when a stall edge before the read's transfer edge
lies at or after the latest possible accept, and 0 when there is none since the core reset or
the last lies before the earliest possible accept; in between either value is taken. In the
random runs 714 of 719 ERRORS reads were decided so, and every read in the other runs. ID is
expected at version 3 wherever the bench reads it, and reserved ERRORS bits are [7:3].

.. list-table::
   :header-rows: 1

   * - Case
     - How ``+test=stall`` tests it
   * - ID version 3
     - 0x46420308 at ``NUM_LANES`` 8.
   * - A wait on a first cell
     - The first cell of a frame and of a data symbol held for 40 cycles each: ERRORS reads 0.
   * - A stall inside a symbol, on the last cell
     - A one-cycle hold on cell 40 of a data symbol, and on the last cell of a symbol: ERRORS
       reads ``0x4``. A refused commit keeps it, an accepted commit clears it.
   * - Core reset alone
     - In mid-traffic: ERRORS reads 0 while CORE_RESET is seen high; with STALL set, a
       16-cycle core reset, a read offered as ``rst_n`` rises and the reads after the restart
       return 0.
   * - Read in the set cycle
     - A one-cycle stall at six offsets round one read: stalls on the two edges before its
       transfer edge are seen, those on it or after are not, and the next read sees all.
   * - Set in the accept cycle
     - A sweep of how long the output is held past the COMMIT handshake finds one boundary
       (STALL kept from offset 327, cleared at 326, on both levels), and reads round it agree.
       Reads end only on ``axi_aclk`` edges, every other ``clk`` edge; here the accept falls on
       an odd offset, so the sweep would see an RTL that drops a set made in the accept cycle.
       Were it even, the bench could not tell that case apart (a listed weakness).

The workload (``cell_ready`` high but for a 16-cycle pause after each symbol, whose held cell
is always a first cell) must end its measured part with ERRORS at exactly 0, which also checks
that a wait on a first cell leaves STALL clear; its last frame, whose ``cell_ready`` is
random, must set STALL. The 32K symbol still takes 27,404 cycles on both levels.

Each new check was seen to fail: every run of the patched bench on the unpatched RTL fails
(ID, and STALL where it reads it), and six broken STALL RTLs, each written from the
specification in a scratch copy (set on first cells too, no clear by core reset, set in the
accept cycle dropped, no clear by an accepted commit, a read that sees a set on its own
transfer edge, no gating by CORE_RESET), are each caught by ``+test=stall``. The run uses the
last of the bench's 12 runs, sign-off's maximum.

Mutants on the patched design (sign-off ``mutants``, default draw): 27 of 30 caught, the one
mutant in the new logic (``error_stall`` inverted) among them; the survivors 6, 7 and 14 are
release 1.4's. Draws with seeds 1 to 8 put one mutant each in the new set term (stuck,
inverted inputs), and every one was caught, by ``+test=stall`` as well. No draw put a mutant
in the flag register, its clear or the read path, so the broken RTLs above stand for those.
Seed 8 misses the overall bar (25 of 30) on survivors in release 1.4 logic alone. The
derivative's patched copy ran the bench (12 of 12) and no mutant draw.

The layouts of release 1.5 are checked by the project's own checks, each with a broken input
that must miss: the mask comparison (``make eco2-masks``: only Metal1 to Metal5 and Via1 to
Via4 may differ; a copy with an Activ box and a TopMetal2 strap added misses), the spare
check with the used list (a free spare input moved to a function net misses), the clock tree
check, scan shift (the spare register left off the list misses the chain), TopMetal2 and the
floorplan check on the ECO database, and the views check on the ECO views, whose spare list
marks each spare used or free (a used spare marked free misses).

Release 1.6
-----------

Release 1.6 carries release 1.5's function in ``rtl/``, and its bench is release 1.5's as
the lock holds it, with ``+test=stall`` among the runs of both levels, of the port comparison
and of the level comparison. The locked bench passed on the folded RTL before anything else
changed (both levels, 27,404 and 984 cycles), and the level comparison with the stall run
added still finds only the seven stated differences.

The clock gates of release 1.6 must not change what the ports show in any cycle. ``make
compare-release`` takes release 1.5's RTL from its commit (611f2c4 with its RTL patch), renames
its modules and binds it beside the bench's design on the same input wires, and compares every
output port in every cycle from the first reset on. It runs every run of the bench on both
levels (24 runs, the resets from a random start and the reset sweeps among them): 2,521,791
cycles and 1,876,359 cells equal. Three runs are compared up to a stated difference in STATUS.
In the runs with AXI resets alone (``sweep_axi`` and ``axi_reset_result``) the core holds a
commit's acknowledge until the AXI side has settled after its reset, so STATUS reads BUSY high
(0x101) where release 1.5 reads it low (0x100), at cycles 3,087 to 5,939. In ``sweep_core`` a
core reset less than two ``axi_aclk`` cycles before BUSY falls leaves the commit's own outcome,
so STATUS reads RESULT accepted (0x4) where release 1.5 reads lost (0xc), at cycle 211,985 of
``frame_builder`` and 208,667 of the derivative. Each such run is compared only up to that
read, where the harness ends it. Four broken copies of release 1.5 must be caught (``make
compare-release-fails``): one bit of ``cell_data`` inverted on a first cell of a frame, and
lane 5's write pointer that skips one increment, must show at the ports; a core reset that
records RESULT none in place of lost must be refused by the core reset sweep's rule, and
STATUS bit 8 (running) held low while the AXI side's own commit is in progress by the AXI reset
sweep's rule. All four are: at cycles 1,393 and 5,702 on ``cell_data``, and at cycles 2,195
(RESULT lost against none) and 1,169 (0x105 against 0x5) on ``s_axi_rdata``. The rules take
any difference in bits 3 to 0 after an AXI reset, and accepted or refused against lost after
any core reset, not only in the window before BUSY falls, so a copy that differs only there
is not caught in those three runs. The copies are compared once per cycle, so a glitch inside
a cycle is not seen.

The gate of the L1 transmitter's output data rests on a condition that no port shows while
``l1_tx_valid`` is low: with the output and the head entry both empty, the register holds the
head entry's word. The assertion ``data_holds_head`` checks it in every bench run, and it fails
in every run on a copy whose enable is the pop alone. Shift mode opens every clock gate, so the
entries load while the register holds, and the check stops at a clock edge in shift mode out
of reset and starts again at the next reset. The SRAM wrappers' capture assertions compare
registers without clock gates only (the read enable delayed one and two cycles, and the bank
of the read), so they hold in shift mode as they are.

The bench's runs ``axi_reset_result`` and ``shift_reset`` pass on all three levels (sign-off
``bench``, 16 of 16 items). On the RTL before the handshake and assertion changes (5a58d41)
both fail on ``frame_builder``: ``axi_reset_result`` with RESULT 0 for a copy discarded by an
AXI reset 1 cycle into a commit, and ``shift_reset`` on ``data_holds_head``. The window in
which a core reset after an AXI reset still leaves RESULT at none (the register table) was
measured on ``fb_axi_regs`` alone, with its acknowledge held high and a core reset asserted
after each of the first six ``axi_aclk`` edges after the release: after edges 0 to 2 RESULT
stays none, and from edge 3 on it reads lost.

Sign-off takes at most twelve bench runs, so random seeds 2 and 3 left the bench runs for the
two new ones. They still run in the port and level comparisons. We ran each of the 13
survivors of the four draws below on both seeds, and neither seed catches any of them (a
caught mutant run the same way with seed 2 fails).

Mutants on the gated RTL, default draw: 27 of 30 caught and 20 of 20 in control logic, the
survivors 5, 7 and 14 being release 1.4's three faults; none lies in a new enable. STALL's
logic is reached by no single draw: among seeds 1 to 1,000 on release 1.5's RTL, the best draws
put mutants in two of its three parts, because sign-off takes each module's best-ranked cell
first, so the flag register and its clear compete for the configuration unit's one early place.
The draw of seed 310 (CI; 28 of 30 and 18 of 20 on the gated RTL) puts one in the clear
(``error_stall`` stuck at 1 on the accept branch), one in the read path (the ERRORS word's case
match inverted) and one in the set term, and all three are caught. Its survivors lie in logic
of release 1.4 and are listed misses: 1 (a frame arithmetic sequence entry's gate enable with
``seq_append`` stuck at 1), 27 (``!error_set`` stuck at 1 in the sub-slice placing step), 91
(a bit of the mapper's next sub-slice index stuck at 0) and 97 (the divide fault stuck at 0 in
the divide load). No test was added for them in this release. On the gated RTL no seed from 1
to 1,000 puts a mutant in STALL's register together with one in its clear or read path. The
draw of seed 683 (CI; 28 of 30 and 18 of 20) puts one in the register (``errors[2]`` inverted
at the flop) and two in the set term, and all three are caught; its survivors (the sequence
entry's lane register never reset, a candidate bit stuck at 0) are release 1.4's and listed.
The register mutant judged most likely to survive, ``errors[2]`` stuck at 0 at the OR input
(seed 610), was not run.

On the RTL with the commit handshake's watch, the default draw still catches 27 of 30
(survivors 5, 7 and 14) and the draws of seeds 310 and 683 still catch 28 of 30 and 18 of 20,
with STALL's register, clear and read path mutants among the caught. Seed 310 leaves 1, 27, 91
and 97 as before. Seed 683 leaves 24 and 30 (the two above) and, in its control draw, 96 (the
mapper's ``frame_i`` never reset) and 104 (bit 12 of the mapper's symbol index inverted in its
increment). All of these are listed misses.

On the RTL of release 1.7 (run dev17b), the default draw catches 26 of 30, and 20 of 20 in
control logic. Its survivors are 5, 7 and 14 as before, and 23, which holds ``!accept`` at 1
in the condition that writes the refused result, so an accepted candidate writes refused on
its way into ``COMMIT_HOLD``. The page overwrites it with accepted before the acknowledge
falls, so no port shows it. The derivative's default draw leaves the same four (6, 8, 15 and
24). The draw of seed 3 catches 29 of 30 and 19 of 20. Its survivor 21 holds
``calc_start``'s condition on the state and the AXI reset at 1, so a calculation starts on a
candidate that an AXI reset has just discarded, which shows at the ports only when another
commit starts before the calculation ends, and no bench run does that. Its survivor 101 starts
the watch count at 2, so the nine-cycle watch lasts seven and misses an AXI reset just before
BUSY falls when the acknowledge falls on an ``axi_aclk`` edge. The handshake check catches all
three (broken copies ``refuse_on_accept``, ``calc_any_state`` and ``short_watch`` below), but
they stay survivors of sign-off's draws, which run the locked bench, and are listed misses.

CI runs the draws of seeds 310 and 683 on the release 1.7 RTL (CI of 67aa25a). Seed 310
catches 28 of 30 and 19 of 20, and leaves 1, 27 and 91. Its mutant 97 (the divide loaded on a
divide fault) is now set aside by sign-off's rule without proof and redrawn. Seed 683 catches 29
of 30 and 18 of 20, and leaves 24, 96 and 104. The draw of seed 610 (run seed610, same RTL)
catches 28 of 30 and 16 of 20. It leaves 21 (bit 8 of the read word stuck at 0 in STATUS's
match for the read response), 22 (``errors[2]`` stuck at 0 at the OR input, the register
mutant of STALL judged most likely to survive), 97 (the sub-slice division loaded when
``NUM_SUBSLICES`` is 0), 103 (bit 9 of the mapper's data symbol count stuck at 0), 105 (the
``COMMIT_IDLE`` match inverted for ``confirm_count``) and 107 (the mapper's ``frame_i`` never
reset, as 96 of seed 683).

The commit handshake has its own check, ``make check-handshake`` (CI and the own checks of both
levels). A unit bench of ``fb_axi_regs`` and ``fb_config``, with the frame arithmetic, HOLD and
page build stubbed, starts an AXI reset, a core reset or both at every half ``clk`` cycle of an
accepted and of a refused commit, with the acknowledge falling on and between ``axi_aclk``
edges, and follows every case with a new COMMIT. Further cases put a core reset inside the
last nanosecond before the edge where BUSY falls, and write COMMIT back to back while BUSY is
high, so that the write is taken on the first, second or third ``axi_aclk`` edge after the
fall, with an AXI reset after each of its first seven ``clk`` edges. It reads RESULT, CAUSE and
BUSY through STATUS and judges them by the register table and Configuration and commit. A
monitor requires the acknowledge, the result and the cause to change only at ``clk`` edges, and
the result and cause only on the edge that enters ``COMMIT_FINISH``: 2,325 cases and 2,325
follow-up commits pass. Release 1.6's ``fb_config`` (commit 03a189b) gives 6,656 misses. ``make check-handshake-fails`` must miss on eight broken copies, and each does: without
the second acknowledge (140 misses, RESULT none before BUSY falls), with a 16-cycle watch (668,
a COMMIT cleared by a reset before its copy reading the old result), with a 10-cycle watch (26,
the same for a COMMIT taken on the first edge after BUSY falls), with the result reset to lost
at once (6,168, the result changing just before the capture edge), with the acknowledge
cleared at once (838), and with an accepted candidate writing the refused result on its way
into ``COMMIT_HOLD`` (1,814), which no port shows because the page overwrites it, with the
frame arithmetic started on a copy that an AXI reset discards (192), and with the watch count
starting at 2 (4, RESULT none for an AXI reset just before BUSY falls). The bench does not cover two AXI resets in a row, a shadow write around
BUSY's fall, a COMMIT while CORE_RESET is high, or a random start state, and it does not run the
real frame arithmetic and page build. Its simulation is zero-delay, so a synchronizer stage is
never metastable.

The latency check's monitor first counted one cell twice in the stall run (one monitor error on
``frame_builder``, 40 on the derivative): the bench lowered ``cell_ready`` on a falling edge,
where the monitor sampled it. The monitor now judges whether the port's cell left by
``cell_ready`` at the rising edge, and gives 0 errors, worst 4 and 5 cycles, and still misses the
broken input with 6.

Survivors of the mutant draws
-----------------------------

Sign-off's draws run the locked bench, so their counts stay as above. For each survivor we
either add a check of our own that catches a copy of the RTL with that change, or prove that the
change reaches no port. The copies are one-line edits of the RTL, as close to sign-off's change
as the source allows.

.. list-table::
   :header-rows: 1

   * - Survivors
     - Change
     - Outcome
   * - 91 (seed 310), 104 (seed 683), 103 (seed 610)
     - Bit 2 of the next sub-slice index stuck at 0; bit 12 of the symbol index inverted in
       its increment after a P2 symbol; bit 9 of the data symbol count stuck at 0
     - Caught by the wide case set, and not by the locked one
   * - 21, 22 (seed 610)
     - Unmapped word 0x102 answered with OKAY; STALL not held
     - Caught by the register check
   * - 23 (default), 21 and 101 (seed 3)
     - See above
     - Caught by the handshake check
   * - 1, 27, 97 (seed 310), 24, 96 (seed 683), 107 (seed 610), 7 (default)
     - Frame arithmetic's sequence entry gate, entry register without reset, extra start
       write on a refused candidate, divide loaded on a fault; mapper's ``frame_i`` and the
       aux cell register without reset
     - Proved to change no port (``make survivor-equiv``)
   * - 105 (seed 610)
     - ``COMMIT_IDLE`` match inverted for ``confirm_count``
     - Proved to change no output of ``fb_config`` (register check), a listed miss of the
       register bench
   * - 5, 14 (default)
     - Clock inverted at the aux cell register's gate and at the L1 SRAM's write port
     - Not caught in zero-delay simulation, for the reasons in Coverage and mutants
   * - 97 (seed 610)
     - Sub-slice division loaded for a non-empty type-2 PLP when ``NUM_SUBSLICES`` is 0
     - Proved to change only the time of a refusal for DIVIDE (``make survivor-equiv``)

The locked cases never give a sub-slice index above 3, and they never check a frame with more
than one P2 symbol for streaming its page before the cut-off. ``python3
model/gen_wide_cases.py`` writes a second case set from the reference model into
``tests/wide``, in the locked format and with the same sets, and takes the registers past the
locked ranges: up to 20,250 sub-slices with type-2 segments of one cell, 2 to 15 P2 symbols
with cut-offs after the first, data symbols of one cell with ``L_DATA`` up to 4,095,
``NUM_T2_FRAMES`` and ``P_I`` at 255, and ``PLP_NUM_BLOCKS`` at 1,023. ``make check-wide``
runs the locked bench unchanged on it, every bench run and random seed 4 on both levels: 26
runs and 3,993,545 cycles pass. ``make check-wide-fails`` counts a failed run only where the
same run passes on the RTL. Survivor 91 fails 12 of 13 runs on each level, 104 fails
``reviews_a`` and ``reviews_b``, and 103 fails ``registers``, and all three pass the 12 runs on
the locked cases. The copy of 103 masks bit 9 where the count loads, since it only counts down
from there.

The register check (``make check-registers``) is a unit bench of ``fb_axi_regs`` and
``fb_config`` with the frame arithmetic and page build stubbed. It reads all 1,024 word
addresses four times (reset values, a value of its own in every mapped word, after the writes,
all ones) and writes every one of the 997 read-only and unmapped words, and judges the responses
and data by the register map and the AXI response table. Every ERRORS flag, and UNDERFLOW with
each lane's bit, is set for one cycle and followed through reads, a set of another flag, a
refused commit and the accepted commit that clears it, and is also set one cycle before, in and
after the accept's cycle. The flags at ``fb_config``'s outputs are compared with a model after
every ``clk`` edge. 5,301 cases pass. ``make check-registers-fails`` catches survivor 21 (4
misses) and 22 (999 misses). Survivor 22 shows only once another flag is set, because the flag
register's clock gate otherwise holds STALL, which is why the bench's stall run passes it.
Survivor 105 gives 0 misses. An abc pdr proof shows ``fb_config`` equal to its copy at every
output from reset, and the same proof fails on the copy of 22.

``make survivor-equiv`` proves the rest by k-induction in SBY, from reset in functional mode.
Survivors 1 and 24 (seeds 310 and 683) and 97 (seed 310) are proved at the frame arithmetic's
outputs, for 1 and 24 up to the sequence entries from ``SEQ_COUNT`` on. Survivor 27 writes a
PLP's start only in a calculation that is refused, so it is proved behind the commit handshake:
every start below ``NUM_PLP`` is equal while the layout is offered. Two more proofs show that
the layout table, the L1 builder and the mapper never read an entry from ``SEQ_COUNT`` or
``NUM_PLP`` on. The mapper's ``frame_i`` without reset (96 and 107) and the aux cell register
without reset (7) are proved at the cell stream. That rests on the rule that a frame only
starts on an accepted layout, whose ``L1_CELLS`` is at least 8, so its first cells are L1
cells. Covers reach each mutant's own difference inside its miter, and ``make
survivor-equiv-fails`` sees every miter fail at an output on a copy that changes it (11 of 11,
with the three below).

Seed 610's survivor 97 takes the sub-slice division for a non-empty type-2 PLP when
``NUM_SUBSLICES`` is 0, and refuses the candidate for DIVIDE as the RTL does, but later, so
BUSY falls later. Its miter holds the RTL's clock through the copy's extra cycles. The start
comes only while both units are idle, and the candidate holds until both are done, as
``fb_config`` guarantees. Under those assumptions every output of the two units is equal in
every cycle, a calculation with a hold is refused for DIVIDE, and the copy finishes exactly 23
cycles later for each type-2 PLP with cells, at most 184. The copy then takes the states that the
RTL takes with ``NUM_SUBSLICES`` not 0, so its longest calculation stays at the 531 cycles of
the design specification (reasoned from the RTL, not simulated). The proof rests on a lemma of
the RTL alone: such a PLP's quotient is never a multiple of 2^15, so the copy's division by 0
always leaves a remainder. The miter fails on the division loaded for an empty type-2 PLP and
on a division by 0 one cycle longer, and the lemma fails on 16,384 cells per 64K QPSK block.

The 10 MHz derivative
---------------------

``frame_builder_bw10`` is the same RTL with ``FB_BW10``, so the locked bench runs on it
unchanged through its own design file, with its clock period. All 15 runs pass, with
27,404 cycles for the 32K symbol and 984 cycles to the L1 page, as on ``frame_builder``.
The bench reaches 100% of the derivative's lines (1,042) and 434 of its 435 branches, the
same branch as before being the one left.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the derivative
   * - Mutants, default draw
     - 26 of 30, and 20 of 20 in control logic (run dev17b). The survivors (6, 8, 15 and 24)
       are the aux cell register's clock and reset, the L1 SRAM's write clock and the refused
       result written for an accepted candidate, as in ``frame_builder``, for the reasons above.
   * - Mutants, ``--seed 3``
     - 30 of 30, and 20 of 20
   * - Mutants in the derivative's own logic
     - Every one drawn was caught (bank write select, bank write enable, the L1 cells' second
       register, the L1 buffer's slot enables) or proved to change no output of the block
       (the L1 buffer's or lane 0's second pop register stuck at 1, ``make mutant-equiv``).
       The lane mutant does change the lane's own ``read_cell``.
   * - Level comparison (``make compare-levels``)
     - Both levels' RTL under the bench at their own clocks, port events matched in order on
       five runs: content equal but for the seven reads of ``tests/level_differences.txt``,
       random runs compared up to the bench's first differing request (run compare_levels);
       four broken inputs reported (``make compare-levels-fails``)
   * - Mutant equivalence (``make mutant-equiv``)
     - L1 buffer proved at its outputs, lane 0 proved at the outputs of the mapper and output
       stage, lane 0 at its own outputs a listed miss; both miters fail on the register
       stuck at 0 (``make mutant-equiv-fails``)
   * - Lane bank proof (``make proof``)
     - Passes for any pop sequence and reset, and fails on the three broken inputs of
       ``make proof-fails``
   * - Decision to port (own check)
     - Exactly 5 cycles, the limit, over 1,168,055 cells, 5 after a sink stall
   * - L1 deadline (own check)
     - 1,052 cycles at worst, against 2,000
   * - Four-state reset (own check)
     - No control output unknown after reset

The wrapper's three assertions are live in every bench run. The proof reads them from a
bound copy of the properties, because the wrapper's own check waits for a first reset
through a register with an initial value, which the formal frontend turns into a constant.
An early version of the proof was vacuous for that reason, which its broken inputs showed,
and a missing property on the bank select was found in the design review (D6).

Sign-off's analysis of the ``--seed 3`` draw counts two mutants in the derivative's logic as
equivalent: the second pop register (``pop_done_twice``) stuck at 1 in lane 0 and in the L1
buffer. We compare each with the unmutated RTL in SBY miters from reset, in functional mode
(``make mutant-equiv``). The L1 buffer is proved equivalent at its own outputs (abc pdr),
because its extra loads take the word that its capture register already holds. The lane is
not equivalent at its own outputs: its capture register also loads when no read is due, for
example at the second edge after reset, so ``read_cell`` takes the other bank's word between
pops. That proof stays in as a listed miss with its counterexample, and the target fails if
it ever passes. With the mapper and two output stages around the lane, we prove by
k-induction that the output stage takes lane 0's ``read_cell`` only three edges after its
pop, in the cycle after the correct capture, and that every output of that scope is equal.
The mutant therefore changes nothing at the block's ports and is not counted as surviving.
Both miters fail on the register stuck at 0 (``make mutant-equiv-fails``). The proofs are
on RTL without delays, for lane 0 as drawn, and do not see that the mutant's extra capture
one edge after a bank read would break the two-cycle path in silicon, although the value is
overwritten before it is used.

Known limits of these checks:

- The locked bench's random runs judge a commit's page deadline from the commit when the next
  page has already started streaming, not from the frame start that the commit waits for, so
  frames of several thousand cells fail there although the RTL does what the specification
  says. The wide set's random frames therefore hold at most 1,100 cells. A page can also stream
  before the random run reads COMMIT_FRAME, which was seen once as a false miss. The random runs
  do not check the page stream's timing, so only ``reviews_a`` and ``reviews_b`` see
  survivor 104. ``underflow_lanes`` depends on its locked layout and runs on the wide set as on
  the locked one.
- The survivor proofs run on RTL without delays, for ``frame_builder`` only. Their deep runs on
  broken copies and their covers take one configuration and one start, and the broken copy for
  24 changes entry 1, because entry 6 is reached only after some 570 steps.
- The register check does not read ERRORS in the cycle of an accept, does not cover the
  CORE_RESET window after an AXI reset or a random start state, and runs on ``frame_builder``'s
  clock only.

- The mutant miters hold ``scan_en`` low. With it left free the L1 buffer's miter fails too,
  since in the RTL ``scan_en`` only opens the clock gates and so lets the mutant's capture
  register load. The proofs were run on RTL, not on the netlist in which sign-off draws the
  mutants, although the netlist keeps ``pop_done_twice`` as a register of its own. In the
  unit miters the clock may stall for any number of steps, which only adds behaviour.
- The level comparison judges content only up to the first request of the bench that differs
  between the levels, which leaves 6 to 176 output cells compared in each random run. The
  bench's own stalls are not counted as requests. An event left without a partner right at
  that point, or at the end of a core reset, is counted as not compared rather than lost,
  ready edges are paired only within 64 cycles, and after an inserted or missing event the
  k-th matching overstates the number of differing events. Scan ports, ``test_mode`` and the
  netlists are not compared, and the list of stated differences names reads by their index,
  so any change of timing in either level needs the list to be updated.
- ``make worst-paths`` reads sign-off's own table of every endpoint (``sta.tsv``), which is
  an internal file of the tool, and cross-checks only the five paths of each group that its
  path reports hold. Every macro is classed as an SRAM, and ``set_max_delay`` paths count as
  setup. The flow's session reads each mode's SDC with both corners loaded, so a port budget
  takes one reference register for both corners where sign-off takes one per corner. On
  release 1.3 this moved the slack of the compared port paths by up to 0.0011 ns.
- The spare check measures coverage from a register's centre to each cell centre of a set,
  and the kinds of fix in the specification's spare plan were not tried as an ECO on this
  base: no spare was connected and signed off.
