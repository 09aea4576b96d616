# Concarneau-DOF

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles over a 256-bit AXI4 read master, crops them, upsamples chroma vertically to 4:2:2 with a
four-tap polyphase filter, dithers to 8 bits by Floyd-Steinberg on four rows at once, and writes YUYV raster lines
over a 256-bit AXI4 write master. Registers sit on their own APB clock, and a valid/ready handshake starts frames
and reports them done. The block is one flat level, `dof`, in ASAP7 at 1.1 GHz, with 13 SRAM macros and 45,442
placed standard cells.

<img src="runs/routed.png" alt="Routed layout of run S4" width="480">

## Status

Release 1.0 is **signed off**. Run S4, `make signoff` in a fresh clone of commit 9ddd92f with an empty build
folder, rebuilt the layout, ended the whole sign-off run in SIGNOFF PASS with nothing pending, and passed every
own check of the project. The release run S5, `signoff run signoff/dof.toml --release` on that layout, ended in
SIGNOFF PASS with 29 checks passed and its figures equal to the record ([runs/signoff.rst](runs/signoff.rst)).
Each row below gives a target, its limit, the figure measured on the release layout, and the run and commit
behind it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +47.9 ps (func, SS); shift +4.79 ns | S4, 9ddd92f |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +5.6 ps (func and shift, FF); +12.8 ps at SS | S4, 9ddd92f |
| Throughput | 3,620 pixels per 1,000 cycles | 3,876 on the 8K120-paced workload | S4, 9ddd92f, bench `test=workload` |
| Clock insertion delay at SS, func mode | 350 ps | 233 to 294 ps (sign-off: mean latency 261 ps) | S4, 9ddd92f, own check `clock_tree_ss` |
| Clock skew at SS, func mode | 80 ps | 60.8 ps over registers and SRAMs (sign-off: 31 ps) | S4, 9ddd92f, own check `clock_tree_ss` |
| SLVT share | 32% of cells | 6.97% of the routed design's cells | S4, 9ddd92f, own check `slvt_share` |
| Flops behind clock gates | 95% | 99.16% | S4, 9ddd92f, own check `clock_gating` |
| Utilization at start, outline | 52%, 1.6:1 | 51.9% as placement starts, core 293.382 x 183.330 um (1.600); 53.4% after routing | S4, 9ddd92f, own check `floorplan` |
| Die area (outline at RTL freeze) | 55,870 um2 | 55,864 um2 (297.702 x 187.650 um) | S4, 9ddd92f |
| Scan | 16 balanced chains | 16 chains of 969 and 970 flops in clock tree order; shift through every chain clean | S4, 9ddd92f, own check `scan_shift` |
| SRAM enables in idle | none | none in the idle window | S4, 9ddd92f, own check `power_idle` |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 power only | S4, 9ddd92f |
| IR drop at full load | 2.4% (3% at 1.25 x) | 1.64% on VDD (10.3 mV), 1.29% on VSS; 2.05% and 1.61% at 1.25 x | S4, 9ddd92f |
| Idle standard-cell power | 15% of full load | 10.9% (2.305 of 21.149 mW) | S4, 9ddd92f, own check `power_idle` |
| 4K60 standard-cell power | 30% of full load | 18.5% (3.917 of 21.149 mW) | S4, 9ddd92f, own check `power_4k60` |
| Cells | about 50,000, at most 100,000 | 37,872 synthesized (`TAPS` = 4); 45,442 placed after routing | S4, 9ddd92f |

Power and IR figures rest on the SRAM macros' typical-only views and on the fixed macro powers of the
specification, so they are estimates, as are the timing paths that touch a macro. The own checks' skew counts
the SRAM clock pins, which are clocked one buffer level early on purpose; sign-off's skew counts the registers.

## Closed and open

Closed in this release:

- The whole sign-off run passes on a layout that `make signoff` rebuilds from an empty folder (S4), and so do the
  project's own checks, which the same target runs on the same layout and prints as one table.
- Hold buffers were cut at their cause: the scan chains are stitched again in clock tree order, and the SRAMs are
  clocked one level early. The layout has 2,943 hold buffers where the S2 layout had 8,009 and 296 capture
  buffers ([runs/hold.rst](runs/hold.rst)).
- `make handoff` writes and checks the hand-off views, with stand-alone SDCs whose slacks match sign-off's.

Open or weaker than it looks:

- Four drawn mutants survive (two of 30, two of 20), each shown in [doc/verification.rst](doc/verification.rst)
  to be invisible at the ports.
- DRC is judged by sign-off on the windows that it draws, and the kit has no LVS deck, so LVS traces metal to pins.
- The configuration capture register still needs about 600 hold buffers in shift mode, because one chain of
  delay buffers on `pclk` cannot balance the two clock trees at both corners (run L4).
- The throughput is measured on 7680 x 128 frames, whose prologue costs more than in a full 8K frame, so it is a
  lower bound.
- Clock gates are inferred only for enables of 16 bits or more.

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD, OpenSTA and
KLayout, Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does | Time (S4 clone) |
|---|---|---|
| `make ci` | The test command: equivalence of netlist and RTL, the flow through placement with the floorplan check, the early sign-off run on the placed design, the Vt and gating shares, the four-state run, and the sign-off bench with coverage and mutants | 9 min |
| `make synth` | Synthesis of the RTL at 909 ps into `build/synth/dof.v` | under 1 min |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching, a DEF after each stage | 1 min |
| `make gds` | Clock tree, chains in tree order, routing, fill, GDS and the timing ECO on the routed database | 4 min |
| `make signoff` | Everything above, the own checks, the whole sign-off run and the IR map, ending in one table of the own checks | 60 min |
| `make handoff` | GDS, DEF, LEF, both netlists, SPEF and Liberty at SS and FF, the stand-alone SDC of each mode, the scan chain order, and the power and drop files, each checked, in `build/handoff/` | 5 min |
| `make pictures` | Pictures of the placed and the final layout | under 1 min |

`build/` holds every result. It can be a link to a folder elsewhere, and `make` rebuilds everything from the
committed files. A stage is redone when the content of its own inputs changes.

## Release 1.0

| Item | Value |
|---|---|
| Release commit | efe97e9 (the layout is that of 9ddd92f, built by S4; efe97e9 adds only the record of its figures) |
| Figures commits | 6953e38 (records of S4, its hand-off and CI, the power tables and pictures) and the commit that adds this section with the record of S5 |
| Runs | S4: `make signoff` in a fresh clone of 9ddd92f, SIGNOFF PASS, own checks 10 of 10 (60 min). S5: `signoff run signoff/dof.toml --release` on the S4 layout at efe97e9, SIGNOFF PASS (41 min). `make handoff` in the S4 clone, all views checked (5 min). `.ci/run` in fresh clones of 9ddd92f (9 min) and of 22ce983 (9 min) |

Later commits change no result. 22ce983 corrects a comment of the clock tree stage, 7dd568f takes the IR own
check from the map script's verdict, and 4ee3042 gives the scan chain files one reader. Each flow change was
rebuilt from synthesis with a final DEF identical to S4's, and the own checks' table rebuilt from the S4 logs still
passes 10 of 10.

## Documents

- [Specification](doc/spec.rst), with the [interface](doc/interface.rst) (ports, registers, ordering rules,
  resets) and the [unit interfaces](doc/units.rst)
- [Floorplan, clock tree and routing](doc/floorplan.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst) and [power](doc/power.rst)
- [Runs](runs/runs.rst)
