# Concarneau-DOF

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles over a 256-bit AXI4 read master, crops them, upsamples chroma vertically to 4:2:2 with a
four-tap polyphase filter, dithers to 8 bits by Floyd-Steinberg on four rows at once, and writes YUYV raster lines
over a 256-bit AXI4 write master. Registers sit on their own APB clock, and a valid/ready handshake starts frames
and reports them done. The block is one flat level, `dof`, in ASAP7 at 1.1 GHz, with 13 SRAM macros and 45,965
placed standard cells, 1,350 of them spares.

<img src="runs/routed.png" alt="Routed layout of run S9" width="480">

## Status

Release 1.2 is **signed off**. It puts islands of spare cells and re-tieable revision bits into the base layers,
adds a scripted metal-only ECO stage shown on a trial change, and keeps every target of release 1.1 and the
released function. Run S9, `make signoff` in a fresh clone of commit 86ec2d8 with an empty build folder, rebuilt
the layout, ended the whole sign-off run in SIGNOFF PASS with nothing pending, and passed every own check of the
project. The release run S10, `signoff run signoff/dof.toml --release` on that layout at commit aa9f481, ended in SIGNOFF PASS with 29 checks passed and its figures equal to the record
([runs/signoff.rst](runs/signoff.rst)). Each row below gives a target, its limit, the figure measured on that layout,
and the run and commit behind it. The records of the base are [runs/spares.rst](runs/spares.rst) and of the ECO
trial [runs/eco_trial.rst](runs/eco_trial.rst); the hand-off note on metal-only ECOs is [doc/eco.rst](doc/eco.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function unchanged | locked bench, equivalence, coverage and mutants as in 1.1 | bench 16 of 16, gatesim 24 of 24, equiv and rtl pass, mutants 28 of 30 and 18 of 20 | S9, 86ec2d8 |
| Spare islands | every placed cell within 20 um; 1% to 3% of the standard-cell area | 90 islands of 15 cells; worst cell 15.1 um from a spare; 165.3 um2, 1.85% | S9, 86ec2d8, own check `spare_cells` |
| Setup at SS, 5% OCV, 27 ps uncertainty | 909 ps; +20 ps | +33.3 ps (func, SS); shift +4.73 ns | S9, 86ec2d8 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +2.3 ps (shift, SS); +22.8 ps (func, SS); +7.7 ps (func and shift, FF) | S9, 86ec2d8 |
| Standard-cell leakage at SS, full-load window | 0.75 mW | 0.397 mW (release 1.1: 0.434 mW) | S9, 86ec2d8, power runs |
| Hold buffers | 2,000 | 1,668 (release 1.1: 1,493) | S9 layout, `make layout-figures` |
| Throughput | 3,620 pixels per 1,000 cycles | 3,876 on the 8K120-paced workload | S9, 86ec2d8, bench `test=workload` |
| Clock insertion delay at SS, func mode | 350 ps | 279.0 to 318.5 ps (sign-off: mean latency 289 ps) | S9, 86ec2d8, own check `clock_tree_ss` |
| Clock skew at SS, func mode | 80 ps | 39.4 ps over registers and SRAMs (sign-off: 45 ps) | S9, 86ec2d8, own check `clock_tree_ss` |
| SLVT share | 32% of cells | 3.03% of the routed design's cells, spares included | S9, 86ec2d8, own check `slvt_share` |
| Flops behind clock gates | 95% | 99.11%, spare flops included | S9, 86ec2d8, own check `clock_gating` |
| Utilization at start, outline | 52%, 1.6:1 | 51.9% as placement starts, core 293.382 x 183.330 um (1.600); 53.4% after routing | S9, 86ec2d8, own check `floorplan` |
| Die area (outline at RTL freeze) | 55,870 um2 | 55,864 um2 (297.702 x 187.650 um) | S9, 86ec2d8 |
| Scan | 16 balanced chains | 16 chains of 976 and 975 flops, spare flops included, in clock tree order; shift through every chain clean while the functional inputs toggle | S9, 86ec2d8, own check `scan_shift` |
| SRAM enables in idle | none | none in the idle window | S9, 86ec2d8, own check `power_idle` |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 power only | S9, 86ec2d8 |
| IR drop at full load | 2.4% (3% at 1.25 x) | 1.12% on VDD (7.05 mV), 1.02% on VSS; 1.40% and 1.27% at 1.25 x | S9, 86ec2d8 |
| Idle standard-cell power | 15% of full load | 6.6% (1.233 of 18.660 mW) | S9, 86ec2d8, own check `power_idle` |
| 4K60 standard-cell power | 30% of full load | 14.7% (2.743 of 18.660 mW) | S9, 86ec2d8, own check `power_4k60` |
| Cells | about 50,000, at most 100,000 | 38,003 synthesized; 45,965 placed after routing, 1,350 of them spares | S9, 86ec2d8 |
| Metal-only ECO trial | frozen base layers, equivalence with the trial RTL, no negative slack, no new DRC | frozen passes with 0 cells added, removed, resized or moved; equiv and rtl pass; setup +33.3 ps, hold +2.1 ps; routing, DRC and LVS pass; 18 spares used, 36 nets rerouted, 5.0 min | E1, fcd49f6 on the S9 layout |

Power and IR figures rest on the SRAM macros' typical-only views and on the fixed macro powers of the
specification, so they are estimates, as are the timing paths that touch a macro. The own checks' skew counts
the SRAM clock pins; sign-off's skew counts the registers.

## Closed and open

Closed in release 1.2:

- The base layers hold 90 islands of spare cells (scan flop, clock gate, AO22, NAND2, NOR2, AOI22, OAI22, XOR2,
  inverters and buffers in two strengths, a hold delay cell and a tie of each value), placed with the design and
  held by name through every pass of the flow. Each spare flop is a tree sink on the root-gated clock or a clock
  port and shifts in a chain, so a fix that uses it stays within the clock targets and costs no coverage.
- The revision byte of `ID` (still 0x01) comes from eight named tie cells, each within 11.7 um of a spare tie of the
  other value. The RTL change and its reason are in the design review table (row R5).
- `make metal-eco ECO=NAME` maps a change given as `eco/NAME/rtl.patch` onto free spares of the released layout,
  reroutes only the touched nets, and writes a new variant; `signoff/dof_trial.toml` signs it off with `[frozen]`
  on the base layers ([doc/eco.rst](doc/eco.rst)).
- Left from release 1.1: the seven buffers that drove nothing came from the floorplan's repair of the synthesized
  scan enable net of the clock gates, which the scan swap now removes, and one more appeared at the re-stitched
  lockup latch, whose old data net the stitching now cleans; the ECO stops on any that is left. An unknown `DOF_VT_STAGE` stops the flow, the flavour-suffix pattern and the
  hand-off timer set-up stand in one place each, the stale clock gate comment is gone, and a port budget that
  repeated another is dropped. Keeping RVT out of the repairs before the clock tree was tried twice and was worse
  (more hold buffers, area and leakage), so it stays allowed, as the record says.
- The core outline is now fixed at its RTL-freeze size, since the revision ties alone would have grown the die past
  its goal, and the power grid's halo over the tile buffers no longer leaves a row without vias (run S8 failed the
  drop there at 2.87%).

Open or weaker than it looks:

- The worst hold is +2.3 ps in shift mode at SS (release 1.1: +21.0 ps), and hold buffers rose from 1,493 to
  1,668 with the new placement.
- The ECO stage's patch solver is ABC's `runeco`; a large change may defeat it. Patches onto output ports or macro
  pins, new registers behind existing clock gates and the hold round were not exercised by the trial, and the
  trial's power and drop were not run. Its function is tested by a directed gate-level bench, since the locked bench
  tests the released function.
- About 600 hold buffers sat before the fetch registers behind `rd_rdata` in release 1.1; that group was not
  examined again.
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

| Command | What it does | Time (S9 clone) |
|---|---|---|
| `make ci` | The test command: equivalence of netlist and RTL, the flow through placement with the floorplan check, the early sign-off run on the placed design, the Vt and gating shares, the four-state run, the sign-off bench with coverage and mutants, and the ECO trial bench on the patched RTL and on the release netlist | 12 min |
| `make synth` | Synthesis of the RTL at 909 ps into `build/synth/dof.v` | under 1 min |
| `make place` | Floorplan, power grid, scan swap, placement, spare islands and scan stitching, a DEF after each stage | 1 min |
| `make gds` | Clock tree, chains in tree order, cell flavours by slack, routing, fill, GDS and the timing ECO on the routed database | 4 min |
| `make signoff` | Everything above, the own checks, the whole sign-off run and the IR map, ending in one table of the own checks | 53 min |
| `make handoff` | GDS, DEF, LEF, both netlists, SPEF and Liberty at SS and FF, the stand-alone SDC of each mode, the scan chain order, the spare inventory, and the power and drop files, each checked, in `build/handoff/` | 6 min |
| `make metal-eco ECO=NAME` | The metal-only ECO of `eco/NAME/rtl.patch` on the released layout, into `build/eco/NAME/` ([doc/eco.rst](doc/eco.rst)) | 5 min |
| `make eco-trial-test` | The directed bench of the trial change on the ECO's netlist (`-rtl` on the patched RTL, `-base` on the release netlist, where it must fail) | under 1 min |
| `make layout-figures`, `make check-spares` | Hold buffers by the pin they delay, cells, area, leakage by group and by flavour, scan length; the spare islands and their inventory | under 1 min |
| `make scan-shift-broken`, `make clock-loads-broken`, `make held-cells-broken`, `make data-loads-broken`, `make spares-broken`, `make metal-eco-check-broken` | The project's checks on deliberately broken copies, each of which must fail | under 2 min each |
| `make pictures` | Pictures of the placed and the final layout, and of the spare islands | under 1 min |

`build/` holds every result. It can be a link to a folder elsewhere, and `make` rebuilds everything from the
committed files. A stage is redone when the content of its own inputs changes.

## Releases

| Release | Commit | Layout | Release run |
|---|---|---|---|
| 1.0 | efe97e9 | that of 9ddd92f, built by S4 (`make signoff` in a fresh clone, 60 min) | S5: `signoff run signoff/dof.toml --release` on the S4 layout, SIGNOFF PASS, 29 passed, record 26 of 26 |
| 1.1 | 7953288 | that of 6603ced, built by S6 (`make signoff` in a fresh clone, 69 min) | S7: `signoff run signoff/dof.toml --release` on the S6 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (50 min) |
| 1.2 | aa9f481 | that of 86ec2d8, built by S9 (`make signoff` in a fresh clone, 53 min) | S10: `signoff run signoff/dof.toml --release` on the S9 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (46 min) |

Each release is rebuilt by `make signoff` in a fresh clone of its commit (release 1.2's layout by its
commit 86ec2d8, or any later commit up to aa9f481, which change no flow input). Release 1.0 took its figures from S4;
the commits after it up to 4b521a1 changed no result, and each flow change among them was rebuilt from synthesis
with a final DEF identical to S4's.

## Release 1.2

Release 1.2 is commit aa9f481, whose layout is that of 86ec2d8. The commits between them add the rail check of
the floorplan check, the metal-only ECO stage, the shared sign-off settings, the ECO bench in `make ci`, and the
record of S9, and change no flow input of the base; a build of 86ec2d8 gave a final DEF equal to S9's, and the new
rail check passes on it. S9 built the layout and passed the whole sign-off run and every own check, `make handoff`
in the S9 clone wrote and checked every view, the spare inventory among them, with the stand-alone SDC slacks equal to sign-off's (6 min), and the release run S10 passed with the figures equal to S9's record (46 min). `.ci/run` passed in a fresh clone of f579d05 with an empty `HOME` (11 min 35 s).

Against release 1.1 it changes one RTL file and the layout flow, and no function:

- Each revision bit of `ID` comes from a tie cell of its own in the register file, which synthesis and layout
  keep, so that a metal change can re-tie it; `ID` still reads 0x444F4601.
- 90 islands of 15 spare cells stand over the rows, within 20 um of every cell, placed after global placement and
  held by name through the flow. The spare flops sit on the clock tree and in the scan chains.
- `make metal-eco ECO=NAME` is the scripted metal-only ECO stage. On the trial change (`eco/trial/rtl.patch`: a
  sticky error bit in `ERROR` and revision 0x02) it used 18 spares, re-tied two revision bits and rerouted 36 nets
  in 5 minutes (run E1); its sign-off configuration `signoff/dof_trial.toml` passed 19 checks with nothing failed, frozen among them, and the directed bench passes on the trial's netlist.
- The core outline is fixed at its RTL-freeze size, the power grid's halo above and below the macros is 1.9 um,
  the buffers that the scan swap and the chain re-stitching left unloaded are removed, and the left-overs of
  release 1.1's flow are cleaned up (Closed and open).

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
