# Arcosolium-FB frame builder

Arcosolium-FB is the DVB-T2 multi-PLP frame builder of a single-channel exciter SoC. Eight
lanes of time-interleaved cells are staged in SRAM FIFOs and mapped into T2-frames together
with the coded L1 signalling, auxiliary and dummy cells, and leave as one cell stream at one
cell per clock within a symbol. The block also builds each frame's L1-post dynamic
signalling with its CRC-32 for the L1 encoder, and takes its configuration over AXI4-Lite.

It is one flat hard block, `frame_builder`, on IHP SG13G2 at 100.571 MHz with nine two-port
SRAMs, and the same RTL is synthesized onto sky130hd as the reference netlist
`frame_builder_sky130`.

<img src="runs/route_release.png" width="420" alt="Routed layout of frame_builder">

**Release 1.0, from commit 22d6113.** `make release` from a clean checkout (run
make_release, `runs/make_release.rst`) gave SIGNOFF PASS for `frame_builder` under
`signoff run --release`, and every own check and the views check passed.
`frame_builder` is the one hardened level. `frame_builder_sky130` is the reference
netlist, without a layout, judged by the checks listed under Reference level. It gives
SIGNOFF PARTIAL by that scope, so the design is signed off as a hard block at the IHP
level only. `signoff/pending` is empty. The RTL is frozen at commit 3d8761e.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner | 9.943 ns (100.571 MHz) | setup +0.623 ns (func), +4.870 ns (shift, recovery included) | make_release, 22d6113 |
| AXI clock | 19.886 ns (50.286 MHz) | included in the setup slack above | make_release, 22d6113 |
| Hold, every mode and corner | no negative slack | +0.059 ns worst (fast), +0.185 ns (slow) | make_release, 22d6113 |
| Insertion delay | at most 2.7 ns | 2.093 ns worst, 2.014 ns mean (clk, slow) | make_release, own clock tree check |
| Skew | at most 0.6 ns | 0.320 ns over both clocks and the SRAMs (slow) | make_release, own clock tree check |
| Starting utilization | 52% | 52.05% | make_release, 22d6113 |
| Outline | 1.4:1, fixed at RTL freeze | 2,669.28 x 1,905.12 um (1.4011:1, 5.085 mm2) | make_release, 22d6113 |
| Size | about 31,000 placed cells, nine SRAMs; corrected to the freeze netlist's 15,957 cells at synthesis and 24,815 placed | 15,957 cells at synthesis, 24,815 placed, nine SRAMs | make_release, 22d6113 |
| DRC, LVS | clean, no waiver | 0 markers (590 main rules at release; all 862 rules in run signoff_freeze on the same database), LVS clean | make_release, 22d6113 |
| Static IR drop | within 2% per rail | 0.13% (1.60 mV) | make_release, 22d6113 |
| 32K data symbol | under 28,000 cycles | 27,404 cycles | bench `test=workload`, make_release |
| L1-dynamic fields | within 2,000 cycles of commit | 984 cycles at the ports (workload), 1,052 inside the design (all runs) | bench `test=workload`; own L1 deadline check, make_release |
| Decision to port | at most 5 cycles | 4 cycles, 1,118,245 cells checked | own latency check, make_release |
| sky130 and IHP streams | cycle for cycle | equal over 891,762 cycles and 764,872 cells, final IHP netlist against the sky130 netlist | own port comparison, make_release |

The block has fewer cells than the statement of work's estimate of about 31,000 placed
cells. `NUM_LANES` is 8, the largest accepted, and no logic is added to reach a size.
The specification states the corrected planned size.

## Using it

The tools come with the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ihp-sg13g2 and sky130A kits (`$PDK_ROOT`), and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what is missing from Debian and runs `make ci` |
| `make ci` | Model self-test, bench with mutants, the flow through placement with the floorplan check and `--early`, and the sky130 reference, side by side |
| `make model` | Model self-test, and the generated vectors checked against `tests/cases` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | IHP flow stages, each saving its database under `build/flow` |
| `make eco` | Slew and capacitance repair on the routed database's extraction, in the variant `eco`, which sign-off and the checks on the routed layout read |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at three corners, netlist, SPEF, and a stand-alone SDC for each mode and corner |
| `make check-views` | Reads the built views as the chip will, with a `-fails` target |
| `make check-floorplan` | Holds the placed database and flow settings to the floorplan |
| `make sky130`, `sky130-check` | The sky130 reference netlist, and `signoff run` on it at its stated scope |
| `make check-clock-tree`, `scan-shift`, `check-topmetal2` | The project's own checks on the routed layout, each with a `-fails` target |
| `make checks` | Four-state reset, latency, L1 deadline, port comparison and memory table |
| `make signoff` | Every level from a clean checkout to GDS and the ECO, `signoff run` on each level, and the project's own checks with their runs on broken inputs (about an hour at 8 threads) |
| `make release` | `make views`, then `make signoff` with `signoff run --release` on the IHP level and the views check among the own checks |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface specification, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; `rtl/ihp` and `rtl/sky130` hold the kit wrappers |
| `tb/`, `model/`, `tests/cases/` | Testbench, Python reference model, generated test vectors |
| `constraints/` | SDC for the `func` and `shift` modes, and the sky130 variants |
| `flow/` | OpenROAD-flow-scripts settings and hooks for IHP, and the sky130 synthesis |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks and the CI runner |
| `runs/` | Run table, run records and layout pictures |

## Reference level

`frame_builder_sky130` is the same RTL synthesized onto sky130hd. It has no layout, and
its database is the synthesized netlist linked to the kit. It is judged by `lock`,
`design`, `bench`, `coverage`, `mutants`, `gatesim`, `size`, `rtl`, `structure`,
`crossings` and `record`, and by `--early` (`make sky130-check`, `make signoff`). These
checks cannot apply to it:

| Check | Reason |
| --- | --- |
| `equiv` | The level's final netlist is its synthesized netlist, so it would compare a netlist with itself. `rtl` proves the netlist against the RTL. |
| `placement`, `macros`, `grid`, `routing`, `antenna`, `power`, `ir` | They read a placed and routed database. |
| `drc`, `lvs` | They read a GDS. |
| `corners`, `parasitics`, `slack`, `clocks`, `electrical`, `sdc`, `constrained`, `exceptions` | They time the extracted layout with its clock tree. The extraction stops on a database without a die (RCX-0081). `--early` reads the constraints on the netlist instead. |
| `frozen`, `rebuilt`, `levels`, `goals`, `faults` | Nothing is frozen, rebuilt, hardened below it, bounded or planted for this level. |

## Closed at release

- Every target in the table above is met on the IHP block, with SIGNOFF PASS under
  `--release` and `signoff/pending` empty.
- The outline is fixed at the freeze numbers, and the planned size is corrected to the
  freeze netlist's.
- The hand-off views stand alone and pass the views check: GDS, LEF, Liberty at three
  corners, netlist, SPEF and an SDC for each mode and corner.
- The sky130 and IHP netlists give the same output streams cycle for cycle.

## Open items

- The sky130 reference level is a netlist and is not signed off as a layout (see
  Reference level).
- The block is delivered without metal fill, and the kit's density rules were not run.
  The integration notes say what the chip's fill must do.
- Mutants 6 and 14 survive sign-off's draw, and mutant 7 survives in runs where its
  analysis does not finish in time to set it aside (it was set aside in run
  make_release). No port-level test can show them, and `doc/verification.rst` gives the
  reason for each.
- The typical corner's insertion delay and skew over the SRAMs were not measured by the
  own clock tree check. Sign-off's mean arrival at the registers is given at every corner.
- The design is flat, so no hierarchy timing applies.
