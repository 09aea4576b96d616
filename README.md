# Concarneau-DOF

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles over a 256-bit AXI4 read master, crops them, upsamples chroma vertically to 4:2:2 with a
four-tap polyphase filter, dithers to 8 bits by Floyd-Steinberg on four rows at once, and writes YUYV raster lines
over a 256-bit AXI4 write master. Registers sit on their own APB clock, and a valid/ready handshake starts frames
and reports them done. The block is one flat level, `dof`, in ASAP7 at 1.1 GHz, with 13 SRAM macros.

![Placed layout](runs/placed.png)

The design is **not signed off**: it has been placed, and routing, the clock tree and a whole sign-off run are
still to come. The table gives each target against the latest measured figure and the commit and run that gave
it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps, 5% OCV, 27 ps uncertainty | +50.3 ps after placement, ideal clocks | fe0869b, run P3 |
| Hold at SS and FF | 8 ps uncertainty | not yet measured | |
| Throughput | 3,620 pixels per 1,000 cycles | 3,876 on the 8K120-paced workload | 2e821dc, bench `test=workload` |
| Clock insertion delay | 350 ps | 410 to 490 ps at SS on a trial tree of an earlier netlist (missed) | trial tree before fe0869b |
| Clock skew | 80 ps | 80.2 ps at SS on the same trial tree (missed) | trial tree before fe0869b |
| SLVT share | 32% of cells | 2.16% of the synthesized netlist | aeafe13, `make check-vt` |
| Flops behind clock gates | 95% | 99.16% | aeafe13, `make check-gating` |
| Utilization at start, outline | 52%, 1.6:1 | 52.0%, core 293.4 x 183.3 um (1.600) | fe0869b, run P3 |
| Scan | 16 balanced chains | 16 chains of 969 and 970 flops; the shift simulation through every chain is clean | fe0869b, run P3, `make scan-shift` |
| SRAM enables in idle | none | none in the idle and 4K60 runs | 2e821dc, bench `test=idle`, `test=pace4k` |
| Signal layers | M1 to M7, M8 and M9 power | set in the flow; not yet routed | |
| IR drop at full load | 2.4% (3% at 1.25 x) | not yet measured | |
| Idle standard-cell power | 15% of full load | not yet measured | |
| 4K60 standard-cell power | 30% of full load | not yet measured | |
| Cells | about 50,000, at most 100,000 | 37,885 synthesized (`TAPS` = 4, the largest) | fe0869b |

## Using the repository

The tools that the build needs are the installed sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD
and KLayout, Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: equivalence of netlist and RTL, the flow through placement with the floorplan check, the early sign-off run on the placed design, the Vt and gating shares, the four-state run, and the sign-off bench with coverage and mutants |
| `make synth` | Synthesis of the RTL at 909 ps into `build/synth/dof.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching, a DEF after each stage |
| `make bench` | The testbench's twelve runs, coverage and mutants under the sign-off command |
| `make signoff` | The whole sign-off run |

`build/` holds every result. It can be a link to a folder elsewhere, and `make` rebuilds everything from the
committed files.

## Documents

- [Specification](doc/spec.rst), with the [interface](doc/interface.rst) (ports, registers, ordering rules,
  resets) and the [unit interfaces](doc/units.rst)
- [Floorplan](doc/floorplan.rst)
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst)
- [Runs](runs/runs.rst)
