# Concarneau-DOF

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles over a 256-bit AXI4 read master, crops them, upsamples chroma vertically to 4:2:2 with a
four-tap polyphase filter, dithers to 8 bits by Floyd-Steinberg on four rows at once, and writes YUYV raster lines
over a 256-bit AXI4 write master. Registers sit on their own APB clock, and a valid/ready handshake starts frames
and reports them done. The block is one flat level, `dof`, in ASAP7 at 1.1 GHz, with 13 SRAM macros and 51,104
placed cells.

![Routed layout](runs/routed.png)

The design is **signed off**: the whole sign-off run S2, `signoff run signoff/dof.toml` on the routed design of
commit 95cdae5, ends in SIGNOFF PASS with no pending item, and the project's own checks pass (`runs/signoff.rst`).
The RTL is frozen at commit fe0869b. The table gives each target against the latest measured figure and the
commit and run that gave it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +68.2 ps (func, SS); shift +4.84 ns | 95cdae5, S2 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +4.7 ps (func and shift, FF); +13.5 ps at SS | 95cdae5, S2 |
| Throughput | 3,620 pixels per 1,000 cycles | 3,876 on the 8K120-paced workload | 95cdae5, S2, bench `test=workload` |
| Clock insertion delay at SS, func mode | 350 ps | 266 to 297 ps (sign-off: mean latency 261 ps) | 95cdae5, `make clock-tree` |
| Clock skew at SS, func mode | 80 ps | 31 ps (sign-off: 32 ps) | 95cdae5, `make clock-tree` |
| SLVT share | 32% of cells | 5.97% of the routed design's cells | 95cdae5, `make check-vt` |
| Flops behind clock gates | 95% | 99.16% | aeafe13, `make check-gating` |
| Utilization at start, outline | 52%, 1.6:1 | 52.0%, core 293.4 x 183.3 um (1.600); 54.1% after routing | 95cdae5, S2 |
| Scan | 16 balanced chains | 16 chains of 969 and 970 flops; shift simulation through every chain clean | 95cdae5, `make scan-shift` |
| SRAM enables in idle | none | none in the idle and 4K60 runs | 95cdae5, bench `test=idle`, `test=pace4k` |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8 and M9 power only | 95cdae5, S2 routing |
| IR drop at full load | 2.4% (3% at 1.25 x) | 1.46% on VDD (9.2 mV), 0.96% on VSS | 95cdae5, S2 |
| Idle standard-cell power | 15% of full load | 10.8% (2.320 of 21.51 mW) | 95cdae5, `make power-ratio`, `doc/power.rst` R3 |
| 4K60 standard-cell power | 30% of full load | 18.4% (3.957 of 21.51 mW) | 95cdae5, `make power-ratio` R3 |
| Cells | about 50,000, at most 100,000 | 37,885 synthesized (`TAPS` = 4); 51,104 placed after routing | 95cdae5, S2 |

Power and IR figures rest on the SRAM macros' typical-only views and on the fixed macro powers of the
specification, so they are estimates. The power ratios are taken on the netlist after the timing ECO
with its own extraction (`doc/power.rst`).

## RTL freeze

The RTL is frozen at commit fe0869b. Synthesis gives 37,885 cells and 15,515 flops, 8,096 um2 of standard cells
counted as scan flops. With 277 um2 of taps and 19,599 um2 of macros, 52% utilization at 1.6:1 gives a core of
293.382 x 183.330 um and a die of 297.702 x 187.650 um. Later RTL changes need a reason from a report, a review
or a failing test.

## Using the repository

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD and KLayout,
Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: equivalence of netlist and RTL, the flow through placement with the floorplan check, the early sign-off run on the placed design, the Vt and gating shares, the four-state run, and the sign-off bench with coverage and mutants |
| `make synth` | Synthesis of the RTL at 909 ps into `build/synth/dof.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching, a DEF after each stage |
| `make gds` | Clock tree, routing, fill, GDS and the timing ECO on the routed database |
| `make handoff` | GDS, DEF, netlist, SPEF, LEF, Liberty at the slow and fast corners, and the SDC of each mode, in `build/handoff/` |
| `make signoff` | The whole sign-off run on the routed design |
| `make checks` | The project's own checks: Vt share, gating share, four-state run, scan shift, clock tree, power ratios |

`build/` holds every result. It can be a link to a folder elsewhere, and `make` rebuilds everything from the
committed files.

## Documents

- [Specification](doc/spec.rst), with the [interface](doc/interface.rst) (ports, registers, ordering rules,
  resets) and the [unit interfaces](doc/units.rst)
- [Floorplan, clock tree and routing](doc/floorplan.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst) and [power](doc/power.rst)
- [Runs](runs/runs.rst)
