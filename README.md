# Arcosolium-FB frame builder

Arcosolium-FB is the DVB-T2 multi-PLP frame builder of a single-channel exciter SoC. Eight
lanes of time-interleaved cells are staged in SRAM FIFOs and mapped into T2-frames together
with the coded L1 signalling, auxiliary and dummy cells, and leave as one cell stream at one
cell per clock within a symbol. The block also builds each frame's L1-post dynamic
signalling with its CRC-32 for the L1 encoder, and takes its configuration over AXI4-Lite.

It is one flat hard block, `frame_builder`, on IHP SG13G2 at 100.571 MHz with nine two-port
SRAMs. The same RTL is synthesized onto sky130hd as the reference netlist
`frame_builder_sky130`, and built as a second IHP level, `frame_builder_bw10`, for the 10 MHz
channel at 125.714 MHz, whose lanes each hold two 512x32 banks read over two cycles.

<img src="runs/route_release_1v8.png" width="300" alt="Routed layout of frame_builder in run make_release_1v8, spare sets in yellow"> <img src="runs/route_bw10_1v8.png" width="320" alt="Routed layout of frame_builder_bw10 in run make_release_1v8, spare sets in yellow">

**Release 1.8 (commit 1c68719) is the current release.** It is a full mask set of both IHP
levels with release 1.7's function. The lane SRAM rows that stand back to back now have a
seam of 2 um between them. Abutted, as in releases 1.0 to 1.7, the macros break the kit's
NW.b and M2.b all along each seam, which sign-off's `drc` did not report; the GDS of those
releases must not be taped out. Each level is a drop-in for its release 1.7: outline and
every signal pin's shape are equal. In run make_release_1v8, `make release` from a clean
checkout of 1c68719, both IHP levels gave SIGNOFF PASS under `--release`, and every own check
and the views check passed, the new macro check among them with no marker, but for that
check's broken copy, which then moved the lane SRAMs off their wiring and missed other rules
than the ones it looks for. Its broken input is now two SRAMs back to back, on which it misses
NW.b and M2.b (`runs/make_release_1v8.rst`). `signoff/pending` is empty. Later commits change
only tests and documents.

## Targets and results

| Target | Specification | `frame_builder` | `frame_builder_bw10` |
| --- | --- | --- | --- |
| Core clock, setup at slow (func, shift) | 9.943 ns / 7.954 ns, no negative slack | +1.041 ns, +4.303 ns | +0.087 ns, +2.789 ns |
| Setup at fast (func, shift) | no negative slack | +3.355 ns, +7.773 ns | +2.478 ns, +5.978 ns |
| Hold, every mode and corner | at least 0.05 ns (locked goal) | +0.096 ns (fast), +0.239 ns (slow), +0.165 ns (typ) | +0.099 ns (fast), +0.296 ns (slow), +0.178 ns (typ) |
| `clk` to `axi_aclk` offset at the pins | within the skew limit (integration notes) | 600 ps either way timed in both modes | same |
| Workload power, func at typical | at most 7.6 mW / 9.4 mW (locked goals) | 5.820 mW, clock 2.715 mW | 7.634 mW, clock 4.590 mW |
| Insertion delay at slow (own check) | at most 2.7 ns; 2.5 ns for the derivative (plan) | 2.198 ns | 2.429 ns |
| Skew at slow, fast (own check) | at most 0.6 ns | 0.395 ns, 0.143 ns | 0.495 ns, 0.194 ns |
| Static IR drop | within 2% per rail | 0.095% | 0.121% |
| DRC, LVS | clean, no waiver | 0, clean; macros' area 0 (own check) | 0, clean; macros' area 0 (own check) |
| Scan | 16 chains through every flop | 16 chains of 256 to 341 flops | 16 chains of 256 to 349 flops |
| Spare cells | a whole set within 200 um of every register | 54 sets, worst register 176.3 um | 59 sets, worst register 179.2 um |
| Outline, pins | drop-in for release 1.7 | 2,669.28 x 1,905.12 um; every signal pin's shape equal | 2,822.88 x 2,014.74 um; every signal pin's shape equal |
| 32K data symbol | under 28,000 cycles | 27,404 cycles | 27,404 cycles |
| L1-dynamic fields | within 2,000 cycles of commit | 984 cycles at the ports, 1,052 at worst | same |
| Decision to port | at most 5 cycles | 4 cycles | 5 cycles |
| sky130 and IHP streams | cycle for cycle | equal at every port but `scan_out`, 1,330,888 cycles over 12 runs | no sky130 level |
| Size | the freeze netlist's count | 16,160 cells at synthesis, 26,430 placed | 16,639 cells at synthesis, 29,476 placed |

The figures are from run make_release_1v8 at commit 1c68719, whose databases equal those of
run dev18 (`runs/make_release_1v8.rst`). The block has fewer cells than the statement of
work's estimate of about 31,000 placed cells; `NUM_LANES` is 8, the largest accepted, and no
logic is added to reach a size. Sign-off's power counts an SRAM port enabled in a share p of the
cycles as p squared accesses; `make sram-power` gives the supply power at one access per
enabled cycle beside it.

## Releases

| Release | Commit | What it changed | Record |
| --- | --- | --- | --- |
| 1.0 | 22d6113 | First release: the block from RTL to GDS, its hand-off views and the sky130 reference netlist | `runs/make_release.rst` |
| 1.1 | fcd4ade | Per-lane underflow flags and ID version 2, as a functional ECO on release 1.0's routed database | `runs/make_release_1v1.rst` |
| 1.2 | 633799b | Workload power 7.725 mW, a new layout with the clock tree's leaves filled and its buffers sized; release 1.1's function folded into the sources | `runs/make_release_1v2.rst` |
| 1.3 | 3acb121 | `frame_builder_bw10`, the block for the 10 MHz channel | `runs/make_release_1v3.rst` |
| 1.4 | 1abea60 | Tape-out base of both IHP levels: spare cells, the flow timed on sign-off's corner RC, hold at least 0.05 ns | `runs/make_release_1v4.rst` |
| 1.5 | 611f2c4 | ERRORS.STALL and ID version 3 on both IHP levels as a metal-only ECO from release 1.4's spare cells | `runs/make_release_1v5.rst` |
| 1.6 | 03a189b | Full mask set of both IHP levels: release 1.5's function in the sources, 35 more clock gates, the clock tree rebuilt, STATUS.RESULT kept across an AXI reset, the pin offset between the clocks timed | `runs/make_release_1v6.rst` |
| 1.7 | 44317ff | Full mask set of both IHP levels: the commit watch of nine cycles for a COMMIT taken right after BUSY falls, the core's result and cause taken as one whole outcome under a core reset | `runs/make_release_1v7.rst` |
| 1.8 | 1c68719 | Full mask set of both IHP levels: a 2 um seam between the lane SRAM rows that stand back to back, where the abutted macros broke the kit's NW.b and M2.b | `runs/make_release_1v8.rst` |

Each release rebuilds from its commit with `make release` in a clean checkout, and was
signed off under the locked limits and testbench of its time, so `signoff run` on an earlier
commit reports its limits as different from today's lock. The scripts and patches of the
ECOs of releases 1.1 and 1.5 stay in `eco/eco1` and `eco/eco2`, outside the build and CI; they
run at commits fcd4ade and 611f2c4, with the configurations of those commits. What each release
closed is in its record.

## Building and signing off

The tools come with the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, SBY, the ihp-sg13g2 and sky130A kits (`$PDK_ROOT`), and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off. `build/` may be a link to a cache folder; a stage is redone when the content of its
inputs changes.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what is missing and runs `make ci`, the landing checks side by side |
| `make release` | Both IHP levels from a clean checkout to their hand-off views, each signed off with `signoff run --release` beside its own checks; logs `build/release_LEVEL.log` |
| `make signoff` | The same without `--release` and the views check |
| `make bench`, `function`, `function-seed` | `signoff run` on the bench, with mutants, and with the second draw |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | IHP flow stages; `eco` gives the final database |
| `make views`, `check-views` | Hand-off views (GDS, LEF, Liberty, netlist, SPEFs, SDCs, spare list) and their check |
| `make sky130`, `sky130-check` | The sky130 reference netlist and its sign-off at its scope |
| `make checks`, `check-handshake`, `compare-levels`, `compare-release` | RTL checks and the port comparison; the commit handshake under every reset start; the two levels compared; the RTL against release 1.5's in lockstep |
| `make check-macro-drc`, `check-macro-drc-fails` | The kit's main and extra DRC rules on the SRAM macros' area of the final GDS (own check of both levels, in `make release`) |
| `make check-registers`, `check-wide`, `survivor-equiv` | The register map and ERRORS flags on a unit bench; the locked bench on the wide case set; proofs that mutant survivors reach no port (each with a `-fails` target) |
| `make power-breakdown`, `power-cts`, `sram-power`, `worst-paths` | Power tables of a sign-off run or of the clock tree stage, SRAM supply power, worst paths |
| `LEVEL=frame_builder_bw10` | Selects the derivative for the targets above (build folder `build/bw10`) |

The specification (`doc/spec.rst`), interface specification, integration notes, design
review and verification plan are in `doc/`.

## Reference level

`frame_builder_sky130` is the same RTL synthesized onto sky130hd. It has no layout, so it
is judged by `lock`, `design`, `bench`, `coverage`, `mutants`, `gatesim`, `size`, `rtl`,
`structure`, `crossings` and `record`, and by `--early`. The checks that read a layout, a GDS
or an extracted layout (`placement` to `ir`, `drc`, `lvs`, the timing checks) cannot apply,
nor can `equiv`, `frozen`, `rebuilt`, `levels`, `goals` and `faults`.

## Open items

- An AXI reset asserted before the first `axi_aclk` edge after BUSY falls can report that
  commit's outcome once more after the reset, and a core reset asserted less than two
  `axi_aclk` cycles before BUSY falls can leave the commit's own outcome in place of lost; the
  interface specification states both. At two points the nine-cycle watch has no cycle to spare
  when a synchronizer stage resolves late or early (design review).
- Sign-off's draws run the locked bench and keep their survivors: 5, 7, 14 and 23 (default),
  21 and 101 (seed 3), 1, 27 and 91 (seed 310), 24, 96 and 104 (seed 683), and 21, 22, 97,
  103, 105 and 107 (seed 610). Our own checks catch 16 of them or prove that they reach no port
  but for a refusal's time (verification plan, Survivors of the mutant draws). Still open are 5
  and 14, a clock inverted at a gate or SRAM pin, which zero-delay simulation cannot show.
- The locked bench's random runs misjudge a commit's page deadline on frames of several
  thousand cells and do not check the page stream's timing; the wide case set keeps its
  random frames short for that reason.
- The release comparison's stated differences take any change in STATUS bits 3 to 0 after an
  AXI reset, and RESULT accepted or refused against lost after any core reset, so a fault that
  shows only there in those three runs is not caught; each rule refuses its broken copy
  (`make compare-release-fails`).
- Sign-off takes at most twelve bench runs, so random seeds 2 and 3 run only in the port and
  level comparisons; they catch none of the survivors above.
- The level comparison covers the random runs only up to the bench's first differing request.
- The derivative's setup margin at slow is thin, +0.087 ns at the divider's remainder (run
  make_release_1v8).
- The LEF comparison against release 1.7's views (`scripts/lef_compare.py`) was not run, since
  those views were not rebuilt on this machine; the pin comparison stands in for it.
- The layer comparison of the GDS against release 1.7 (`scripts/mask_xor.py`) was not run;
  every mask changes, since every cell was placed anew.
- Sign-off's `drc` gave no marker on the abutted SRAM rows of releases 1.0 to 1.7, where the
  kit's deck, run by itself on the macros' area, finds NW.b and M2.b along every seam. The
  project's `make check-macro-drc` stands in for sign-off there: every kit SRAM of the final GDS
  whole, with the wiring merged on each layer and kept where it touches a macro's outline
  grown by 5 um, through the kit's main and extra rules. It does not cover the rest of the die,
  which is sign-off's, and runs in `make release` and `make signoff`, not in CI (about 30 min
  a level with two threads per KLayout). Its broken input, two lane SRAMs back to back with
  no wiring, runs the main rules only.
- The kit's extra rules, in deep mode, gave four M2.c1 markers inside two 512x32 SRAMs stacked
  R0 under MX, and none on either alone, on both side by side, or in flat mode; the macro
  check lists a marker that the masters alone also give as theirs and fails on any other.
- No metal fill, and the kit's density rules were not run.
- Sign-off's power counts an SRAM port's accesses as the square of its enable duty.
- The typical corner's insertion delay and skew are not measured by the own clock tree check.
- Every scan chain changes with the new layout; the project has no pattern generator and checks
  the chains by shift simulation only.
