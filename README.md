# Concarneau-DOF

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles over a 256-bit AXI4 read master, crops them, upsamples chroma vertically to 4:2:2 with a
four-tap polyphase filter, dithers to 8 bits by Floyd-Steinberg on four rows at once, and writes YUYV raster lines
over a 256-bit AXI4 write master. Registers sit on their own APB clock, and a valid/ready handshake starts frames
and reports them done. The block is one flat level, `dof`, in ASAP7 with 13 SRAM macros, in two speed grades of
the same RTL, outline, pins and power grid: the base grade at 1.1 GHz and a faster grade at 1.2 GHz. A
west-facing derivative, `dof_west`, lays out the base grade's netlist at 1.1 GHz in a portrait outline for a
second SoC, with both AXI masters on the west edge. Each layout has about 45,000 placed standard cells, 1,350 of
them spares.

<img src="runs/routed_s30.png" alt="Routed layout of the base grade, run S30" width="400"> <img src="runs/routed_1g2_s36.png" alt="Routed layout of the 1.2 GHz grade, run S36" width="400"> <img src="runs/routed_west_s32.png" alt="Routed layout of the west-facing derivative, run S32" width="160">

## Status

The head commit lays the three layouts out from the flow inputs of commit 4a8fbb0 with one change, which keeps at
least three spare flops on each clock tree (commit b763473, [runs/spare_trees.rst](runs/spare_trees.rst)). The
repair at global route mends hold only where it misses, and the timing ECO gives SLVT to the cells between input
and output ports ([runs/hold_route.rst](runs/hold_route.rst)). The base grade (S30) and the derivative (S32) are
built byte-equal to their layouts before the spare change; the 1.2 GHz grade's layout is new (S36). The three have
1,011, 1,051 and 984 hold buffers against at most 2,000, and setup of +34.4, +34.9 and +27.5 ps. S30, S36 and S32
each passed the whole sign-off run (SIGNOFF PASS, 28 passed) and all 12 own checks.

Revision B (MONO, `ID` 0x444F4602) is the metal-only ECO `mono` on these three layouts, so both revisions count
every finished frame in FRAMES and ERROR. `eco/mono/` holds each layout's base DEF hash, twin list and
shift-constraint patch, and `make signoff ECO=mono` rebuilds revision A, checks its DEF and makes the change. Its
sign-off runs are S40 (base grade), S39 (1.2 GHz grade) and S41 (derivative) ([runs/late_clock.rst](runs/late_clock.rst),
[runs/mono.rst](runs/mono.rst)). The ECO stage gives a register one later clock at most and keeps 5 ps of hold at
FF, so the base grade's clock tree is back within release 1.5's figures and meets the skew limit at FF, and hold
at FF is +4.4, +4.1 and +2.9 ps at sign-off. S39 and S41 passed the whole sign-off run (SIGNOFF PASS, 29
passed). S40 **fails** the clock slew
limit at TT: 64.6 ps on five `out_chroma` clock pins of lane 2, behind a BUFx2 later clock from an island 61 um
away. Revision B is still **not signed off**: its later clock on the lanes' `out_chroma` registers also takes the
clock tree past the insertion and skew limits of the own check at SS in every layout, as `signoff/pending` lists.
`.ci/run` passed in a fresh clone of 45472be with an empty `HOME` in 22 min 43 s, with the row address test and
its broken copy in `make ci`.
None of these layouts has had a release run, so they are no release yet. Release 1.5 (commit 9b09341) is the last
release, and its layouts lose a finished frame in the count around a reset.

Each row below gives a target, its limit and the figure of each layout's run. `make GRADE=1g2` selects the faster
grade and `make LAYOUT=west` the derivative, whose build folders are `build/1g2/` and `build/west/`.

| Target | Limit | Base grade, 1.1 GHz (S30) | 1.2 GHz grade (S36) | West-facing derivative, 1.1 GHz (S32) |
|---|---|---|---|---|
| Function unchanged | locked bench, equivalence, coverage and mutants | bench 16 of 16 at 909 ps, gatesim 24 of 24, equiv and rtl pass, mutants 29 of 30 and 18 of 20 | bench 16 of 16 at 833 ps, gatesim 24 of 24, equiv and rtl pass, mutants 29 of 30 and 18 of 20 | bench 16 of 16 at 909 ps, gatesim 24 of 24, equiv and rtl pass, mutants 29 of 30 and 18 of 20 |
| Setup at SS, 5% OCV, 27 ps uncertainty | +20 ps at the grade's period | +34.4 ps at 909 ps | +34.9 ps at 833 ps; +94.6 ps on the port path `rst_n` to `wr_bready` | +27.5 ps at 909 ps |
| Hold at SS and FF, 8 ps uncertainty | 0 ps in both modes | +14.8 (func SS), +6.5 (shift SS), +4.4 ps (FF) | +20.4 (func SS), +5.1 (shift SS), +2.1 ps (FF) | +5.9 (func SS), +6.1 (shift SS), +1.9 ps (FF) |
| SLVT share | 32% of cells | 3.23% | 3.82% | 3.22% |
| Standard-cell leakage at SS, full-load window | 0.75 mW in both grades | 0.398 mW (LVT 0.100, SLVT 0.213, RVT 0.085) | 0.432 mW (LVT 0.108, SLVT 0.240, RVT 0.084) | 0.444 mW (LVT 0.096, SLVT 0.264, RVT 0.085) |
| Hold buffers | 2,000 | 1,011 | 1,051 | 984 |
| Clock insertion at SS, func mode | 350 ps | 288.2 to 330.4 ps | 264.0 to 309.1 ps | 270.8 to 309.3 ps |
| Clock skew at SS, func mode | 80 ps | 42.2 ps (own check), 61.2 ps (sign-off) | 45.1 ps (own check), 58.1 ps (sign-off) | 38.5 ps (own check), 45.6 ps (sign-off) |
| Mean core_clk arrival at the registers | within 20 ps of the base grade's, at SS and FF | 285.1 ps at SS, 189.9 ps at FF (the reference) | 270.9 ps at SS (-14.2), 179.7 ps at FF (-10.2) | no target; 271.3 ps at SS and 177.8 ps at FF |
| Port skew | 5% of the period or 30 ps | 16.2 ps on `core_clk`, 26.4 ps on `scan_clk` | 15.2 ps on `core_clk` (limit 41.6 ps), 19.6 ps on `scan_clk` | 20.7 ps on `core_clk` (limit 45.5 ps), 20.8 ps on `scan_clk` |
| Flops behind clock gates | 95% | 99.11% | 99.09% | 99.11% |
| Scan | 16 balanced chains | 16 chains of 976 and 975 flops, 2 lockup latches, shift clean | 16 chains of 976 and 975 flops, 2 lockup latches, shift clean | 16 chains of 976 and 975 flops, 2 lockup latches, shift clean |
| IR drop at full load | 2.4% (3% at 1.25 x) | 1.39% on VSS, 1.74% at 1.25 x | 1.24% on VDD, 1.55% at 1.25 x | 1.43% on VSS, 1.79% at 1.25 x, from its own 4 x 6 bumps |
| Idle standard-cell power | 15% of 8K120 at the grade's clock | 6.1% (1.145 of 18.640 mW) | 6.8% (1.263 of 18.709 mW, scaled to 833 ps) | 6.5% (1.208 of 18.479 mW) |
| 4K60 standard-cell power | 30% of 8K120 at the grade's clock | 14.3% (2.665 of 18.640 mW) | 14.8% (2.771 of 18.709 mW, scaled to 833 ps) | 14.6% (2.695 of 18.479 mW) |
| SRAM enables in idle | none | none | none | none |
| Throughput | 3,620 pixels per 1,000 cycles | 3,876 on the 8K120-paced workload | 3,876 | 3,876 |
| Utilization at start, outline | 52%, 1.6:1, die within 55,870 um2 | 51.9%, core 293.382 x 183.330 um, die 55,864 um2 | 51.9%, the same outline | 52.0%, portrait 1:1.6, core 183.330 x 293.220 um, die 55,833 um2 |
| Same abstract | outline, pins, layers, M8/M9 grid | `make check-abstracts` passes on the hand-off LEFs of S30 and S36 | the same | not compared: its own outline and pins (`rd_*` and `wr_*` on the west edge, clocks at the northwest corner) |
| Spare islands | every cell within 20 um; 1% to 3% of cell area | 15.1 um; 165.3 um2, 1.86% | 15.4 um; 1.86% | 15.4 um; 1.84% |
| Cells | about 50,000, at most 100,000 | 37,930 synthesized; 45,157 placed | 38,049 synthesized; 45,511 placed | 37,930 synthesized; 45,359 placed |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals | M2 to M7 signals | M2 to M7 signals |
| Metal-only ECO trial | frozen base layers, equivalence, no negative slack, no new DRC | E1 on release 1.2; not run on S30 | E2 on S12; not run on S36 | E3 on S17; not run on S32 |

Revision B's figures, on the layouts of S30, S36 and S32, where they differ from revision A's (given in brackets):

| Target | Limit | Base grade (S40, on S30) | 1.2 GHz grade (S39, on S36) | West-facing derivative (S41, on S32) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL, 28 passed; clocks failed on the clock slew at TT, 64.6 ps against 60 ps at five `out_chroma` clock pins | PASS, 29 passed; not signed off while its own clock-tree check at SS is open | PASS, 29 passed; not signed off while its own clock-tree check at SS is open |
| Function | patched bench, equivalence, coverage and mutants | bench 16 of 16 at 909 ps, gatesim 24 of 24, equiv and rtl pass, mutants 29 of 30 and 18 of 20 | bench 16 of 16 at 833 ps, gatesim 24 of 24, equiv and rtl pass, mutants 29 of 30 and 18 of 20 | bench 16 of 16 at 909 ps, gatesim 24 of 24, equiv and rtl pass, mutants 29 of 30 and 18 of 20 |
| Setup at SS | +20 ps at the grade's period | +30.3 ps (+34.4) | +29.6 ps at 833 ps (+34.9) | +28.1 ps (+27.5) |
| Hold at SS and FF | 0 ps in both modes | +14.9 (func SS), +7.5 (shift SS), +4.4 ps (FF) (+14.8, +6.5, +4.4) | +14.3 (func SS), +6.5 (shift SS), +4.1 ps (FF) (+20.4, +5.1, +2.1) | +16.6 (func SS), +17.0 (shift SS), +2.9 ps (FF) (+5.9, +6.1, +1.9) |
| Clock insertion and skew at SS | 350 ps, 80 ps | 288.7 to 392.1 ps, skew 103.4 ps (own check), 96.5 ps (sign-off): open | 264.4 to 369.1 ps, skew 104.7 ps (own check), 89.8 ps (sign-off): open | 270.9 to 357.4 ps, skew 86.6 ps (own check), 82.9 ps (sign-off): open |
| Clock tree at FF | 350 ps, 80 ps | 191.1 to 245.5 ps, skew 54.3 ps | 175.9 to 231.6 ps, skew 55.7 ps | 172.6 to 226.8 ps, skew 54.2 ps |
| Clock slew at TT | 60 ps | 64.6 ps at five `out_chroma` clock pins: FAIL | 51.7 ps | 46.5 ps |
| Port skew on `core_clk` | 5% of the period or 30 ps | 16.0 ps | 14.9 ps (limit 41.65 ps); no port register behind a later clock | 21.0 ps (limit 45.5 ps) |
| Mean core_clk arrival | within 20 ps of the base grade's | 285.6 ps at SS, 190.1 ps at FF | 271.2 ps at SS (-13.9), 179.8 ps at FF (-10.1) | no target; 271.6 ps at SS, 178.0 ps at FF |
| Scan chains | lockup latch at every crossing between trees | as revision A | as revision A; both APB MONO flops are spare flops of the `pclk` tree | as revision A |
| SLVT, leakage | 32%, 0.75 mW | 3.23%, 0.397 mW | 3.82%, 0.432 mW | 3.22%, 0.444 mW |
| Idle, 4K60 | 15%, 30% of 8K120 | 6.1%, 14.2% (6.1%, 14.3%) | 6.7%, 14.8% (6.8%, 14.8%) | 6.5%, 14.5% (6.5%, 14.6%) |
| IR drop | 3% at 1.25 x | 1.39%, 1.74% at 1.25 x | 1.24%, 1.55% at 1.25 x | 1.43%, 1.79% at 1.25 x |
| Spares | every cell within 20 um of one | 141 of 1,350 used, 15.1 um | 149 of 1,350 used, 15.4 um | 136 of 1,335 used, 15.4 um |
| Frozen base layers, pins, outline | unchanged | unchanged | unchanged | unchanged |

Power, drop and the timing paths that touch a macro rest on the SRAM macros' typical-only views and on the fixed
macro powers of the specification (scaled with the clock in the 1.2 GHz grade), so they are estimates. The own
checks' skew counts the SRAM clock pins; sign-off's skew counts the registers.

## Closed and open

Closed after release 1.5:

- FRAMES and ERROR count every frame whose done handshake completed, whatever reset follows or precedes it. The
  core reports a done two cycles after its handshake, once its reset synchronizer shows that `rst_n` was high at
  the handshake edge, and its toggle and error bits hold through a core reset and clear with the APB reset, which
  a new synchronizer brings into the core. The register file counts every change of the synchronized toggle.
  The locked bench's `core_reset` and `apb_reset` runs test both cases, and the done count test (`make
  done-count`) sweeps `rst_n` around a done handshake and fails on a copy that counts a handshake the port did
  not show.
- The interface states the start and done timing, BUSY, which accesses complete without `apb_pslverr`,
  COMMIT_BUSY in a core reset, the count around an APB reset, and the NoC latency under which the rate holds
  (run N1, `make noc-latency`). `frm_done_valid` rises no earlier than 129 cycles after the previous done
  handshake or 128 cycles after the core leaves reset.
- The repair at global route mends hold only at the ends that miss its margin. The flow's own repair there padded
  ends that already met it and put in half of each layout's hold buffers ([runs/hold_route.rst](runs/hold_route.rst)).
- The timing ECO gives SLVT to every cell on a path from an input port to an output port (the ANDs of the valid
  and ready outputs with the raw resets), because the router times such a path against a different register's
  clock at each end and its assignment by slack had left the 1.2 GHz grade's `rst_n` to `wr_bready` path under the
  setup target.
- Revision B is made on the layouts of revision A that carry the done count's mend, with their twin lists,
  shift-constraint patches, base DEF hashes and crossing entries. Where a clock tree has no free spare flop left,
  the twins list takes one of another tree, which the stage clocks from the register's tree, and the stage's slew
  repair takes only plain spare buffers.
- Each clock port's tree keeps at least three spare flops, so that a new configuration bit finds two on the APB
  clock. The 1.2 GHz grade's earlier layout (S31) had one, and its revision B crossed between the trees in a scan
  chain without a lockup latch; its new layout (S36) has three, and the base grade's and the derivative's layouts
  are unchanged ([runs/spare_trees.rst](runs/spare_trees.rst)).
- The metal ECO stage gives a register one later clock at most. Where that leaves it under the setup margin, the
  register's sink goes on a list whose cells take the nearest spares first and the patch is laid again. In the base
  grade's revision B the stage had put a second buffer in series on one `out_chroma` register, which took the clock
  tree to 449.9 ps and 161.5 ps of skew at SS and 89.1 ps of skew at FF; now it stays at 392.1 ps, 103.4 ps and
  54.3 ps (S40, [runs/late_clock.rst](runs/late_clock.rst)). The stage keeps 5 ps of hold at FF, against sign-off's
  own extraction, which gave one scan input 3.6 ps less than the stage's own (S38 failed on it by 0.2 ps).
- The metal ECO stage clocks no port register later, since port budgets count from the mean clock arrival, and
  estimates a later clock's buffer at 60 ps at SS where it had assumed 25 ps. On S36 the old estimate had clocked
  a register later whose launched paths then fell to +12.8 ps and pulled `wr_wdata` registers 59 ps past the mean
  arrival. The base grade's and the derivative's revision B are built byte-equal to S33 and S35 with the change.

Closed in release 1.5:

- Revision B (MONO) is a metal-only ECO on all three layouts, with revision A's RTL, bench, constraints and
  scripts as released: its RTL, bench and per-layout shift constraints are patches in `eco/mono/`, each layout has
  its own sign-off configuration with the locked limits and a frozen table from its 1.4 DEF, and `make signoff
  ECO=mono` checks revision A's rebuilt DEF against the release's hash before it makes the change.
- The metal ECO stage now carries a change of function at speed: buffer trees for the patch's wide nets, its
  cells laid tightest path first, registers clocked later through spare buffers where setup needs it, hold delay
  cells on branches free of tight setup paths, up to five rounds, a 3 ps hold margin, and the twins of new
  registers from spare flops on their own clock tree, listed before the run. It reports the registers that it
  changed and added and the spares by use and island, and the spare inventory marks each spare used or free.
- Findings left open in release 1.4: the scan order takes the core clock's port from the constraints; the two
  synchronizer swaps are one procedure; the own checks' clock-tree limits stand in a table by layout; the floorplan
  check finds a first stage by the flow's rule, name or port-fed, and `make floorplan-broken` has a port-fed case.
  The three release builds give their 1.4 DEFs with these changes.

Closed in release 1.4:

- The west-facing derivative is a layout of its own behind the build's layout selector (`LAYOUT=west`). Its
  outline, aspect, channel widths, pin sides and clock corner stand in one settings file per layout
  (`flow/layout_landscape.mk`, `flow/layout_west.mk`) and its macro arrangement in one script per layout; the pin
  constraints, root gate, floorplan check and clock-tree check read them. A build of each grade still gives the
  final DEF of its release.
- The bump feed points of the drop analysis belong to an outline (`signoff/bumps_landscape.toml`,
  `signoff/bumps_west.toml`), written by `make bumps` from the power-grid stage and checked against it by
  `make check-bumps` before the early and the whole sign-off run.
- A synchronizer's first stage is kept off the end of its clock's run in a scan chain at both stitchings, and the
  floorplan check fails one that feeds a lockup latch; the derivative's first clean run S15 failed sign-off's
  crossings check on it. The first-stage name pattern now takes synthesis's cell suffix.
- The timing ECO puts a buffer back between a functional input port and its logic where a repair merged the
  port's buffer into a gate (the derivative's trial D1, `frm_start_valid`).
- Findings left open in release 1.3: the metal ECO's violation list holds every violating endpoint and stops when
  a report is cut (`make metal-eco-violations-broken`); the path group report and `flow/timing.tcl` read the
  parasitics before the constraints; the clock port is taken from the constraints instead of by the name `clk`;
  the base grade's arrival record names its parasitics relative to the build folder. The data-load check of the
  timing ECO and the ECO's violation count do not overlap: the check stops on buffers that drive nothing, the
  count lists pins that miss timing or a limit, and the two never run in the same flow; it was left as it is.
- `make congestion-map` draws the routing demand at global route from the router's guides.

Closed in release 1.3:

- The 1.2 GHz grade is the same RTL and flow at a core period of 833 ps, from one commit. The period stands once
  in each grade file (`signoff/grade_base.toml`, `signoff/grade_1g2.toml`); the build exports it to the
  constraints, synthesis and the power runs, sign-off passes it to the SDC as a mode variable, and
  `scripts/grade.py` writes the grade's design description from `design.json` (checked by `make check-grades`).
- A trial at 833 ps (T1) met every core path at the clock tree stage through the flavour pass alone, and failed one
  constraint case: a scan input into a chain that began on an APB flop fell under the crossing's one-period bound.
  Every chain now starts on a core flop, which also mends release 1.2's worst hold (+2.3 ps in shift at SS, now
  +21.1 ps in the base grade).
- The two grades' abstracts are compared by `make check-abstracts` (outline, pins and shapes, OBS layers and the
  M8/M9 straps), which fails on a copy with one pin moved (`make abstracts-broken`).
- The own checks judge the idle and 4K60 ratios against the grade's own 8K120 and 4K60 loads, standard-cell leakage
  against 0.75 mW by flavour, and the mean clock arrival against the base grade's record.
- The metal-only ECO stage takes either grade (`make GRADE=1g2 metal-eco ECO=trial`, sign-off configuration
  `signoff/dof_1g2_trial.toml`), and `make eco-drc-windows` lists which touched nets lie in the DRC windows.
- The kit's flavour naming stands in `flow/flavours.tsv`, which the flow and the checks read, and the shift-mode
  constraints without the scan-enable case are written by one procedure.

Open or weaker than it looks:

- The ECO trials E1 to E3 ran on the layouts of releases 1.2 to 1.4, not on S30, S36 and S32.

- Revision B is not signed off on any layout. The later clock on the `out_chroma` registers takes the clock tree
  past its 350 ps insertion and 80 ps skew limits at SS in all three layouts (up to 392.1 ps and 103.4 ps in the
  base grade's S40, 369.1 and 104.7 ps in S39, 357.4 and 86.6 ps in S41). Without the later clock setup ends at
  -42.3 to -64.3 ps (layouts of release 1.4), and with later clocks bounded at 350 ps the stage stops with 17 pins
  under 0 ps on S30's layout (M9).
- The base grade's revision B (S40) fails sign-off's clock slew limit at TT, 64.6 ps against 60 ps, at five
  `out_chroma` clock pins of lane 2. Their later clock is a BUFx2 of island 046, 61 um from them, the nearest free
  plain buffer once the patch was laid again. The stage times SS and FF only, and the SDC sets no clock slew limit,
  so the stage does not see this limit; in S33 a BUFx2 as far from five registers had stayed under it. No attempt
  to mend it was made, and `signoff/pending` lists it.
- The islands around the dither lanes gave most of their logic spares to revision B (139, 147 and 134 spares in
  the three layouts), so a later change there has fewer at hand.
- The stage estimates a later clock's buffer at 60 ps at SS, and the later clocks of revision B on S36 measured 37
  to 96 ps there, so a buffer that drives several registers from a far island can still pass the estimate.
- The MONO tests run inside the bench's register run, since the bench is held to 12 runs. Three mutants of the
  dither unit's frame-start copy of MONO are not caught; no port shows them (reasoned, not proved).

- The worst hold at FF is +4.4 ps in the base grade (S30), +2.1 ps in the 1.2 GHz grade (S36) and +1.9 ps in
  the derivative (S32), within the limit with a few picoseconds to spare. Hold at SS fell once global route
  stopped padding ends that met hold: in shift mode from +14.3 to +6.5 ps in the base grade, and in the
  derivative from +20.0 to +5.9 ps (func) and from +20.5 to +6.1 ps (shift). The 1.2 GHz grade's new layout has
  +5.1 ps in shift mode at SS (S36). The derivative's revision B keeps
  +2.9 ps at FF (S41).
- The derivative's worst setup path (+27.5 ps in S32) is a scan input's functional-mode path into a scan flop,
  `scan_in[0]` to `u_pack.slot_data[2204]`.
- The derivative's pins were placed by the pin placer within their sides in S15 and then frozen; the pin order
  along the west edge was not steered further.
- The congestion map counts guide boxes against all tracks, without the router's layer adjustments, so its
  shares are relative figures, not the router's own usage.

- In the 1.2 GHz grade (S36) the mean `core_clk` arrival lies 14.2 ps before the base grade's (S30) at SS, within
  the 20 ps target with 5.8 ps to spare. The tree is built by the base grade's script and buffers, and no step steers its mean
  towards the base grade's; a placement change that moved it further would fail the own check.
- The 1.2 GHz grade's register paths end a few picoseconds above the flavour pass's 30 ps aim (worst +34.9 ps at
  sign-off in S36), with 3.82% SLVT cells and 0.32 mW of the leakage ceiling left; the period at which it would
  need more than the flavour pass was not sought.
- The ECO stage's patch solver is ABC's `runeco`; patches onto output ports or macro pins, new registers behind
  existing clock gates and the hold round were not exercised by either trial.
- DRC is judged by sign-off on the windows that it draws, and the kit has no LVS deck, so LVS traces metal to pins.
  Of the 25 nets that the ECO trial E2 touched, the deck's windows held part of 11 and none of 12; the rest of
  that wiring was judged only by the router's and sign-off's rule checks on the technology LEF.
- Three drawn mutants survive in S30, S32, S36 and S38 to S41 (one of 30, two of 20), each shown in
  [doc/verification.rst](doc/verification.rst) to be invisible at the ports, and a fourth drawn in earlier runs is
  listed there too.
- The throughput is measured on 7680 x 128 frames, whose prologue costs more than in a full 8K frame, so it is a
  lower bound.
- Clock gates are inferred only for enables of 16 bits or more.

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with OpenROAD, OpenSTA and
KLayout, Verilator, Python 3, and the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

Every command below builds the base grade; add `GRADE=1g2` for the 1.2 GHz grade, whose results go to
`build/1g2/`, or `LAYOUT=west` for the west-facing derivative, whose results go to `build/west/` and which takes
the base grade's netlist from `build/synth/`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: the grades' periods and design descriptions, equivalence of netlist and RTL, the flow through placement with the floorplan check, the early sign-off run on the placed design, the Vt and gating shares, the four-state run, the done count test on the RTL, the netlist and its broken copy, the row address test on the RTL and its broken copy, the sign-off bench with coverage and mutants, and the ECO trial bench on the patched RTL and on the release netlist | 13 min |
| `make LAYOUT=west ci-west` | The derivative through placement with the floorplan check and its failing copy, its early sign-off run and its Vt share (in `.ci/run` after `make ci-grade`) | part of the 17 min of `.ci/run` |
| `make GRADE=1g2 ci-grade` | The 1.2 GHz grade through placement with the floorplan check, its early sign-off run, its Vt share and the bench at 833 ps (in `.ci/run` after `make ci`) | 5 min |
| `make synth` | Synthesis of the RTL at the grade's period into `build/synth/dof.v` | under 1 min |
| `make place` | Floorplan, power grid, scan swap, placement, spare islands and scan stitching, a DEF after each stage | 1 min |
| `make gds` | Clock tree, chains in tree order, cell flavours by slack, routing, fill, GDS and the timing ECO on the routed database | 4 min |
| `make signoff` | Everything above, the own checks, the whole sign-off run and the IR map, ending in one table of the own checks | 65 min |
| `make handoff` | GDS, DEF, LEF, both netlists, SPEF and Liberty at SS and FF, the stand-alone SDC of each mode, the scan chain order, the spare inventory, and the power and drop files, each checked, in `build/handoff/`; it reads the whole sign-off run of `make signoff`, or that of `SIGNOFF_OUT=FOLDER` | 6 min |
| `make check-abstracts` | Compares the hand-off LEFs of the two grades: outline, pins and their shapes, OBS layers, M8/M9 straps | under 1 min |
| `make bumps`, `make check-bumps` | Write the layout's bump feed points for the drop analysis from its power-grid stage into `signoff/bumps_LAYOUT.toml`, and check the committed file against that stage | under 1 min |
| `make congestion-map` | The routing demand at global route from the router's guides, as a picture, its hottest windows and named regions | under 1 min |
| `make path-groups` | The worst setup path of each group of endpoints and leakage by flavour at SS, on the final layout or (`PATH_GROUPS_STAGE=cts`) the clock tree stage | 1 min |
| `make metal-eco ECO=NAME` | The metal-only ECO of `eco/NAME/` (RTL, bench and per-layout constraint patches) on the released layout, into `build/eco/NAME/` ([doc/eco.rst](doc/eco.rst)); `make eco-drc-windows` then lists the touched nets against the DRC windows of its sign-off run | 6 to 7 min |
| `make signoff ECO=mono` | Revision B: builds revision A, checks its final DEF against the hash in `eco/mono/base_defs.tsv` (`make eco-base`), runs the metal ECO, the own checks on the changed layout and the whole sign-off run of `signoff/dof_mono.toml` (`dof_1g2_mono.toml`, `dof_west_mono.toml` with `GRADE=1g2`, `LAYOUT=west`). The twin lists, patches and configurations of revision B on the layouts of release 1.4 run at commit 9b09341 (release 1.5), and those on the 1.2 GHz grade's earlier layout S31 (run S34) at commit 295558f | 90 min (S33's steps: 9 min for the stage, 21 for the own checks, 60 for the sign-off run) |
| `make handoff ECO=mono`, `make bench ECO=mono` | Revision B's hand-off views into `build/handoff-mono/`; its patched bench with coverage and mutants (`BENCH_GROUPS=lock,design,bench` for the runs alone) | 6 min, 9 min |
| `make metal-eco-twins ECO=NAME`, `make metal-eco-slack ECO=NAME ENDPOINTS=PATTERNS` | The spare flop of each new register on its partner's clock tree (of another tree where that has none left), to commit as `eco/NAME/twins_LAYOUT.tsv`; setup and hold at chosen register pins of the base layout (`SLACK_OF=eco`: of the changed one) | 3 min, 1 min |
| `make eco-trial-test` | The directed bench of the trial change on the ECO's netlist (`-rtl` on the patched RTL, `-base` on the release netlist, where it must fail) | under 1 min |
| `make done-count`, `make done-count-netlist`, `make done-count-broken` | The done count test: FRAMES and ERROR count exactly the done handshakes that the frame port showed, with `rst_n` falling in each cycle around a done, on the RTL, on the synthesized netlist, and on a broken copy where it must fail | under 1 min |
| `make row-address`, `make row-address-broken` | The row address test: every tile read at the read port, in order, at the interface document's tile address, for strides and crop rows whose products reach the upper address bits, on the RTL and on a broken copy where it must fail | under 1 min |
| `make noc-latency` | Throughput of back-to-back 7680 x 128 frames under fixed read and write response latencies (`NOC_LATENCY_CASES`) | 8 to 20 min |
| `make layout-figures`, `make check-spares` | Hold buffers by the pin they delay, cells, area, leakage by group and by flavour, scan length; the spare islands and their inventory | under 1 min |
| `make scan-shift-broken`, `make clock-loads-broken`, `make held-cells-broken`, `make data-loads-broken`, `make spares-broken`, `make metal-eco-check-broken`, `make metal-eco-violations-broken`, `make abstracts-broken`, `make floorplan-broken` | The project's checks on deliberately broken copies, each of which must fail | under 2 min each |
| `make clock-arrival-record` | Writes the base grade's mean clock arrival at SS and FF from its own checks into `runs/clock_arrival_base.tsv`, the reference of the other grade | under 1 min |
| `make pictures` | Pictures of the placed and the final layout, and of the spare islands | under 1 min |

Times are those of the runs named in [runs/signoff.rst](runs/signoff.rst) and of the CI run of the release, with
four threads for the layout and twelve for sign-off. `build/` holds every result. It can be a link to a folder elsewhere, and `make` rebuilds everything from the
committed files. A stage is redone when the content of its own inputs changes.

## Releases

| Release | Commit | Layout | Release run |
|---|---|---|---|
| 1.0 | efe97e9 | that of 9ddd92f, built by S4 (`make signoff` in a fresh clone, 60 min) | S5: `signoff run signoff/dof.toml --release` on the S4 layout, SIGNOFF PASS, 29 passed, record 26 of 26 |
| 1.1 | 7953288 | that of 6603ced, built by S6 (`make signoff` in a fresh clone, 69 min) | S7: `signoff run signoff/dof.toml --release` on the S6 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (50 min) |
| 1.2 | aa9f481 | that of 86ec2d8, built by S9 (`make signoff` in a fresh clone, 53 min) | S10: `signoff run signoff/dof.toml --release` on the S9 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (46 min) |
| 1.3 | cb10cfa | base grade: that of 9dd8071, built by S11 (`make signoff` in a fresh clone, 65 min); 1.2 GHz grade: that of 6492397, built by S12 (`make GRADE=1g2 signoff` in a fresh clone, 55 min) | S13: `signoff run signoff/dof.toml --release` on a rebuild of the S11 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (37 min); S14: `signoff run signoff/dof_1g2.toml --release` on the S12 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (39 min) |

| 1.5 | 9b09341 | revision B on the layouts of S21 (base grade), S22 (1.2 GHz grade) and S23 (derivative), `make signoff ECO=mono` in fresh clones of 2a9b759 (47, 46 and 50 min); revision A as release 1.4 | S24: `signoff run signoff/dof_west_mono.toml --release` on the S23 layout, SIGNOFF PASS, 30 passed (39 min); S25: the base grade's, SIGNOFF FAIL, 29 passed, the open clock slew of S21 failed (49 min); S26: the 1.2 GHz grade's, SIGNOFF FAIL, 29 passed, the open clock slew of S22 failed (43 min); revision B is not signed off, with its open items in `signoff/pending` |
| 1.4 | 403d9d6 | base grade: that of S11; 1.2 GHz grade: that of S12; west-facing derivative: that of afeeb39, built by S17 (`make LAYOUT=west signoff` in a fresh clone, 47 min) | S18: `signoff run signoff/dof_west.toml --release` on the S17 layout, SIGNOFF PASS, 29 passed, record 26 of 26 (45 min); S19 and S20: the grades' release runs on rebuilds whose final DEFs equal S11's and S12's, SIGNOFF PASS, 29 passed, record 26 of 26 (33 and 38 min) |

Each release is rebuilt by `make signoff` in a fresh clone of its commit (release 1.2's layout by its
commit 86ec2d8, or any later commit up to aa9f481, which change no flow input). Release 1.0 took its figures from S4;
the commits after it up to 4b521a1 changed no result, and each flow change among them was rebuilt from synthesis
with a final DEF identical to S4's.

## Release 1.5

Release 1.5 is commit 9b09341; its release runs ran on the layouts of S21 to S23. It adds revision B, MONO (bit 1 of DITHER), which writes every chroma byte as
0x80 while luma stays as it is, and ID 0x444F4602. Revision B is the metal-only ECO `mono` on each of the three
layouts of release 1.4. Its RTL, bench and per-layout shift constraints are patches in `eco/mono/`, revision A's
RTL, bench, constraints and scripts stay as released, and `make` at that commit rebuilds the three 1.4 DEFs byte for byte
(checked by `make eco-base` in each of S21 to S23). Revision B is not signed off on any layout; revision A, release
1.4, is.

- The change: twins of the five registers on the dither enable's path from spare flops on their own clock trees,
  listed before the runs (`eco/mono/twins_LAYOUT.tsv`); the chroma bytes forced on the D inputs of the 32
  `out_chroma` registers; the revision ties re-tied. 122, 152 and 123 spares in the three layouts.
- The paths into `out_chroma` had +30.9 to +32.3 ps before the change. The stage closes them at +23.1 to +27.7 ps
  (its own timing) by clocking those registers later through spare buffers, which breaks the clock tree's
  insertion and skew limits and, on four pins of S21, the clock slew limit. Three ways of placing that delay were
  tried ([runs/mono.rst](runs/mono.rst)), and none met both setup and the tree's limits.
- Release run S24 of the derivative's revision B passed (SIGNOFF PASS, 30 passed); its own clock-tree check stays
  open, so it is not signed off either.
- Sign-off of revision B: S21 (base grade) SIGNOFF FAIL with 28 passed and the clock slew at TT failed, setup +34.0 ps, own checks 11 of 12; S22 (1.2 GHz grade) SIGNOFF FAIL with 28 passed and the clock slew at TT failed, setup +30.9 ps at 833 ps, own checks 10 of 12; S23 (derivative)
  SIGNOFF PASS with 29 passed, setup +30.2 ps, own checks 11 of 12.
- The metal ECO stage, its report, the spare inventory and the hand-off take an ECO with a bench and constraint
  patches, and the findings left in release 1.4 are mended (Closed and open).
- `.ci/run` runs revision B's patched bench on its patched RTL at 909 and 833 ps. It passed in a fresh clone of
  9b09341 with an empty `HOME` in 20 min 5 s, beside the derivative's release run.

## Release 1.4

Release 1.4 is commit 403d9d6, on which the release runs S18 to S20 ran ([runs/signoff.rst](runs/signoff.rst)).
`make LAYOUT=west handoff` in the S17 clone wrote and checked every view of the derivative, with the stand-alone
SDC slacks equal to sign-off's (6 min), and `.ci/run` passed in a fresh clone of 403d9d6 with an empty `HOME`
(17 min 2 s, beside the release run S19). It adds the west-facing derivative, a second layout of the base grade's netlist and clock for a second
SoC whose floorplan gives the block a tall slot with the NoC router on its west side. It changes no RTL and no
function, and the grades' layouts stay those of release 1.3: at the release commit, a build of the base grade
gives the final DEF of S11 and a build of the 1.2 GHz grade that of S12. The grades' release runs S19 and S20
passed again at the release commit with the figures of their records, since their bump feed points moved to a
file of their outline.

- The derivative: a portrait core of 183.330 x 293.220 um (1,086 rows, die 55,833 um2) with `rd_*` on the west
  edge's northern half, `wr_*` on its southern half, the clocks at the northwest corner and the control and scan
  pins on the north edge. The line buffers stand in two columns against the north half of the east edge around
  a 28 um channel, the tile buffers in a column of three pairs beside the fetch strip on the west, and the error
  lines in the southeast corner, so that the data flows in at the northwest and out at the southwest. Its trial
  D1 met every target but one sign-off item, and D2 widened the line buffer channel, which removed the global
  route overflow. S17 passed sign-off and all 12 own checks with setup +32.3 ps, 2.70% SLVT cells and 0.401 mW
  of leakage ([runs/west.rst](runs/west.rst)).
- Per-layout settings and scripts behind `LAYOUT=west`; bump feed points per outline; a synchronizer's first
  stage kept off the end of its clock's run in both stitchings; a port buffer put back by the timing ECO where a
  repair merged it (Closed and open).
- The metal-only ECO stage and its trial serve the derivative (`make LAYOUT=west metal-eco`, run E3, sign-off
  configuration `signoff/dof_west_trial.toml`).
- The findings left open in release 1.3 are mended or answered (Closed and open).

## Release 1.3

Release 1.3 is commit cb10cfa, on which the release runs S13 and S14 ran ([runs/signoff.rst](runs/signoff.rst)). Its
base grade is the layout of 9dd8071 and its 1.2 GHz grade that of 6492397. Commit 6492397 places the pins from the
list taken from S11, and a build of the base grade from it gave a final DEF equal to S11's; the commits after it add
records and change no flow input. S11 and S12 built the two layouts and passed the whole sign-off run and every own
check, `make handoff` wrote and checked every view of each grade, and `make check-abstracts` found the two
abstracts equal. S11's build was gone by the release, so the base grade was built again from 6492397 for S13, whose
figures all equal S11's record; S14 ran on S12's own build. Both release runs passed (SIGNOFF PASS, 29 passed,
record 26 of 26), and `.ci/run` passed in fresh clones of 01b42b4 (18 min 28 s, beside the ECO
trial's sign-off run) and of 53f3a0a (14 min 14 s), each with an empty `HOME`.

Against release 1.2 it changes no RTL and no function:

- The 1.2 GHz grade: the same RTL, flow and settings at a core period of 833 ps, in the base grade's outline, pins,
  layers and M8/M9 grid. Its period stands once in its grade file, and `GRADE=1g2` builds it into `build/1g2/`.
  The flavour pass closes it with 4.37% SLVT cells and 0.530 mW of leakage, against 2.84% and 0.391 mW in the
  base grade, and its clock tree's mean arrival lies 15.0 ps before the base grade's at SS and 10.2 ps at FF.
- Every scan chain starts on a core flop. At 833 ps a chain that started on an APB flop failed the crossing bound
  of its scan input by 141.5 ps, and in the base grade the same start held release 1.2's worst hold (+2.3 ps, now
  +21.1 ps). The base grade's layout therefore changed, and S11 signed it off again.
- New own checks: leakage against 0.75 mW by flavour, the mean clock arrival against the base grade's record, and
  the idle and 4K60 ratios against each grade's own 8K120 and 4K60 loads; `make check-abstracts` compares the
  grades' abstracts.
- The metal-only ECO stage serves either grade. Its trial E2 on the 1.2 GHz layout of S12 used 10 spares and
  rerouted 25 nets, and its own sign-off configuration passed 22 checks with nothing failed.
- The kit's flavour naming and the shift-mode constraint rewrite each stand in one place.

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
