Concarneau-DOF floorplan
========================

The block is a 1.6:1 rectangle that starts placement at 52% utilization, cells and macros over the core. The
line buffers stand in two columns at the west, the tile buffers in three pairs under the fetch at the north and
the error line on the south edge under the dither lanes. The clock enters at the southwest corner, AXI read on
the north edge, AXI write on the east edge, and APB with the frame handshake on the south edge near the clock.
Every flop is a scan flop on one of 16 chains. The clock tree starts at the root clock gate beside the clock
pin, and signals route on M2 to M7. The layout scripts are in ``flow/`` and take their positions from the outline,
so the floorplan follows the netlist until RTL freeze. The outline and macro figures below are from the netlist in
which some units are still stand-ins (15,108 flops), and the placement, clock tree and routing figures from the
current netlist (15,515 flops).

Outline
-------

The floorplan hook sums the synthesized cell area with every flop counted at the size of its scan twin, adds
one tap every 25 um of each row and two at its ends, and divides by 0.52. The core is then cut at 1.6:1 and
snapped to whole sites (0.054 um) and rows (0.27 um). The die adds 2.16 um on every side for the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells, flops as scan flops
     - 8,220 um2
   * - Taps (estimate)
     - 278 um2
   * - Macros (6 x 256x64, 3 x 256x128, 4 x 256x256)
     - 19,599 um2
   * - Core
     - 294.030 x 183.870 um, 54,063 um2
   * - Die
     - 298.350 x 188.190 um
   * - Utilization as placement starts
     - 51.9%

Two stacked line buffers, the 4 um gap between them and a south strip of at least 8 um need a core 180 um
high. At 1.6:1 that is a core of 51,840 um2, so the cells and taps must come to at least 7,358 um2. The macro
script stops with an error below that. The netlist above has 1,140 um2 in hand.

Macros
------

Every macro signal pin is on the left edge of the macro (M4), so each macro is placed R0 or MY with its pins facing a
logic channel. Macros are found by master and wrapper name, placed with ``place_macro`` and locked. Rows are cut
2 um around each macro, and gaps under 10 um between macros, or between a macro and the core edge, get soft
placement blockages.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Rule
   * - ``u_line_buf.u_line2``
     - MY
     - 2.160, 101.808
     - west core edge, top at the north core edge
   * - ``u_line_buf.u_line0``
     - MY
     - 2.160, 13.776
     - under ``u_line2`` with a 4 um gap
   * - ``u_line_buf.u_line3``, ``u_line1``
     - R0
     - 60.410, 101.808 and 13.776
     - 25 um channel east of the first column
   * - ``u_tile_buf.u_luma0`` to ``u_chroma1``
     - MY, R0 in turn
     - from 125.765, 128.016
     - pairs with a 10 um channel, 4 um between pairs, 16 um under the north core edge, centred between the
       line buffers and the east core edge
   * - ``u_dither.u_err_line.u_err0``, ``u_err1``
     - MY, R0
     - 172.972 and 199.692, 2.160
     - on the south core edge, facing a 10 um channel
   * - ``u_dither.u_err_line.u_err2``
     - MY
     - 220.412, 2.160
     - back to back with ``u_err1``, pins facing east

The line buffer controller sits in the 25 um channel and the filter east of it. The fetch takes the 16 um strip
above the tile buffers under its pins, and each tile pair is written and read through its channel. The error
line sits under the dither lanes, and the packer is left free between them and the AXI write pins. Each
fakeram input needs about five hold buffers at the fast corner, and the channels leave room for them.

The flow stops when a macro is unplaced, off the manufacturing grid, outside the core, turned to another
orientation, within 2 um of another macro, or has another macro or the core edge within 5 um of its pins.

Pins
----

Pins on the north and south edges are on M5, on the east and west edges on M4. The placer orders them within
their ranges after a first placement without pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range
   * - ``clk``
     - south
     - first M5 track 1 um or more from the southwest corner of the core, 0.6 um long inside the die
   * - ``rd_*`` (324)
     - north
     - from the east side of the line buffers to the east side of the tile buffers
   * - ``wr_*`` (358)
     - east
     - 10 um inside each end of the core
   * - ``frm_*``, ``apb_*``, ``pclk``, ``rst_n``, ``presetn``
     - south
     - from the corner to the east side of the line buffers
   * - ``scan_en``, ``scan_out[15:0]``
     - south
     - from the east side of the line buffers to the error line
   * - ``scan_in[15:0]``
     - west
     - under the line buffers

Power grid
----------

The grid is one VDD and VSS pair per strap position. M8 and M9 carry power only. M7 straps take 10% of its
tracks and share the layer with signals, which route on M2 to M7 (M1 for pin access only).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - each row edge
     - rails along the rows
   * - M5
     - 0.12
     - 5.4, and 1.8 over macros
     - vertical straps, over macros down to their M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - vertical straps
   * - M8
     - 2.0
     - 6.0
     - horizontal straps, power only
   * - M9
     - 2.0
     - 6.25
     - vertical straps, power only, the first pair starting under each bump column

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um,
because the default arrays break the rule deck's via spacing. M8 and M9 get a resistance of 8.4 and 8.9
mohm a square in ``flow/set_rc.tcl``, since the platform gives them none and the drop analysis then stops.

The straps on M8 and M9 are as wide as those layers allow, because a first grid with 1.6 um straps a pair every
10 um on M8 and every 25 um on M9 dropped 3.3% at full load against 2.4% (run S1 of the run records).

Flip-chip bumps stand on a 50 um checkerboard centred on the core, VDD and VSS alternating (12 of each). Each
bump feeds the M9 straps of its net under its 20 um pad (three, or two in the first column), at nine points
along each. The flow writes those
points to
``build/pnr/power_sources.toml`` as ``power.sources`` for the IR analysis. The M9 straps are block pins.

The flow stops when a supply pin of any instance is on no net, after the grid, the scan swap, stitching and
detailed placement. It also stops when ``check_power_grid`` fails on VDD or VSS at those steps but stitching,
where the cells are not yet on their rows.

Scan
----

After the power grid every DFFHQN flop is replaced by its SDFH twin of the same drive and name, with ``SE`` on
``scan_en``. SDFH has only ``QN``, like DFFHQN, so the function is unchanged and each chain inverts at every
stage. A DFFHQx4 would get an inverter to rebuild ``Q``. Every clock gate's ``SE`` is tied to ``scan_en``.

After global placement the flops are stitched by location. The flops of the ``pclk`` tree come first, then
those of the ``clk`` tree, each ordered along a serpentine of 32 horizontal bands. The order is cut into 16
chains whose lengths differ by at most one, and ``scan_in[i]`` and ``scan_out[i]`` join chain ``i``. Where a
chain passes from one clock tree to the other, a DLLx1 lockup latch clocked by the earlier flop's clock is put
in. Each chain's end reaches its ``scan_out`` port through an AND with ``scan_en`` and a buffer, so that the port
reads 0 in functional mode. A chain that would end on a synchronizer's first stage (named ``stage1``, or with
its data from a port or another clock) swaps its last flop with the nearest one that is not.

Once the clock tree is built, each chain is stitched again in depth-first order of the tree, before hold repair
(``flow/scan_order.tcl``, ``DOF_SCAN_ORDER = tree``). A chain keeps its flops, and the children of every tree
net follow the mean placement position of their flops, so the chain still crosses its region from ``scan_in`` to
``scan_out``. Neighbours then share their clock path, and scan paths need almost no hold buffers. The APB flops
stay ahead of the core flops with the one lockup latch between them, and the synchronizer rule above holds for
the new order too. The order after placement is in ``build/pnr/scan_chains.txt`` and the final order in
``build/pnr/scan_chains_tree.txt``.

``scan_en`` gets its own buffer tree just before global placement, from the positions of the placement without
pins: groups of at most 24 loads along a serpentine drive a BUFx4 each, and groups of at most 16 buffers a BUFx8
each, up to one buffer at the port. The tree is marked dont_touch, because the timing-driven placement would
otherwise rebuild it as a chain of 18 levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Scan flops
     - 15,515, all flops
   * - Chains
     - 11 of 970 and 5 of 969
   * - Lockup latches
     - 1 (chain 0, ``apb_clk`` to ``core_clk``)
   * - ``scan_en`` tree
     - 4 levels, at most 24 loads a net

Flow and files
--------------

The flow runs from the project root with ``make floorplan``, ``make place``, ``make cts``, ``make route`` and
``make gds``. The hooks in ``flow/config.mk`` write a DEF after each stage to ``build/pnr/def/``, because sign-off
reads DEF.

.. list-table::
   :header-rows: 1

   * - DEF
     - After
   * - ``1_floorplan``
     - outline and rows
   * - ``2_macro_place``
     - macro placement and blockages
   * - ``3_pdn``
     - taps and power grid
   * - ``4_scan_swap``
     - scan flop swap
   * - ``5_pins``
     - pin placement, the design as placement starts
   * - ``6_global_place``
     - global placement, with the root clock gate fixed at the corner
   * - ``7_scan_stitch``
     - chain stitching
   * - ``8_detail_place``
     - placement repair and detailed placement, also copied to ``build/pnr/placed.def``
   * - ``9_cts``
     - clock tree, SRAM clocks, APB tree delay, timing repair
   * - ``10_global_route``
     - global route and its timing repair
   * - ``11_route``
     - detailed route
   * - ``12_fill``
     - filler and decap cells
   * - ``13_final``
     - final database, also copied to ``build/pnr/final.def``
   * - ``14_eco``
     - timing ECO on the routed design (``make eco`` only)

The flow also writes ``build/pnr/outline.txt`` (the derivation above) and the two chain orders, and
``make gds`` copies the merged GDS to ``build/pnr/final.gds``. Sign-off reads ``final.def`` and ``final.gds``.

To check the placed design against this floorplan, run::

    python3 scripts/check_floorplan.py [build/pnr/placed.def] [--start build/pnr/def/5_pins.def]

It checks the settings of ``flow/config.mk``, the utilization at the start of placement (52 +- 1%), the core
aspect (1.6 +- 0.01), the orientation, pin side and keep-out of each macro, the edge of every port, the
layers of the supply straps, and the chains traced through the netlist of the DEF. It exits 1 on any fault,
or when a file is missing.

To draw a layout and to time it at one corner, run::

    QT_QPA_PLATFORM=offscreen DOF_DEF=build/pnr/final.def DOF_IMAGE=build/pnr/final.png \
        openroad -no_init -exit flow/image.tcl
    DOF_DEF=build/pnr/placed.def DOF_SDC=constraints/dof_func.sdc DOF_FLOW=flow DOF_CORNER=SS \
        openroad -no_init -threads 4 -exit flow/timing.tcl

Set ``DOF_TREE=1`` to time a DEF with a clock tree with propagated clocks, and ``DOF_SPEF`` to read extracted
parasitics in place of the placement estimate. In shift mode the timer passes no rising edge through a clock
gate whose test enable is held at 1, so it leaves the gated registers untimed, and only sign-off times them.

Placed timing
-------------

Placement is timed with ideal clocks at both corners (``CORNERS = slow fast``).

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks, func mode)
     - Placed
   * - Worst setup slack
     - 16.6 ps
   * - Total negative slack
     - 0 ps
   * - Worst path
     - ``wr_awvalid`` output, from its register to the port budget
   * - Worst register path
     - 31.5 ps, into ``u_upsample.g_lane[0].pair_hi[18]``

The worst register paths are the upsample coefficient multiplies. A coefficient leaves the active configuration
in the frame control, passes about 165 ps of tap selection in the filter, and then a partial product select,
nine full adders and two majority gates before the product register. Placement alone moves this slack by about
20 ps from one netlist to the next.

Clock tree
----------

The core clock enters at the southwest corner and meets the root gate ``u_cg_root.u_icg`` (ICGx2, SLVT) first.
The gate is fixed in the first row beside the ``clk`` pin before global placement, so the tree starts at the corner
and the gate's enable logic is placed near it. Behind the root gate each unit has its local gates, and no register
is behind more than two gates. Only the reset synchronizers, the frame handshake, the configuration receiver and
the gate enables hang on ``clk`` directly.

The tree builder is given the clock ports, so it builds the tree behind every gate and balances the gated branches
against the free ones. Before it runs, every clock gate is moved to SLVT and sized for its own registers, so that
a gate drives them without a buffer level of its own.

.. list-table::
   :header-rows: 1

   * - Registers behind a gate
     - Gate
   * - up to 8
     - ICGx2
   * - 9 to 20
     - ICGx3
   * - 21 to 32
     - ICGx4
   * - more
     - ICGx5

The tree uses the SLVT buffers BUFx4, BUFx8 and BUFx12f. Clock nets that reach no register, gate or macro clock
pin form the trunk and route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``), and the upper levels carry the tree
builder's non-default rule of double spacing. Leaf wires are estimated with the resistance of M5. The routed trunk
has 2,860 um of wire, 98% of it on M6 and M7.

The SRAM clock pins are taken off the tree before it is built and hung on the register tree afterwards, because
the tree builder would give them a tree of their own. Each SRAM clock pin loads 25 fF, so each SRAM gets a BUFx8
of its own beside its pin, fed from the net one buffer level above the nearest leaf net that drives clock gates
(``DOF_SRAM_CLOCK_LIFT = 1``). The SRAM clock then comes about one buffer delay before its registers, which
covers most of the 50 ps of hold that a fakeram input needs and lets the read data leave earlier. The cost is
skew, measured over registers and macros together (60.8 ps at SS in run S4, against 80 ps).

In shift mode one tester clock drives both ``clk`` and ``pclk``, and the port budgets count from the mean arrival
of all registers. The APB tree is about 150 ps shorter than the core tree, so its read data missed output hold by
up to 42 ps in shift mode. After the tree is built, BUFx2 SLVT delay buffers go in at the ``pclk`` port one at a
time until the mean insertion of the APB registers reaches that of the core registers at the slow corner. The
current layout takes 9 of them.

Insertion and skew are measured with ``scripts/clock_tree.tcl`` at every register and SRAM clock pin, func mode,
with the 5% derate. Routed figures use the extraction of the final report.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - After the tree
     - After global route
     - Routed
   * - ``core_clk``, SS
     - 286.7 to 331.8 ps, skew 45.2 ps
     - 279.8 to 329.2 ps, skew 49.4 ps
     - 266.7 to 314.5 ps, skew 47.8 ps
   * - ``core_clk``, FF
     - 187.2 to 219.6 ps, skew 32.4 ps
     - 181.6 to 219.7 ps, skew 38.1 ps
     - 173.7 to 208.4 ps, skew 34.7 ps
   * - ``apb_clk``, SS
     - 257.8 to 268.0 ps, skew 10.2 ps
     - 256.8 to 270.7 ps, skew 13.8 ps
     - 256.2 to 270.1 ps, skew 13.9 ps

The limits are 350 ps of insertion and 80 ps of skew. At SS the registers stand at 267 to 300 ps and the SRAMs at
271 to 289 ps, but for ``u_line2`` at 315 ps, whose buffer hangs on the far leaf above.

Each step below was judged with the same script.

.. list-table::
   :header-rows: 1

   * - Step
     - Seen before
     - After (``core_clk``, SS)
   * - Root gate fixed at the corner
     - trial tree: gate mid-core, 296 to 376 ps, skew 80 ps (M5 estimate)
     - 343 to 378 ps, skew 35 ps (M5 estimate)
   * - Gates sized, SRAMs on the nearest leaf
     - a BUFx4 leaf with an SRAM on it took 64 ps, SRAMs up to 502 ps
     - SRAMs on a BUFx8 of their own, 316 to 381 ps, skew 65 ps (M5 estimate)
   * - Trunk on M6 and M7, routed and extracted
     - the M5 estimate prices the trunk at M5's resistance
     - 233 to 304 ps, skew 71 ps
   * - SRAM buffer fed from a gate leaf, not the net above it
     - SRAMs at 233 to 304 ps, 25 to 34 ps before the registers
     - 266 to 315 ps, skew 48 ps
   * - APB tree delayed to the core tree
     - APB tree at 123 to 137 ps, shift output hold -42 ps
     - 257 to 270 ps, shift hold met

Timing repair
-------------

After the tree the clock stage reads the constraints again with ``::clock_tree_built`` set, so that the port
budgets count from the mean arrival of the registers, and then repairs setup and hold at the slow and the fast
corner. ``SKIP_CTS_REPAIR_TIMING`` keeps the flow's own repair, which would run on the budgets of ideal clocks,
from running first. The stage then reads the shift constraints, repairs hold alone, and reads the functional
constraints again, because in shift mode the chains and the configuration crossing pass between the two trees
under one clock. The shift constraints are read without their case analysis on ``scan_en`` there, because the
timer passes no rising edge through a clock gate whose test enable is held at 1. The shift repair must come after
the functional one, which resizes every cell and took out the buffers that only shift mode needs (294 shift
hold misses of up to 34 ps in the other order). Global route repairs setup and hold again in the functional mode
on its wire estimates. Hold is repaired to a margin of 5 ps
(``HOLD_SLACK_MARGIN``). The fakeram inputs need 50 ps of hold by their timing views at every corner.

With the chains in placement order, most hold buffers sat on the scan paths, where neighbours of a chain hang on
different branches of the tree and the 5% derate on about 250 ps of unshared clock path takes about 25 ps of
hold. In tree order, and with the SRAM clocks one level earlier, the release layout (run S4) needs 2,943 hold
buffers where the S2 layout had 8,009 (the record of runs L1 to L4). The largest groups left are the configuration
capture register in shift mode and the fetch registers behind the AXI read data inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - TNS
     - Utilization
   * - Clock tree and repair
     - 37.8 ps
     - 5.5 ps
     - 0
     - 53%
   * - Global route and repair
     - 33.8 ps
     - 8.4 ps
     - 0
     - 53%
   * - Detailed route, extracted
     - 38.4 ps
     - 1.4 ps
     - 0
     - 53%
   * - Timing ECO, extracted
     - 38.4 ps
     - 5.0 ps
     - 0
     - 53%

The figures are the flow's own, from run S4 (commit 9ddd92f, rebuilt from an empty folder), with both corners
loaded. Sign-off's own figures for that layout are +47.9 ps of setup and +5.6 ps of hold. Utilization counts
cells and macros over the core. The routed design has 45,442 standard cells without taps and fill, 2,943 hold
buffers and 6.97% SLVT cells.

The APB tree is balanced at the slow corner. Its delay buffers lose more delay at the fast corner than the
wire-laden core tree, so there the core tree ends about 15 ps after it, and the configuration crossing
(``u_cfg_sync.committed`` to ``cfg_pending``) needs hold buffers in shift mode. Balancing at the fast corner
instead put the APB tree 25 ps late at SS, and the paths from the core into the APB registers then needed the
buffers (run L4).

Routing
-------

Signals route on M2 to M7, with M1 for pin access only, and M8 and M9 carry power only. Global route ends with no
overflow. Its tightest place is the 4 um gap between ``u_line0`` and ``u_line2`` at the mouth of the line buffer
channel (102% of what detailed routing can fill, with no edge over its tracks). The routed picture shows the
same: the 25 um channel between the two line buffer columns, which carries the wires of all four line buffers,
is the densest area of the die.

Detailed route ends with no violations. ASAP7 has no antenna rules, and ``check_antennas`` finds nothing. Filler
and decap cells of both flavours then fill every row, and the flow merges the GDS with KLayout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
   * - Global route overflow
     - 0
   * - Router violations
     - 0
   * - Antenna violations
     - 0
   * - Signal wire
     - 449,000 um, 492,000 vias (run S4)

The clock pin is an M5 pin 0.024 um wide on an M5 track. A 0.048 um pin off the track broke the M5 width table
and the on-track rule.

Timing ECO
----------

``make eco`` runs ``flow/eco.tcl`` on the routed database as a flow variant of its own. It reads the base run's
extraction, or sign-off's parasitics of that layout when ``DOF_ECO_SPEF_SLOW`` and ``DOF_ECO_SPEF_FAST`` name
them. It repairs only the ends that miss setup or come within 4 ps of missing hold (``DOF_ECO_HOLD_MARGIN``), in
the functional mode and then for hold in shift mode, and keeps nothing in hand at the others. It then legalizes the new cells, drops the
wires of every net whose pins changed or moved, routes them in an incremental global and detailed route, and fills
the rows again. The result is written as the fill stage of the variant, whose final report and GDS replace
``build/pnr/final.def`` and ``build/pnr/final.gds``. Extraction runs only after the database is written, because
it drops the router's patches.

The ECO reads the base run's extraction for each corner. Read once without a corner, the fast corner's hold read
a few picoseconds better than sign-off's. On the current layout the ECO found hold within the margin at a few
ends, put in 2 buffers, and routed 6 nets again without violations.
