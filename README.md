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

<img src="runs/route_release_1v6.png" width="300" alt="Routed layout of frame_builder in run make_release_1v6a, spare sets in yellow"> <img src="runs/route_bw10_1v6.png" width="320" alt="Routed layout of frame_builder_bw10 in run dev16b, spare sets in yellow">

**Release 1.5 (commit 611f2c4) is the current release; release 1.6 is being made.** Release
1.6 is a full mask set of both IHP levels with release 1.5's function (ERRORS.STALL, ID
version 3) in the sources, 35 more clock gates that serve the lanes' pointers and fill counts
and 13 other register groups, and a rebuilt clock tree; each level is to be a drop-in for its
release 1.5, with the LEF's size and pin shapes equal. In run make_release_1v6a, `make
release` from a clean checkout, every check of `signoff run --release` passed on both IHP
levels except `record`, whose file still held release 1.4's figures, and every own check
passed (`runs/make_release_1v6a.rst`). The figures are recorded since, and in run make_release_1v6b
`frame_builder` gave SIGNOFF PASS under `--release` with every own check and the views check,
on a database equal to make_release_1v6a's byte for byte. The derivative's pins had moved there, so its
layout was built again with release 1.5's pins (run dev16b): every sign-off check but the
renewed record passed, and every own check, and its LEF equals release 1.5's. Release 1.6 is
made once `make release` passes from a clean checkout. `signoff/pending` is empty.

## Targets and results

| Target | Specification | `frame_builder`, release 1.6 layout | `frame_builder_bw10`, run dev16b |
| --- | --- | --- | --- |
| Core clock, setup at slow (func, shift) | 9.943 ns / 7.954 ns, no negative slack | +1.210 ns, +5.429 ns | +0.126 ns, +3.555 ns |
| Setup at fast (func, shift) | no negative slack | +3.398 ns, +8.240 ns | +2.510 ns, +6.190 ns |
| Hold, every mode and corner | at least 0.05 ns (locked goal) | +0.098 ns (fast), +0.266 ns (slow), +0.165 ns (typ) | +0.098 ns (fast), +0.293 ns (slow), +0.173 ns (typ) |
| Workload power, func at typical | at most 7.6 mW / 9.4 mW (locked goals) | 5.921 mW, clock 2.841 mW | 7.697 mW, clock 4.626 mW |
| Insertion delay at slow (own check) | at most 2.7 ns; 2.5 ns for the derivative (plan) | 2.271 ns | 2.448 ns |
| Skew at slow, fast (own check) | at most 0.6 ns | 0.420 ns, 0.192 ns | 0.549 ns, 0.233 ns |
| Static IR drop | within 2% per rail | 0.094% | 0.157% |
| DRC, LVS | clean, no waiver | 0, clean | 0, clean |
| Scan | 16 chains through every flop | 16 chains of 256 to 341 flops | 16 chains of 256 to 349 flops |
| Spare cells | a whole set within 200 um of every register | 55 sets, worst register 178.2 um | 64 sets, worst register 182.0 um |
| Outline, LEF | drop-in for release 1.5 | 2,669.28 x 1,905.12 um; LEF size and pin shapes equal | 2,822.88 x 2,014.74 um; LEF size and pin shapes equal |
| 32K data symbol | under 28,000 cycles | 27,404 cycles | 27,404 cycles |
| L1-dynamic fields | within 2,000 cycles of commit | 984 cycles at the ports, 1,052 at worst | same |
| Decision to port | at most 5 cycles | 4 cycles | 5 cycles |
| sky130 and IHP streams | cycle for cycle | equal at every port but `scan_out`, 1,330,888 cycles over 12 runs | no sky130 level |
| Size | the freeze netlist's count | 15,977 cells at synthesis, 24,839 placed | 16,536 cells at synthesis, 28,084 placed |

`frame_builder`'s figures are from run make_release_1v6a at commit 788cdd7, whose database run
make_release_1v6b signed off under `--release`. The derivative's are from run dev16b at commit
3163e3d, its layout with release 1.5's pins, signed off without `--release`
(`runs/bw10_pins_1v6.rst`). The block has fewer cells than
the statement of work's estimate of about 31,000 placed cells; `NUM_LANES` is 8, the largest
accepted, and no logic is added to reach a size. Sign-off's power counts an SRAM port
enabled in a share p of the cycles as p squared accesses; `make sram-power` gives the supply
power at one access per enabled cycle beside it.

## Releases

| Release | Commit | What it changed | Record |
| --- | --- | --- | --- |
| 1.0 | 22d6113 | First release: the block from RTL to GDS, its hand-off views and the sky130 reference netlist | `runs/make_release.rst` |
| 1.1 | fcd4ade | Per-lane underflow flags and ID version 2, as a functional ECO on release 1.0's routed database | `runs/make_release_1v1.rst` |
| 1.2 | 633799b | Workload power 7.725 mW, a new layout with the clock tree's leaves filled and its buffers sized; release 1.1's function folded into the sources | `runs/make_release_1v2.rst` |
| 1.3 | 3acb121 | `frame_builder_bw10`, the block for the 10 MHz channel | `runs/make_release_1v3.rst` |
| 1.4 | 1abea60 | Tape-out base of both IHP levels: spare cells, the flow timed on sign-off's corner RC, hold at least 0.05 ns | `runs/make_release_1v4.rst` |
| 1.5 | 611f2c4 | ERRORS.STALL and ID version 3 on both IHP levels as a metal-only ECO from release 1.4's spare cells | `runs/make_release_1v5.rst` |
| 1.6 | being made | Full mask set of both IHP levels: release 1.5's function in the sources, 35 more clock gates, the clock tree rebuilt | `runs/make_release_1v6a.rst` (attempts) |

Each release rebuilds from its commit with `make release` in a clean checkout, and was
signed off under the locked limits and testbench of its time, so `signoff run` on an earlier
commit reports its limits as different from today's lock. Release 1.5's ECO levels and their
patches (`eco/eco2`) are at its commit only. What each release closed is in its record.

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
| `make checks`, `compare-levels`, `compare-release` | RTL checks and the port comparison; the two levels compared; the RTL against release 1.5's in lockstep |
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

- Release 1.6 is not made: `make release` has not passed from a clean checkout with the
  derivative's pins at release 1.5's place (runs make_release_1v6a and make_release_1v6b;
  run dev16b signed the derivative off without `--release`).
- The derivative's skew at slow is 0.549 ns against 0.6 ns and its insertion 2.448 ns against
  the plan's 2.5 ns (run dev16b).

- Skew at slow rose to 0.420 ns in `frame_builder` (0.355 ns at release 1.5), inside 0.6 ns:
  the new clock gates hang on long channel leaves.
- Mutants 5, 7 and 14 survive the default draw (release 1.4's three faults); the seed-310 and
  seed-683 draws leave 1, 27, 91, 97 and two more in release 1.4's logic, listed in the
  verification plan. No draw puts a mutant in STALL's register together with its clear or read
  path, so two draws stand for one. The register mutant judged most likely to survive (seed
  610) was not run.
- The layer comparison of the GDS against release 1.5 (`scripts/mask_xor.py`) did not finish
  in 25 minutes and was not run to the end; every mask changes, since every cell was placed
  anew.
- The level comparison covers the random runs only up to the bench's first differing request.
- No metal fill, and the kit's density rules were not run.
- Sign-off's power counts an SRAM port's accesses as the square of its enable duty.
- The typical corner's insertion delay and skew are not measured by the own clock tree check.
- STALL's chain and every other chain change with the new layout; the project has no pattern
  generator and checks the chains by shift simulation only.
