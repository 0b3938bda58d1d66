# Arcosolium-FB frame builder

Arcosolium-FB is the DVB-T2 multi-PLP frame builder of a single-channel exciter SoC. Eight
lanes of time-interleaved cells are staged in SRAM FIFOs and mapped into T2-frames together
with the coded L1 signalling, auxiliary and dummy cells, and leave as one cell stream at one
cell per clock within a symbol. The block also builds each frame's L1-post dynamic
signalling with its CRC-32 for the L1 encoder, and takes its configuration over AXI4-Lite.

It is one flat hard block, `frame_builder`, on IHP SG13G2 at 100.571 MHz with nine two-port
SRAMs, and the same RTL is synthesized onto sky130hd as the reference netlist
`frame_builder_sky130`. A second IHP level, `frame_builder_bw10`, is the same block for the
10 MHz channel at 125.714 MHz (see The 10 MHz derivative below).

<img src="runs/route_eco2_1v5.png" width="380" alt="Routed layout of frame_builder at release 1.5: used spare sets in red, new nets in cyan, nets whose pins changed in magenta, whole spare sets in yellow"> <img src="runs/route_bw10_eco2_1v5.png" width="400" alt="Routed layout of frame_builder_bw10 at release 1.5, marked the same way">

**Release 1.5, from commit 611f2c4.** Release 1.5 adds ERRORS[2] STALL and ID version 3
(interface specification, Registers) to both IHP levels as a change of the metal and via masks
alone: a scripted ECO stage (`make eco2`) connects 11 spare cells of each level's release 1.4
database (red above) and routes the changed nets again. No cell is added, removed, resized or
moved; the masks that change are Metal1 to Metal5 and Via1 to Via4, and the cells' own layers,
TopMetal1 and TopMetal2 are release 1.4's (`make eco2-masks`). The ECO levels are
`frame_builder_eco2` and `frame_builder_bw10_eco2`, each signed off with the level's locked
limits and a `[frozen]` comparison with its release 1.4 database. `make release` from a clean
checkout (run make_release_1v5, `runs/make_release_1v5.rst`) gave SIGNOFF PASS under `signoff run --release` for both ECO levels and both base levels (104 min, exit 0), with every own check, the spare check with the used list, the mask comparison and the views check passing on each ECO level; the base databases are release 1.4's byte for byte and the ECO databases equal run eco2_dev1's. The sky130
reference of the patched RTL, `frame_builder_sky130_eco2`, gives SIGNOFF PARTIAL by its stated
scope and equals `frame_builder_eco2`'s final netlist at every port but `scan_out` on the
workload, underflow and stall runs. `signoff/pending` is empty. At that commit, release
1.5's changes were patches in `eco/eco2`, applied to a copy under `build/eco2/tree`, and
`make` built release 1.4 beside them.

| Figure, run make_release_1v5 | `frame_builder_eco2` (release 1.4) | `frame_builder_bw10_eco2` (release 1.4) |
| --- | --- | --- |
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets routed again (goal at most 600) | 441 | 454 |
| Masks that change | Metal1 to Metal5, Via1 to Via4 | same |
| Setup func at slow, fast | +0.909 ns (+0.911), +3.344 ns (+3.343) | +0.109 ns (+0.161), +2.381 ns (+2.380) |
| Setup shift at slow, fast | +5.145 ns (+5.148), +8.068 ns (+8.069) | +3.547 ns (+3.553), +6.267 ns (+6.269) |
| Hold at fast, slow (both modes) | +0.095 ns (+0.095), +0.215 ns (+0.218) | +0.078 ns (+0.098), +0.290 ns (+0.292) |
| Insertion at slow; skew at slow, fast (own check, sign-off's RC) | 2.331 ns (2.332); 0.355 ns (0.356), 0.147 ns (0.147) | 2.615 ns (2.619); 0.473 ns (0.477), 0.187 ns (0.188) |
| Workload power (sign-off), clock | 7.918 mW (7.908), 3.383 mW | 10.445 mW (10.431), 5.605 mW |
| Static IR drop | 0.090% (0.090%) | 0.147% (0.147%) |
| Scan | chain 10 takes STALL: 341 to 342 flops; 16 chains of 256 to 342 | chain 9: 349 to 350; 256 to 350 |
| Spares used, sets left whole | 11 in sets 041 and 004; 55 of 57 | 11 in sets 042 and 012; 62 of 64 |
| Registers with no whole unused set within 200 um | 4 of 5,293 (worst 213.9 um) | 26 of 5,396 (worst 226.3 um) |
| LEF against release 1.4 | size and pin shapes equal | equal |

**Release 1.6 in development.** The sources now carry release 1.5's function: the RTL
patch of release 1.5 is applied to `rtl/`, the bench is release 1.5's (with the stall run in
every bench, port and level comparison), and the ECO levels, their patches and make targets
have left the repository. Release 1.5 rebuilds from its commit, 611f2c4. The figures below are
release 1.5's until release 1.6 is signed off. The locked power goals of release 1.6 (at
most 7.6 mW and 9.4 mW) stand in `signoff/pending` until they are met.

Release 1.4 (commit 1abea60) is the tape-out base that release 1.5 starts from. Both IHP levels are
re-implemented from the same RTL with spare cells for a later fix on the metal and via masks
alone (57 sets in `frame_builder`, 64 in the derivative, yellow above), and the flow now times
every corner as sign-off does: max RC at slow and min RC at fast, in the estimates and in the
extraction that the final report and the ECO read. The ECO repairs hold at fast on min RC, and
hold inside each block is at least 0.095 ns, above the locked goal of 0.05 ns. Each level is a
drop-in for its release 1.3: the LEF's size and pin shapes are equal. `make release` from a
clean checkout (run make_release_1v4, `runs/make_release_1v4.rst`) gave SIGNOFF PASS under
`signoff run --release` for both IHP levels, with every own check, the spare check and the
views check passing on each. On the ten worst setup endpoints at slow and hold endpoints at
fast, in both modes, the flow's slack is within 0.0011 ns of sign-off's. The sky130 reference
`frame_builder_sky130` gives SIGNOFF PARTIAL by its stated scope (see Reference level).
`signoff/pending` is empty.

## Releases

| Release | Commit | What it changed | Record |
| --- | --- | --- | --- |
| 1.0 | 22d6113 | First release: the block from RTL to GDS, its hand-off views and the sky130 reference netlist | `runs/make_release.rst` |
| 1.1 | fcd4ade | Per-lane underflow flags and ID version 2, as a functional ECO on release 1.0's routed database (patches in `eco/eco1` of that commit) | `runs/make_release_1v1.rst` |
| 1.2 | 633799b | Workload power 7.725 mW, a new layout with the clock tree's leaves filled and its buffers sized; release 1.1's function folded into the sources | `runs/make_release_1v2.rst` |
| 1.3 | 3acb121 | `frame_builder_bw10`, the block for the 10 MHz channel at 125.714 MHz, with its views and integration notes; `frame_builder` unchanged | `runs/make_release_1v3.rst` |
| 1.4 | 1abea60 | Tape-out base of both IHP levels: spare cells, the flow timed on sign-off's corner RC, hold at least 0.05 ns (locked goal), corner SPEFs and a spare list among the views; drop-in for release 1.3 | `runs/make_release_1v4.rst` |
| 1.5 | 611f2c4 | ERRORS.STALL and ID version 3 on both IHP levels as a metal-only ECO from release 1.4's spare cells (patches and stage in `eco/eco2`); LEF equal to release 1.4's | `runs/make_release_1v5.rst` |

Each release rebuilds from its commit with `make release` in a clean checkout. Each was
signed off under the locked limits and testbench of its time. Today's lock holds release
1.1's testbench, the power goal of release 1.2, the derivative's outline and the hold goal of
release 1.4, so `signoff run` on an earlier commit would report its limits files as different
from the locked ones. Release 1.5's commit, 611f2c4, also builds release 1.4 unchanged. The
commits after 611f2c4 add documents, run records and pictures, none of which the build reads.

## frame_builder

| Target | Specification | Release 1.4 | Release 1.3 (= 1.2) |
| --- | --- | --- | --- |
| Workload power, func at typ | at most 8.98 mW | 7.908 mW (clock 3.377) | 7.725 mW (clock 3.198) |
| Supply power, one SRAM access per enabled cycle | stated beside sign-off's | 16.02 mW (SRAMs 9.597 mW) | 15.84 mW (SRAMs 9.60 mW) |
| Core clock, slow corner | 9.943 ns (100.571 MHz) | setup +0.911 ns (func), +5.148 ns (shift) | +1.095 ns, +5.284 ns |
| Setup at the fast corner | no negative slack | +3.343 ns (func), +8.069 ns (shift) | +3.344 ns, +8.146 ns |
| AXI clock | 19.886 ns (50.286 MHz) | included in the setup slack above | same |
| Hold, every mode and corner | at least 0.05 ns (goal of release 1.4) | +0.095 ns worst (fast), +0.218 ns (slow), +0.150 ns (typ) | +0.037 ns, +0.245 ns |
| TNS, setup and hold | 0 | 0 | 0 |
| Insertion delay | at most 2.7 ns | 2.332 ns worst, 2.190 ns mean (clk, slow, max RC) | 2.215 ns, 2.069 ns (nominal RC) |
| Skew | at most 0.6 ns | 0.356 ns (slow), 0.147 ns (fast) | 0.379 ns, 0.159 ns |
| Outline and pins | 1.4:1, fixed at RTL freeze | unchanged, 2,669.28 x 1,905.12 um (1.4011:1); the LEF's size and pin shapes equal release 1.3's | same |
| Spare cells | a whole set within 200 um of every register | 57 sets, 1,197 cells, 17,168 um2 (3.23%); worst register 177.6 um from a set | none |
| Size | the freeze netlist's count, corrected | 16,148 cells at synthesis, 25,215 placed, 532,189 um2 | 16,148, 23,934, 513,341 um2 |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean |
| Static IR drop | within 2% per rail | 0.090% (1.08 mV) | 0.074% (0.89 mV) |
| Scan | 16 chains through every flop | 16 chains of 256 to 342 flops, spares outside | 256 to 342 flops |
| 32K data symbol | under 28,000 cycles | 27,404 cycles | 27,404 cycles |
| L1-dynamic fields | within 2,000 cycles of commit | 984 cycles at the ports | same |
| Decision to port | at most 5 cycles | 4 cycles | 4 cycles |
| sky130 and IHP streams | cycle for cycle | equal at every port but `scan_out` over 1,185,014 cycles, underflow test included | same |

The release 1.4 column is from run make_release_1v4 at commit 1abea60, whose databases equal
those of run dev1 byte for byte; release 1.3's is from run make_release_1v3 at commit 3acb121.
Release 1.3's insertion and skew were measured on nominal RC; release 1.4's own check times
each corner on sign-off's RC.

The block has fewer cells than the statement of work's estimate of about 31,000 placed
cells. `NUM_LANES` is 8, the largest accepted, and no logic is added to reach a size.
The specification states the corrected planned size.

## frame_builder_bw10, the 10 MHz derivative

`frame_builder_bw10` is built from the same RTL with the define `FB_BW10`, for an SoC that
also carries the 10 MHz channel, whose sample rate is 80/7 MHz: its core clock is eleven
times that, 125.714 MHz, and the AXI clock half of it. Function, ports, registers, pin
sides, modes and scan chains are `frame_builder`'s. The 1024x32 SRAM reads too slowly for
that clock, so each lane FIFO is two 512x32 banks on address parity, read over two cycles,
with one more mapper stage. Decision to port then takes exactly the 5 cycles allowed, and
every cell leaves one cycle later than in `frame_builder` (interface specification, The 10
MHz derivative at the ports). The die is larger and the sixteen banks face four channels,
so the block is not a drop-in for `frame_builder`. The specification's section The 10 MHz
derivative gives the plan, and the design review cases D1 to D11 its review.

| Target | Specification | Release 1.4 | Release 1.3 |
| --- | --- | --- | --- |
| Core clock, slow corner | 7.954 ns (125.714 MHz) | setup +0.161 ns (func), +3.553 ns (shift) | +0.249 ns, +3.890 ns |
| Setup at the fast corner | no negative slack | +2.380 ns (func), +6.269 ns (shift) | +2.392 ns, +6.413 ns |
| Hold, every mode and corner | at least 0.05 ns (goal of release 1.4) | +0.098 ns worst (fast), +0.292 ns (slow), +0.178 ns (typ) | +0.027 ns, +0.086 ns |
| Port budgets | 3.2, 3.6, 4.32 and 7.2 ns outside (lanes, cells, L1, AXI) | met, within the setup slack above | met |
| Insertion delay | at most 2.7 ns | 2.619 ns worst (clk, slow, max RC, own check) | 2.360 ns (nominal RC) |
| Skew | at most 0.6 ns | 0.477 ns (slow), 0.188 ns (fast) | 0.443 ns, 0.223 ns |
| Workload power, func at typ (sign-off) | at most 11.22 mW | 10.431 mW (clock 5.596) | 10.042 mW (clock 5.213) |
| Supply power, one SRAM access per enabled cycle | stated beside sign-off's | 18.38 mW (SRAMs 8.745 mW) | 17.99 mW |
| Outline | 1.4:1 at 52%, die area 5,630,000 to 5,744,000 um2 | unchanged, 2,822.88 x 2,014.74 um (5,687,369 um2, 1.4011:1); the LEF's size and pin shapes equal release 1.3's | same |
| Spare cells | a whole set within 200 um of every register | 64 sets, 1,344 cells, 19,276 um2 (3.36%); worst register 182.2 um from a set | none |
| Size | at most 36,000 cells at synthesis | 16,439 at synthesis, 28,557 placed, 573,118 um2 | 16,439, 26,825, 547,060 um2 |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | same |
| Static IR drop | within 2% per rail | 0.147% (1.77 mV) | 0.140% (1.69 mV) |
| Scan | 16 chains through every flop | 16 chains of 256 to 349 flops, spares outside (own scan shift) | same |
| 32K data symbol | under 28,000 cycles | 27,404 cycles | same |
| L1-dynamic fields | within 2,000 cycles of commit | 984 cycles at the ports, 1,052 at worst (own check) | same |
| Decision to port | at most 5 cycles | 5 cycles | 5 cycles |

The release 1.4 figures are from run make_release_1v4 at commit 1abea60, whose databases
equal those of run dev1 byte for byte, and release 1.3's from run make_release_1v3. The power
goal is met on sign-off's basis, which counts an SRAM port enabled in a share p of the cycles
as p squared accesses. Two banks halve each macro's duty and so halve what sign-off counts for
the same traffic, so the supply power at one access per enabled cycle is given beside it
(`make sram-power` on each level's release sign-off run).

## Using it

The tools come with the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ihp-sg13g2 and sky130A kits (`$PDK_ROOT`), and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what is missing from Debian and runs `make ci` |
| `make ci` | Model self-test, bench with coverage and two draws of mutants, the flow through placement with the floorplan check and `--early`, the sky130 reference, the RTL checks and the port comparison of the synthesized netlists, and for the derivative its bench, flow through placement with the floorplan check and `--early`, RTL checks, lane bank proof and mutant proofs, and the level comparison, and for release 1.5 the patched bench, the patched sky130 reference with `--early` and the patched levels compared, side by side |
| `make model` | Model self-test, and the generated vectors checked against `tests/cases` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | IHP flow stages, each saving its database under `build/flow` |
| `make eco` | Slew, capacitance, setup and hold repair on the routed database's extraction, timed at each corner on sign-off's RC, in the variant `eco`: the final database |
| `make views` | Hand-off views in `build/views` (the derivative's in `build/bw10/views`) from the final database: GDS, LEF, Liberty at three corners, netlist, the nominal SPEF and sign-off's slow and fast SPEFs, a stand-alone SDC for each mode and corner, and the list of spare cells |
| `make check-views` | Reads the built views as the chip will, with a `-fails` target |
| `make check-floorplan` | Holds the placed database and flow settings to the floorplan |
| `make sky130`, `sky130-check` | The sky130 reference netlist, and `signoff run` on it at its stated scope |
| `make check-clock-tree`, `scan-shift`, `check-topmetal2`, `check-spares` | The project's own checks on the routed layout, each with a `-fails` target |
| `make checks` | Four-state reset, latency, L1 deadline, port comparison and memory table |
| `make signoff` | Every level from a clean checkout to GDS: `signoff run` on `frame_builder`, a second mutant draw (`--seed 3`), `frame_builder_sky130` at its stated scope and `--early`, then `frame_builder_bw10`, each with the project's own checks and their runs on broken inputs |
| `LEVEL=frame_builder_bw10` | Given to `make bench`, `function`, the flow stages, `views`, `check-views`, `checks`, the own checks and `power-breakdown`, selects the derivative (build folder `build/bw10`) |
| `make proof`, `proof-fails` | The SBY proof of the derivative's two-cycle lane reads, and its three broken inputs |
| `make mutant-equiv`, `mutant-equiv-fails` | SBY miters of the two mutants that sign-off counts as equivalent in the derivative's logic, with one listed miss (see the verification plan) and two broken inputs |
| `make compare-levels`, `compare-levels-fails` | The two IHP levels' RTL compared at every port on six bench runs, content against `tests/level_differences.txt`, offsets reported |
| `make worst-paths`, `worst-paths-fails` | Sign-off's worst setup and hold endpoints of a level (`WORST_LEVEL`, default the derivative) from a sign-off run, and in each mode the flow's slack beside the ten worst setup endpoints at slow and hold endpoints at fast |
| `make sram-power` | The SRAMs' supply power at one access per enabled cycle, from a level's sign-off run |
| `make power-breakdown` | The power tables of the signed-off run (`build/signoff/frame_builder`): groups, the clock network by role, clock gates, ungated registers, SRAM enables and power by unit |
| `make release` | Both IHP levels side by side: `make views`, then each level's part of `make signoff` with `signoff run --release` and the views check among its own checks; logs `build/release_LEVEL.log` |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface specification, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `designs/`, `formal/` | The design files of the sky130 reference and the derivative; the derivative's lane bank proof |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, generated test vectors |
| `constraints/` | SDC for the `func` and `shift` modes, the sky130 variants and the derivative's (`bw10`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks for IHP, the derivative's in `flow/bw10`, and the sky130 synthesis |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks and the CI runner |
| `runs/` | Run table, run records and layout pictures |

## Reference level

`frame_builder_sky130` is the same RTL synthesized onto sky130hd. It has no layout, and its
database is the synthesized netlist linked to the kit. It is judged by `lock`, `design`,
`bench`, `coverage`, `mutants`, `gatesim`, `size`, `rtl`, `structure`, `crossings` and
`record`, and by `--early` (`make sky130-check`, `sky130-early`; `make signoff` runs
both). These checks cannot apply to it:

| Check | Reason |
| --- | --- |
| `equiv` | The level's final netlist is its synthesized netlist, so it would compare a netlist with itself. `rtl` proves the netlist against the RTL. |
| `placement`, `macros`, `grid`, `routing`, `antenna`, `power`, `ir` | They read a placed and routed database. |
| `drc`, `lvs` | They read a GDS. |
| `corners`, `parasitics`, `slack`, `clocks`, `electrical`, `sdc`, `constrained`, `exceptions` | They time the extracted layout with its clock tree. The extraction stops on a database without a die (RCX-0081). `--early` reads the constraints on the netlist instead. |
| `frozen`, `rebuilt`, `levels`, `goals`, `faults` | Nothing is frozen, rebuilt, hardened below it, bounded or planted for this level. |

## Closed at release 1.5

- ERRORS.STALL and ID version 3 on both IHP levels as a metal-only ECO from release 1.4's
  spares: no cell added, removed, resized or moved (sign-off `frozen` and `goals`), only
  Metal1 to Metal5 and Via1 to Via4 changed (`make eco2-masks`), LEF equal to release 1.4's,
  and each ECO level SIGNOFF PASS under `--release` with its own checks and views check
  (run make_release_1v5). The base levels still give SIGNOFF PASS and build as release 1.4.
- The plan was read by a reviewer before the stage was relied on (design review E1 to E12);
  the first trials' faults, a core-reset term of the wrong polarity, a clock leaf that broke
  the clock slew limit and three nets over the antenna ratio, were each found by a check and
  fixed in the plan.
- The patched bench tests STALL from the interface specification (`+test=stall`), and each
  new check failed on the unpatched RTL and on six broken STALL RTLs.

## Closed at release 1.4

- Both IHP levels give SIGNOFF PASS under `--release` from a clean checkout with the locked
  hold goal met (+0.095 and +0.098 ns against 0.05 ns), every own check, the spare check and
  the views check pass on each, and `signoff/pending` is empty.
- The flow times the slow corner on max RC and the fast corner on min RC in placement, clock
  tree, global route, the final report and the ECO, which repairs hold at fast with its own
  margin. On the release run the flow's slack is within 0.0011 ns of sign-off's on the ten
  worst setup endpoints at slow and hold endpoints at fast, in both modes (`make worst-paths`,
  design review T1). The specification states every repair margin with its reason.
- Spare cells: 57 and 64 sets of the specification's plan, every register within 200 um of a
  whole set, tied and unloaded, outside the scan chains (`make check-spares`, T2), listed for
  the chip in `frame_builder_spares.txt` with the views.
- Each level's LEF has release 1.3's size and pin shapes, so each is a drop-in.

Closed at release 1.3: both levels signed off under `--release`, the derivative's outline
locked and its views standing alone, the level comparison (D10), the mutant proofs (D9) and
the worst paths on record (D11).

## Open items

- The derivative's clock network takes 5.60 mW, against 3.38 mW in `frame_builder` at
  100.571 MHz (4.2 mW scaled to 125.714 MHz). The four channels' longer branches and their
  padding were not reduced. Built on max RC, release 1.4's trees take 0.18 mW
  (`frame_builder`) and 0.38 mW (derivative) more than release 1.3's, nearly all of each
  level's rise in power: the derivative's holds 105 `sg13g2_dlygate4sd2_1` pad cells against
  32, and `frame_builder`'s 31 against 20, three more `sg13g2_buf_16` and 36 more leaf
  buffers.
- The derivative's insertion delay at slow on max RC is 2.615 ns in release 1.5 (2.619 ns
  in release 1.4), 0.085 ns inside the specification's 2.7 ns.
- At fast, on min RC, a lane bank of the derivative is clocked up to 0.021 ns after the
  earliest of its capture registers, where a single-cycle SRAM's clock must lead them. The two-cycle read
  allows it, and the own clock tree check reports it without holding it.
- Three mutants survive each level's default draw, the same three faults in both: 6, 7
  and 14 in `frame_builder`'s (7 survives where its analysis does not finish in time to set
  it aside) and 6, 8 and 15 in the derivative's (`doc/verification.rst` gives the reasons).
  The `--seed 3` draw catches every mutant. The lane mutant of D9 is equivalent at the
  block's ports but not at the lane's own outputs, which stays as a listed miss of
  `make mutant-equiv`.
- The level comparison covers the random runs only up to the first request of the bench
  that differs between the levels (cycles 841 to 1,409), because the bench reacts to each
  level's timing.
- Neither level has metal fill, and the kit's density rules were not run. The integration
  notes say what the chip's fill must do.
- The sky130 reference level is a netlist and is not signed off as a layout (see Reference
  level). The derivative has no sky130 level.
- Sign-off's power counts an SRAM port's accesses as the square of its enable duty, because
  the timer takes MEN and WEN (or REN), one net in the wrappers, as independent. The
  block's true supply current is higher than `power_mw` says: 16.02 mW for `frame_builder`
  and 18.38 mW for the derivative at one access per enabled cycle.
- The 498 registers of `frame_builder` that no clock gate serves take 1.97 mW of the
  registers' 2.8 mW. Gating the lanes' pointers and fill counts would save about 0.7 mW more,
  with an RTL change (specification, power plan).
- The bench cannot see the accept cycle, so it checks that the lane flags follow
  UNDERFLOW across it rather than the rule itself, and a read of ERRORS in the cycle of a
  set or an accept is not tested on its own (`doc/verification.rst`).
- The typical corner's insertion delay and skew were not measured by the own clock tree
  check. Sign-off's mean arrival at the registers is given at every corner.
- The design is flat, so no hierarchy timing applies.
- After release 1.5, 4 of `frame_builder`'s 5,293 registers (worst 213.9 um) and 26 of the
  derivative's 5,396 (worst 226.3 um) have no whole unused spare set within 200 um; the next
  fix near the AXI read path or the output stage takes cells from a set in part used. The
  spare check measures coverage from a register's centre to each cell of a set.
- The derivative's ECO costs setup at slow: +0.109 ns against release 1.4's +0.161 ns on the
  same path (`u_frame_calc.plp[0]` to `remainder[9]`), and hold at fast +0.078 ns against
  +0.098 ns, both inside their limits. The detailed router moved 454 neighbouring nets; which
  of them slowed the path was not traced.
- The mutant draws of the patched design put mutants in the STALL set term only, never in
  the flag register, its clear or the read path; six broken RTLs written from the
  specification stand for those. The bench tells a set in the accept cycle from one before
  it only because the accept falls on an odd offset from the read (verification plan,
  Release 1.5). The level comparison does not run `+test=stall`.
- STALL's scan chain is one flop longer in each level, so the chip's patterns for that chain
  must be made again; the project has no pattern generator and checks the chains by shift
  simulation only.
