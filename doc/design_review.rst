Design review
=============

Before design work the plan was reviewed against the requirements alone. Concrete
cases were worked through it step by step, its budgets were recomputed, and only
faults that a failing case shows are kept. The plan was fixed as stated below.
Severity S means that a requirement or sign-off would fail, M that it is minor. A
second reading of the plan later added the cases P1 to P4. The power plan of release
1.2 was read by a reviewer who had no part in it, with the requirements and the
specification, on a trial clock tree built with the plan (cases L1 to L3). The plan of the
10 MHz derivative ``frame_builder_bw10`` was read in the same way, with its RTL, its proof and
its first placement (cases D1 to D8). No case there broke a requirement or a limit. A reading
of the derivative's signed-off state before its release added the cases D9 to D11, and a
reading of release 1.3 before the tape-out base added T1 and T2. The plan of release 1.5's
metal-only change (design specification, Release 1.5 on the spares) was read by a reviewer
who had the requirements, the specification and the plan alone, before the stage was relied
on (cases E1 to E12; the reviewer's notes that needed no change are folded into them). The
power plan of release 1.6 (design specification, Power plan of release 1.6) was read in the
same way before its first run (cases G1 to G9). The commit handshake's change at release 1.6
(design specification, Configuration and frame timing) was worked through by a reviewer on a
unit bench of the AXI slave and the configuration unit, with every reset start at half-cycle
steps, and read again after each fix (cases H1 to H5). Case H6 came from a COMMIT written
while BUSY is high, which that bench did not cover. The nine-cycle watch and the outcome's
crossing of release 1.7 were worked through in the same way, with further cases of two AXI
resets in a row and of core resets around a COMMIT taken on the first ``axi_aclk`` edge after
BUSY falls. No failing case was found. At two points the watch has no cycle to spare when a
synchronizer stage resolves late or early: an AXI reset just before the capture edge, with the
acknowledge falling on an ``axi_aclk`` edge, is seen in the watch's last cycle; and an AXI reset
at the handshake edge of a COMMIT taken on the first edge after BUSY falls can be seen as one
before it, which the register table allows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 30

   * - Id
     - Failing case
     - Sev
     - Fix, or reason for none
     - Covered by
   * - R1
     - Commit at B-400 before frame boundary B, build done at B-1, layout swapped at
       B. The encoder has not yet coded the new page, so P2 stalls or signals the old
       PLP_START over cells placed by the new layout.
     - S
     - A frame's layout is fixed when its page is built, an unstreamed page is
       rebuilt for a newer layout, and a frame starts only once its page has been
       streamed and its coded cells are back.
     - Bench run ``test=reviews_b`` (commits around a frame start and a page
       stream, bisected), and the page-to-cells check in every run
   * - R2
     - A refused commit had already replaced the single configuration bank, so later
       frames took its CRC state and PLP_IDs. A second commit overwrote the bank
       during the calculation.
     - S
     - Candidate bank separate from the layouts, checks on the candidate, promotion
       only on acceptance, per-frame reads from the frame's own table, COMMIT while
       busy answered with SLVERR.
     - Bench runs ``test=reviews_a`` (refused commit between two good frames, a
       second COMMIT while busy), ``test=registers`` and ``test=random``
   * - R3
     - A PLP with no cells in a frame makes a zero-length segment, so the walk draws
       a cell from a lane that has none, or hangs.
     - S
     - The segment tables hold only non-empty segments.
     - Bench run ``test=reviews_a`` (empty PLP first, in the middle, inside the
       type-2 group, no dummy cells)
   * - R4
     - An L1 return buffer sized for a two-cycle round trip runs P2 at 2/3 rate
       or less, because the credit loop is five to six cycles.
     - S
     - 8-entry buffer, counted in the availability check, and a P2 symbol starts
       with the buffer full.
     - Bench runs ``test=workload`` (no gap inside any symbol) and
       ``test=reviews_b`` (two P2 symbols of 2,500 L1 cells)
   * - R5
     - ``rst_n`` held low with a commit pending: the core never acknowledges, the
       next shadow write is held off without bound.
     - S
     - Each domain sees the other's reset through a synchronizer, COMMIT answers
       SLVERR while the core is in reset, and no AXI access is held off.
     - Bench runs ``test=reviews_a`` (a 300-cycle core reset with a commit
       pending), ``test=resets``, ``test=sweep_core`` and ``test=sweep_axi``
   * - R6
     - A FRAME_IDX-only update of the free page left the layout of two frames back,
       so the first frame after a change signalled the old layout.
     - S
     - Every page carries the whole dynamic block, built from its frame's own
       layout.
     - Bench run ``test=reviews_a`` (three frames after a layout change), and every
       page in every run
   * - R7
     - ``l1_tx_ready`` only entered a flop, so the sender saw a transfer one cycle
       late and repeated words or ran at half rate.
     - S
     - ``l1_tx_ready`` drives the output register's enable, with a two-entry skid
       behind the SRAM read.
     - Bench runs ``test=reviews_b`` and ``test=random`` (random ``l1_tx_ready``,
       words checked in order)
   * - R8
     - The sky130 SRAM model drives X after an edge without a read, while the IHP
       model holds the last word, so a reader relying on held data gives different
       streams.
     - S
     - Read data is valid only in the cycle after its read, every reader captures it
       then, and an assertion in the wrapper checks it.
     - Wrapper assertion in every bench run, and the port comparison (run make_release)
   * - R9
     - Only type-2 PLPs had a divide, so a type-1 PLP over two T2-frames was counted
       twice its cells.
     - S
     - A multiply and a divide for every PLP, another divide for each type-2 PLP.
     - Bench runs ``test=reviews_b`` (``P_I`` of 1, 2 and 3) and ``test=registers``
   * - R10
     - Channel taps 961 um apart on one trunk differ by 0.35 to 0.43 ns.
     - S
     - Trunk to mid-height, equal branches, nearer taps padded.
     - Clock tree check on the routed layout (run make_release)
   * - R11
     - Synchronous reset assertion kept RVALID and BVALID high into reset.
     - M
     - Asynchronous assertion, synchronous release in each domain.
     - Bench run ``test=resets``
   * - R12
     - After a sink stall a deep output FIFO keeps queued cells, so later cells
       exceed five cycles.
     - M
     - Decide only while FIFO occupancy plus cells in flight is at most 4.
     - Latency check on the bench's runs (run make_release)
   * - R13
     - South pin count was 143, not 144.
     - M
     - Corrected.
     - Floorplan check (CI and run make_release)
   * - R14
     - Tie cells (about 258 per 1024x32 macro) and buffer trees were left out of the
       cell estimate.
     - M
     - Estimate recounted, ``NUM_LANES`` stays 8, size taken from the first
       placement.
     - Sign-off's size check and the placed cell count (run make_release)
   * - R15
     - Die and core cannot both be 1.4:1.
     - M
     - The die is 1.4:1 and the core is the die less a 20 um margin.
     - Floorplan check (CI and run make_release)
   * - R16
     - SRAM read margin overstated.
     - M
     - Restated (1.0 to 1.2 ns after the scan flop's setup).
     - Sign-off's slack check on the routed layout, SRAM read paths included (run
       make_release)
   * - R17
     - A zero-delay netlist simulation can race the OpenRAM model's inputs against
       the flops that drive them, shifting the sky130 stream by a cycle.
     - M
     - The port comparison must be free of that race.
     - Port comparison and its race run, ``check-ports-race`` (run make_release)
   * - P1
     - Pages streamed as early as possible: page 11 leaves at the start of frame 10,
       so a commit during frame 10 can only reach frame 12.
     - S
     - The next page is streamed only from the ``STREAM_CUTOFF`` symbol of the frame
       on air, so a commit accepted before the cut-off applies to the next frame.
     - Bench run ``test=reviews_b`` (commits before and after the cut-off symbol)
   * - P2
     - A late commit moves the new block count one frame later than the interleaver
       expects, and lane cells carry no frame marker.
     - S
     - COMMIT_FRAME reports the first frame built from each accepted commit, and the
       interleaver must follow it (integration notes).
     - Bench run ``test=reviews_b`` (COMMIT_FRAME checked against the frame whose
       L1 page changes)
   * - P3
     - An asynchronous reset of one domain clears the handshake request or
       acknowledge inside the other domain's setup window.
     - S
     - Request, acknowledge and reset flags cross through two-stage synchronizers,
       and the copied data is confirmed over three cycles.
     - Bench runs ``test=sweep_core`` and ``test=sweep_axi`` (a reset started in
       each cycle of a commit, a later COMMIT accepted)
   * - P4
     - The neighbours' reset was not stated, so stale encoder cells or interleaver
       cells corrupt later frames.
     - M
     - The integration notes require the neighbours to be reset with ``rst_n``.
     - Bench runs ``test=resets`` and ``test=reviews_a``, whose neighbour models are
       reset with ``rst_n`` and whose later frames are all checked
   * - E1
     - Release 1.1 adds per-lane underflow flags by a functional ECO on the routed
       layout. Hazards: a lane flag set in the cycle of an accepted commit could follow
       another rule than UNDERFLOW, a flag could rise without UNDERFLOW or stay after a
       core reset, and the ECO layout could differ from the patched RTL, clock a new
       register from a loaded or far branch, leave it out of the scan chains or move a
       cell of release 1.0.
     - S
     - The flags share UNDERFLOW's set condition and its accept and reset rule, and the
       specification states the rule and the read in that cycle. The ECO copies only the
       cones that ``cec`` does not prove unchanged, locks every old cell, and clocks and
       stitches each new register at the nearest leaf and chain.
     - Bench run ``test=underflow_lanes`` (each lane, two lanes, accept sweep across the
       accept cycle, core reset with a first-cycle read) and the UNDERFLOW-is-the-OR check
       in the random runs; at release 1.1, sign-off of ``frame_builder_eco1`` (``equiv``, ``gatesim``,
       ``frozen``, goals); the port comparison on ``underflow_lanes``; the scan shift and
       clock tree checks on the ECO layout
   * - L1
     - Power plan, channel taps. The tap rounds of the balance step padded each channel
       tap with an sg13g2_dlygate4sd1_1 estimated at 0.2 ns, which measured 0.29 ns in
       front of the tap's sg13g2_buf_16, and never updated the estimate. The lane read
       capture registers became the latest sinks, 0.26 ns behind the output head
       registers (0.04 ns before), and ``g_lane[5]`` ``read_cell[13]`` to
       ``cell_data[13]`` fell from +0.706 to -0.119 ns at slow on the trial route.
     - M
     - Taps take their own delay cells (dlygate4sd1_1 and buf_2) with their own
       estimates, and each round measures the delay on the tap's registers. The balance
       step reports the spread of the branch means.
     - Run lp2: balance report in the clock tree step, the own clock tree check and
       sign-off's ``slack``
   * - L2
     - Power plan, buffer sizes. A new size drops the estimated wires of the nets on its
       pins until the next estimate, and the sizing loop never estimated again, so
       buffers were judged on pin capacitance alone. One branch read 0.066 ns and took
       sg13g2_buf_8, where it drives 0.283 ns (0.183 ns with buf_16), and leaves reached
       0.187 ns against the 0.17 ns limit.
     - M
     - Each level is sized in steps, with the parasitics estimated again after each step,
       and leaves still over their limit once the branches are sized take the next size.
       The step reports the worst slew of leaves and branches.
     - Run lp2: sizing report in the clock tree step, sign-off's ``clocks`` and
       ``electrical``
   * - L3
     - Power plan, figures. The estimates were quoted from trial trees built with a
       0.2 ns leaf limit, and the plan said that taps are padded with two delay cells,
       true only of the unchanged tree (five with the plan).
     - M
     - The figures are quoted from the runs with the limits as set (lp1, lp2).
     - The specification's power plan, ``runs/lp1.rst``
   * - D1
     - Derivative, channel area. The plan took 57 um channels, 170 registers a lane and no
       tie cells, which on its own figures fills a lane's half channel to 91%. The flow's
       outline gives 54.70 um channels, eight rows (30.24 um) between the halos, and the
       banks' unused inputs take about 270 tie cells each.
     - M
     - Restated from the trial placement: 103 registers and about 10,100 um2 a lane with
       its ties, about half of a channel's 41,617 um2 of rows.
     - Run bw10_place (placement, global route without overflow) and the derivative's
       floorplan check
   * - D2
     - Derivative, clock. The plan put the outer channel taps about 700 um and the inner
       ones about 250 um from the branch point, leaving out the 500 to 600 um horizontal
       run to each tap's centre. The first run has them at 1,239, 823, 744 and 1,346 um.
     - M
     - Distances corrected, and insertion expected near 2.5 ns rather than 2.4 ns.
     - Own clock tree check (slow and fast) on the derivative's routed layout, sign-off's
       ``clocks``
   * - D3
     - Derivative, clock slew. The plan kept release 1.2's leaf fill and sizing unchanged,
       and the first clock tree run reported a worst leaf slew of 0.185 ns against the
       0.17 ns limit that keeps sign-off's 0.15 ns bar at typical.
     - M
     - The derivative's run record gives the slew at every corner, and sign-off's clock-pin
       slew at typical decides.
     - Sign-off's ``clocks`` and ``electrical`` on the derivative's routed layout
   * - D4
     - Derivative, lane read data. The plan allowed 1.5 mm of wire from a capture register
       to the output FIFO. The trial placement has 2.0 mm (lane 6), and the odd lanes'
       capture registers, pointers and fill counts sit east of the lane columns, up to
       700 um from their bank pins, not beside them.
     - M
     - The plan gives the trial distances and the slack (+2.62 ns at slow), and describes
       where the odd lanes' logic stands.
     - Sign-off's ``slack`` on the derivative's routed layout
   * - D5
     - Derivative, power. Sign-off charges a port p squared accesses for an enable duty p,
       and two banks halve each macro's duty, so banking halves the SRAM power that
       sign-off counts for the same traffic. The plan's 10.2 mW meets 11.22 mW partly
       through that. At one access per enabled cycle the SRAMs take about 8.8 mW and the
       block about 17 mW.
     - M
     - Both figures in the specification and the README, from
       ``scripts/sram_access_power.py`` on the workload's enables, for both levels.
     - ``make sram-power`` on each level's sign-off run
   * - D6
     - Derivative, proof. The proof covered the bank alternation and the capture edge but
       not the 2:1 select. With the select taken from the current address bit the proof
       still passed, while a lane bench read 227,973 wrong cells of 227,973.
     - M
     - Third property ``capture_from_read_bank`` in the wrapper and in the proof, and a
       broken-input case with that select, which the proof must fail.
     - ``make proof`` and ``make proof-fails``, and the bench on the derivative
   * - D7
     - Derivative, interface. The derivative's design file names the interface
       specification, which gave ``clk`` only as 100.571 MHz.
     - M
     - The port table gives 125.714 MHz for the derivative.
     - The interface specification
   * - D8
     - Derivative, numbers. The plan gave about 57 um per channel and 230 um in all, where
       the outline gives 54.70 um and 218.78 um.
     - M
     - Corrected from the flow's outline.
     - The derivative's floorplan check
   * - D9
     - Derivative, verification. The verification plan said that two mutants of the new logic
       (the second pop register stuck at 1 in a lane and in the L1 buffer) were proved to
       change no output. No proof or run backed that.
     - M
     - SBY miters of each unit against its mutated copy. The L1 buffer is proved at its
       outputs. The lane is not equivalent at its own ``read_cell``, which takes the other
       bank's word between pops. That result stays as a listed miss, and the lane is proved at
       the outputs of the mapper and output stage around it. The verification plan says so.
     - ``make mutant-equiv`` and ``make mutant-equiv-fails`` (CI)
   * - D10
     - Derivative, interface. The interface specification named the derivative only at the
       clock, while its extra mapper stage and two-cycle lane reads change what is seen at the
       ports.
     - M
     - The two levels' RTL compared at every port on the workload, underflow_lanes and three
       random runs. Every cell leaves one cycle later, the lane-to-port latency is at least 6
       cycles, and with the output stopped near an empty lane UNDERFLOW can differ. The
       interface specification and the integration notes state each difference.
     - ``make compare-levels`` and ``make compare-levels-fails`` (CI), run compare_levels
   * - D11
     - Derivative, timing record. Only the first pass's seven failing paths were on record,
       and the ECO's 0.6 ns margin rested on one gap of 0.46 ns between the flow's slack and
       sign-off's.
     - M
     - Sign-off's five worst setup and hold endpoints per mode at slow and fast, and the flow's
       slack beside sign-off's ten worst at slow, in the release record. The specification
       states the measured gap (0.231 to 0.410 ns, all of it the 1.12 capacitance scale).
     - ``make worst-paths`` on the release run make_release_1v3
   * - T1
     - Both levels, timing. Every stage of the flow timed both corners on nominal RC, while
       sign-off takes max RC at slow and min RC at fast. The flow's setup slack at slow was
       0.231 to 0.410 ns above sign-off's on the derivative, covered by an ECO margin set from
       one path, and hold repair never saw min RC: hold at fast ended at +0.027 and +0.037 ns.
     - S
     - Placement, clock tree and global route estimate with sign-off's scales, the final report
       and the ECO read sign-off's corner SPEFs, and the ECO repairs hold at fast on min RC to
       0.1 ns. Margins are stated in the specification from the measured residual.
     - ``make worst-paths`` on the release run make_release_1v4 (flow beside sign-off on the ten
       worst setup endpoints at slow and hold endpoints at fast, both modes), and the locked
       hold goal of 0.05 ns
   * - T2
     - Both levels, production. The released bases held no spare cell, so any fix found after the
       base masks are made needs a full re-spin.
     - S
     - Spare sets of the specification's plan, placed after global placement within 200 um of
       every register, tied and unloaded, FIRM and do-not-touch, and listed for the chip team.
     - ``make check-spares`` and ``check-spares-fails``, and the spare list of ``make views``
       checked by ``make check-views``, on the release run make_release_1v4
   * - E1
     - Both ECO levels, read path. The new terms are ORed into the read-data registers' D
       inputs. If those registers held their value while RREADY is low, a later ARADDR at
       0x014 or 0x000 would change a pending response.
     - S
     - None needed: the read-data registers load only through the read clock gate, whose enable
       is the address handshake, and their D inputs are the multiplexer's outputs. The new term
       joins ahead of the wire buffers, next to the multiplexer.
     - Sign-off ``equiv`` of each ECO layout against the patched RTL's netlist, and the bench's
       AXI checks on the ECO netlists (``gatesim``), run eco2_dev1
   * - E2
     - Both ECO levels, core reset on the read path. ~core_reset was stated as the inverse of
       the AXI side's synchronizer output, not taken from the gating of the other ERRORS bits.
     - S
     - The synchronizer's register resets to 1 and is stored inverted, so the first trial's
       net was core_reset itself and STALL read 0 in every bench run on the ECO netlist. The
       plan now takes ~core_reset as the read value of ERRORS bit 0 at word 5 with UNDERFLOW
       at 1, proved by ``cec``.
     - ``gatesim`` and ``power`` of the first trial (STALL never read back), then ``equiv`` and
       ``gatesim`` on run eco2_dev1; bench run ``test=stall`` (reads during and after
       CORE_RESET)
   * - E3
     - Read in the set cycle. A set on either of the two ``clk`` edges of the handshake's
       ``axi_aclk`` cycle must be seen or not as the interface specification states.
     - M
     - None needed: STALL is read from its register, as the other flags are.
     - Bench run ``test=stall`` (a one-cycle stall at six offsets round one read; the next read
       sees all), sign-off ``slack`` on the STALL to ``s_axi_rdata[2]`` path
   * - E4
     - Accept cycle. A set in the accept cycle must stay; ~accept is taken as a cofactor of the
       UNDERFLOW register's D input.
     - M
     - None needed; the whole change is proved against the patched RTL.
     - Bench run ``test=stall`` (sweep of the hold past the COMMIT handshake, both sides of the
       accept), mutants of the patched RTL, ``equiv``
   * - E5
     - Core reset alone; recovery and removal of STALL's reset.
     - M
     - None needed: STALL's reset is a net of the core reset's buffer tree.
     - Bench run ``test=stall`` (reset in mid-traffic, reads during and after it), sign-off
       ``slack`` (recovery and removal in both modes)
   * - E6
     - Hold on the short paths from ``cell_ready`` and the output registers into STALL, and on
       the two new scan links, which no cell may be added to repair.
     - S
     - The set term is made next to the output stage and driven by a drive-4 buffer across the
       core to the flag, so the path is long; the chain neighbour is taken with slack to give.
     - Sign-off ``slack`` and ``constrained`` at both corners and modes, run eco2_dev1; hold
       figures in the release record
   * - E7
     - Clock leaf. The nearest leaf with fewer than 8 loads, by distance alone, takes a long
       stub; the derivative has 0.081 ns of insertion margin, and the leaf's other registers
       see a later clock.
     - S
     - A leaf is taken only where the base leaves 0.3 ns of setup on the paths its registers
       launch and 0.15 ns of hold on those they capture, and a leaf buffer below drive 4 takes
       no stub over 100 um. A first trial on the derivative took a drive-2 leaf 210 um away:
       187 ps of clock slew at typical (limit 150) and 45 ps of hold lost on its registers.
     - Sign-off ``clocks`` (slew) and ``slack``; the own clock tree check on each ECO layout
       beside release 1.4
   * - E8
     - Loads on the port nets, ~accept, the decodes and the read values: fanout limit, slew,
       port budgets.
     - M
     - Each input reads the proved net nearest the cell, ports last; the port nets gain one
       load next to the output stage.
     - Sign-off ``electrical``, ``constrained`` and ``slack``, run eco2_dev1
   * - E9
     - Scan. The chain that takes STALL grows by one, against the specification's statement
       that spares leave the chains as they were; a synchronizer stage could end up feeding a
       second register.
     - S
     - The specification now states that an ECO that uses a spare register lengthens its
       chain. Synchronizer stages are passed over as chain neighbours (a first trial took the
       configuration synchronizer's first stage).
     - Own scan shift on each ECO netlist with the new length, sign-off ``crossings``
   * - E10
     - Long nets and antennas with no diode allowed.
     - S
     - The sets stand next to the nets that they read; a first plan with one set by the
       read-data registers left three nets over the ratio of 200 (up to 348), which jumper
       repair on the global routes did not see. The stage stops on any violation.
     - ``check_antennas`` in the stage, sign-off ``antenna``
   * - E11
     - Spares, masks and the stated differences. The spare check would miss on the used sets;
       the mask comparison must fail on a front-end change; the level comparison's stated
       ERRORS values change once STALL is set.
     - M
     - The spare check takes the used list; the mask comparison fails on any layer outside
       Metal1 to TopVia1; the patched tree's list of stated differences is a patch of its own.
     - ``make eco2-spares``, ``eco2-masks`` and their broken-input runs, ``make
       eco2-compare-levels``
   * - E12
     - The plan counted five free cells in each set.
     - M
     - Corrected in the specification.
     - Spare list of the ECO views, marked used and free
   * - G1
     - Gates of at most 64 registers in the derivative. The latest branch before padding is the
       east tap's 2.37 ns, but channel 2's follows at 2.30 ns, so the latest moves by 0.07 ns at
       most, not 0.15 ns; the insertion estimate of 2.46 ns does not follow.
     - M
     - The saving is counted at 0.13 mW and the insertion estimate is 2.49 to 2.56 ns; the
       clock tree stage decides.
     - Clock balance lines of the first clock tree stage; own clock tree check on the routed
       layout
   * - G2
     - The same lever in ``frame_builder``: its latest branch is channel 2's (2.31 ns), whose
       gates are all below 64 registers, so the lever saves nothing there and its clones cost.
     - M
     - Counted at 0 in the plan.
     - Power at the clock tree stage (``make power-cts``), branch padding against release 1.5
   * - G3
     - Pair points. With the channel taps at one x every route is about 1,285 um; the tap pass
       still pads a tap whose trees below are shallower (they differ by 0.14 ns), so tap cells
       remain, and the inner runs cost wire.
     - M
     - The plan states that the tap pass still acts and counts the wire at -0.05 mW.
     - Tap delay cells and tap latencies at slow in the record (``scripts/clock_branches.tcl``)
   * - G4
     - The new gates' padding. Release 1.5's gates take 1.4 (``frame_builder``) and 1.7
       (derivative) delay cells each, not half a cell.
     - M
     - The cost is counted at 0.20 and 0.30 mW.
     - Branch padding of the new gates in the power breakdown of each level
   * - G5
     - Counts. The table lists 141 (derivative 143) bits and 35 gates, not 175 and 37.
     - M
     - Corrected.
     - Gate and register counts of the power breakdown
   * - G6
     - Enables from ports and from far away (``lane_valid``, ``cell_ready``, the AXI valids, the
       mapper's pop) are checked at a gate clock pin that is earlier than the registers that the
       port budgets count from.
     - M
     - Stated in the plan; they are timed as every path, with sign-off's clock-gating checks.
     - Sign-off ``slack`` at both corners and modes; ``make worst-paths``
   * - G7
     - The derivative's worst setup paths (+0.109 ns) start at ``plp``, ``step`` and ``state``,
       which now sit behind a gate whose branch is padded in steps of 0.16 to 0.31 ns.
     - M
     - Watched in the first run; leaving the 32 bits ungated (about 0.16 mW) is the fallback.
     - ``make worst-paths`` and sign-off setup at slow
   * - G8
     - ``l1_tx_data``. The argument needs the head to move only on a pop and the register and
       entries to reset alike; a head reset at a stream start would make the port differ while
       ``l1_tx_valid`` is low.
     - M
     - Both hold in the RTL (the read pointer moves only on a pop) and are now stated. The
       assertion ``data_holds_head`` checks the register in every bench run; it fails in every
       run on a copy whose enable is the pop alone.
     - Every bench run; ``make compare-release``
   * - G9
     - The release comparison ran six bench runs, none with an AXI reset during a commit or a
       reset of minimum length with an access in the first cycle after it.
     - M
     - ``make compare-release`` now runs every bench run on both levels, the resets from a
       random start and the reset sweeps among them. ``make proof`` and ``proof-fails`` run on
       the gated lane in CI.
     - ``make compare-release`` (24 runs), CI
   * - H1
     - An AXI reset asserted from about two ``clk`` cycles before the core drops the commit
       acknowledge until BUSY falls clears the outcome on its way through the AXI side's
       synchronizer. RESULT reads none although the layout is applied.
     - S
     - The core watches for nine cycles after the fall and, when it sees the AXI side
       unsettled, raises the acknowledge again with the same result (``COMMIT_WATCH``).
     - ``make check-handshake``; ``check-handshake-fails`` misses on a copy without the
       second acknowledge
   * - H2
     - With a watch of 16 cycles, a COMMIT accepted two to four ``axi_aclk`` cycles after
       BUSY falls, whose request an AXI reset clears before the copy, reads the previous
       commit's result instead of none.
     - M
     - Every reset that meets the fall is seen by the watch's eighth cycle, and a COMMIT
       taken on the first ``axi_aclk`` edge after BUSY falls, and any reset that clears it,
       reach the core on its tenth or later, so the watch lasts nine cycles.
     - ``make check-handshake``; ``check-handshake-fails`` misses on a copy with a watch of
       16 cycles
   * - H3
     - BUSY is forced high for three ``axi_aclk`` cycles after an AXI reset's release, and the
       register table said two.
     - M
     - The register table says three.
     - ``make check-handshake``
   * - H4
     - The end of the copy's confirmation was given only in the core's cycles, not at the
       ports.
     - M
     - The interface specification gives it: an AXI reset asserted before the fourth ``clk``
       edge after the COMMIT write's handshake discards the copy.
     - ``make check-handshake``, bench run ``test=axi_reset_result``
   * - H5
     - A core reset changes the core's result and cause asynchronously, and they enter the
       AXI side's outcome register without a synchronizer. A core reset at the edge where
       BUSY falls can leave a mix, such as lost with a cause.
     - M
     - The result and cause have no reset and hold from before the acknowledge falls, and
       the acknowledge clears at the first ``clk`` edge after a core reset, so the AXI side
       sees the reset no later than the fall. A core reset less than two ``axi_aclk`` cycles
       before BUSY falls leaves the commit's own outcome (register table).
     - ``make check-handshake`` (core reset at the capture edge, crossing sources changing
       only at ``clk`` edges); ``check-handshake-fails`` misses on copies whose result or
       acknowledge is reset at once
   * - H6
     - A COMMIT written while BUSY is high is taken on the first ``axi_aclk`` edge after the
       fall, seven ``clk`` cycles after the acknowledge falls when that fall lies between
       ``axi_aclk`` edges. Its request reached a ten-cycle watch in its last cycle, so the
       copy came a cycle late, and an AXI reset after the handshake gave the old result,
       none or lost where the register table gives none, lost or the commit's outcome.
     - M
     - The watch lasts nine cycles (H2).
     - ``make check-handshake`` (COMMIT waiting while BUSY is high); ``check-handshake-fails``
       misses on a copy with the ten-cycle watch
