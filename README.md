# Concarneau-DOF

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles over a 256-bit AXI4 read master, crops them, upsamples chroma vertically to 4:2:2 with a
four-tap polyphase filter, dithers to 8 bits by Floyd-Steinberg on four rows at once, and writes YUYV raster lines
over a 256-bit AXI4 write master. Registers sit on their own APB clock, and a valid/ready handshake starts frames
and reports them done. The block is one flat level, `dof`, in ASAP7 at 1.1 GHz, with 13 SRAM macros and 44,438
placed standard cells, 86.5% of them RVT.

<img src="runs/routed.png" alt="Routed layout of run S6" width="480">

## Status

Release 1.1 is **signed off**. It recovers leakage and hold buffers on the released block and keeps every
target. Run S6, `make signoff` in a fresh clone of commit 6603ced with an empty build folder, rebuilt the layout,
ended the whole sign-off run in SIGNOFF PASS with nothing pending, and passed every own check of the project. The
release run S7, `signoff run signoff/dof.toml --release` on that layout at commit 7953288, ended in SIGNOFF PASS
with 29 checks passed and its figures equal to the record ([runs/signoff.rst](runs/signoff.rst)). Each row below gives a target, its limit, the figure measured on that
layout, and the run and commit behind it. The record of the recovery, with its trials, is
[runs/leakage.rst](runs/leakage.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | 909 ps; +20 ps for release 1.1 | +30.6 ps (func, SS); shift +4.72 ns | S6, 6603ced |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +9.1 ps (func and shift, FF); +31.3 ps (func) and +21.0 ps (shift) at SS | S6, 6603ced |
| Standard-cell leakage at SS, full-load window | 0.75 mW (40% below release 1.0) | 0.434 mW (release 1.0: 1.241 mW) | S6, 6603ced, power runs |
| Hold buffers | 2,000 | 1,493 (release 1.0: 2,943) | S6 layout, `make layout-figures` |
| Throughput | 3,620 pixels per 1,000 cycles | 3,876 on the 8K120-paced workload | S6, 6603ced, bench `test=workload` |
| Clock insertion delay at SS, func mode | 350 ps | 262.8 to 321.5 ps (sign-off: mean latency 285 ps) | S6, 6603ced, own check `clock_tree_ss` |
| Clock skew at SS, func mode | 80 ps | 58.7 ps over registers and SRAMs (sign-off: 37 ps) | S6, 6603ced, own check `clock_tree_ss` |
| SLVT share | 32% of cells | 3.38% of the routed design's cells | S6, 6603ced, own check `slvt_share` |
| Flops behind clock gates | 95% | 99.16% | S6, 6603ced, own check `clock_gating` |
| Utilization at start, outline | 52%, 1.6:1 | 51.9% as placement starts, core 293.382 x 183.330 um (1.600); 53.1% after routing | S6, 6603ced, own check `floorplan` |
| Die area (outline at RTL freeze) | 55,870 um2 | 55,864 um2 (297.702 x 187.650 um) | S6, 6603ced |
| Scan | 16 balanced chains | 16 chains of 969 and 970 flops in clock tree order; shift through every chain clean while the functional inputs toggle | S6, 6603ced, own check `scan_shift` |
| SRAM enables in idle | none | none in the idle window | S6, 6603ced, own check `power_idle` |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 power only | S6, 6603ced |
| IR drop at full load | 2.4% (3% at 1.25 x) | 1.48% on VDD (9.35 mV), 1.01% on VSS; 1.86% and 1.26% at 1.25 x | S6, 6603ced |
| Standard-cell power at full load | lower than release 1.0 (21.149 mW) | 18.329 mW | S6, 6603ced, power runs |
| Idle standard-cell power | 15% of full load, and lower than release 1.0 | 7.0% (1.279 of 18.329 mW; release 1.0: 2.305 mW) | S6, 6603ced, own check `power_idle` |
| 4K60 standard-cell power | 30% of full load, and lower than release 1.0 | 14.9% (2.740 of 18.329 mW; release 1.0: 3.917 mW) | S6, 6603ced, own check `power_4k60` |
| Cells | about 50,000, at most 100,000 | 37,872 synthesized (`TAPS` = 4); 44,438 placed after routing | S6, 6603ced |

Power and IR figures rest on the SRAM macros' typical-only views and on the fixed macro powers of the
specification, so they are estimates, as are the timing paths that touch a macro. The own checks' skew counts
the SRAM clock pins; sign-off's skew counts the registers.

## Closed and open

Closed in release 1.1:

- Standard-cell leakage at SS fell by 65%, from 1.241 to 0.434 mW. The data cells get the slowest flavour that
  meets 30 ps of setup, after the clock tree and again on the routed database, and the clock gates are LVT
  ([runs/leakage.rst](runs/leakage.rst)). The flavours in use are listed once, in `flow/vt.mk`.
- Hold buffers fell from 2,943 to 1,493. The configuration capture register no longer needs any in shift mode,
  because the shift constraints drop the hold check on D pins that the scan flops ignore while they shift, and
  the scan shift simulation with functional traffic backs the exception. RVT cells cover much of the rest.
- The clock tree stage removes the tree buffers that the re-stitched lockup latch left without sinks, and stops
  on any clock cell that drives nothing. Scan enable pins that placement took far from their leaf move to a nearer
  one, which keeps their slew under the limit.
- The floorplan document gives the outline, macro positions and figures of the released layout.

Open or weaker than it looks:

- The setup margin is +30.6 ps, against +47.9 ps in release 1.0: the assignment gives the slack above 30 ps to
  leakage, so later ECOs have that margin and no more.
- About 600 hold buffers still sit before the fetch registers behind `rd_rdata`, whose minimum input delay is 0
  against the mean clock arrival. Two ways of clocking their gates earlier were measured and did not move the
  clock by the 30 ps that the cause needs.
- The flow's setup repair at the floorplan stage already moves most cells to RVT, so placement is timed on a
  netlist that misses setup until the clock tree stage sets the flavours by slack.
- Four drawn mutants survive (two of 30, two of 20), each shown in [doc/verification.rst](doc/verification.rst)
  to be invisible at the ports.
- DRC is judged by sign-off on the windows that it draws, and the kit has no LVS deck, so LVS traces metal to pins.
- The throughput is measured on 7680 x 128 frames, whose prologue costs more than in a full 8K frame, so it is a
  lower bound.
- Clock gates are inferred only for enables of 16 bits or more.

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD, OpenSTA and
KLayout, Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does | Time (S6 clone) |
|---|---|---|
| `make ci` | The test command: equivalence of netlist and RTL, the flow through placement with the floorplan check, the early sign-off run on the placed design, the Vt and gating shares, the four-state run, and the sign-off bench with coverage and mutants | 11 min |
| `make synth` | Synthesis of the RTL at 909 ps into `build/synth/dof.v` | under 1 min |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching, a DEF after each stage | 1 min |
| `make gds` | Clock tree, chains in tree order, cell flavours by slack, routing, fill, GDS and the timing ECO on the routed database | 4 min |
| `make signoff` | Everything above, the own checks, the whole sign-off run and the IR map, ending in one table of the own checks | 69 min |
| `make handoff` | GDS, DEF, LEF, both netlists, SPEF and Liberty at SS and FF, the stand-alone SDC of each mode, the scan chain order, and the power and drop files, each checked, in `build/handoff/` | 6 min |
| `make layout-figures` | Hold buffers by the pin they delay, cells, area, leakage by group and by flavour, scan length | under 1 min |
| `make scan-shift-broken`, `make clock-loads-broken` | The scan shift and the clock tree stage's unloaded-buffer check on deliberately broken copies, each of which must fail | under 1 min |
| `make pictures` | Pictures of the placed and the final layout | under 1 min |

`build/` holds every result. It can be a link to a folder elsewhere, and `make` rebuilds everything from the
committed files. A stage is redone when the content of its own inputs changes.

## Releases

| Release | Commit | Layout | Release run |
|---|---|---|---|
| 1.0 | efe97e9 | that of 9ddd92f, built by S4 (`make signoff` in a fresh clone, 60 min) | S5: `signoff run signoff/dof.toml --release` on the S4 layout, SIGNOFF PASS, 29 passed, record 26 of 26 |
| 1.1 | 7953288 | that of 6603ced, built by S6 (`make signoff` in a fresh clone, 69 min) | S7: `signoff run signoff/dof.toml --release` on the S6 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (50 min) |

Each release is rebuilt by `make signoff` in a fresh clone of its commit. Release 1.0 took its figures from S4;
the commits after it up to 4b521a1 changed no result, and each flow change among them was rebuilt from synthesis
with a final DEF identical to S4's.

## Release 1.1

Release 1.1 is commit 7953288, whose layout is that of 6603ced (the commits between them add a make target of
the checks and the records only, and change no flow input). S6 built it and passed the whole sign-off run and
every own check, `make handoff` in the S6 clone wrote and checked every view (6 min), and the release run S7
passed with the figures equal to S6's record. `.ci/run` passed in fresh clones of 2f83f07 and 7953288 with an
empty `HOME`.

Against release 1.0 it changes the layout flow and one constraint, and no RTL:

- The kit's RVT cells are in use. After the clock tree, and again on the routed database, every data cell goes to
  RVT and the cells on paths under 30 ps of setup slack are raised to LVT or SLVT, so that leakage falls by 65%
  and hold repair sees the slower delays. The clock gates are LVT, and the SRAM clock buffers hang at the gates'
  level, which keeps the skew at 58.7 ps.
- The shift-mode SDC drops the hold check from the committed configuration to the capture register's D pins,
  which the scan flops ignore while they shift; that removed about 600 hold buffers.
- Scan enable pins far from their leaf move to a nearer one after placement, the tree buffers that the lockup
  latch left unloaded are removed, and the ECO keeps its setup margin through its hold repairs.

## Documents

- [Specification](doc/spec.rst), with the [interface](doc/interface.rst) (ports, registers, ordering rules,
  resets) and the [unit interfaces](doc/units.rst)
- [Floorplan, clock tree and routing](doc/floorplan.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst) and [power](doc/power.rst)
- [Runs](runs/runs.rst)
