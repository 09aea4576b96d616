Concarneau-DOF floorplan
========================

The block is a 1.6:1 rectangle that starts placement at 52% utilization, cells and macros over the core. The
line buffers stand in two columns at the west, the tile buffers in three pairs under the fetch at the north and
the error line on the south edge under the dither lanes. The clock enters at the southwest corner, AXI read on
the north edge, AXI write on the east edge, and APB with the frame handshake on the south edge near the clock.
Every flop is a scan flop on one of 16 chains. The clock tree starts at the root clock gate beside the clock
pin, and signals route on M2 to M7. The layout scripts are in ``flow/`` and take their positions from the outline,
which is fixed at its RTL-freeze size. Islands of spare cells cover the rows (Spare cells). The figures below are
from run S9 (commit 86ec2d8), the layout of release 1.2, whose netlist has 15,515 flops and 90 spare flops,
unless a paragraph names another run. The base grade of release 1.3 (run S11) differs from it only where its
chains start (Scan), and the 1.2 GHz grade is the same floorplan at a shorter period (Speed grades). The
west-facing derivative for a second SoC has a portrait outline of its own (West-facing derivative).

Outline
-------

At RTL freeze the core was sized from the synthesized cell area, with every flop counted at the size of its scan
twin, one tap every 25 um of each row and two at its ends, divided by 0.52 and cut at 1.6:1. It is now fixed in
the flow settings (``DOF_CORE_WIDTH`` and ``DOF_CORE_HEIGHT``), whole sites (0.054 um) and rows (0.27 um), so that
a later netlist cannot move the die past its goal. The die adds 2.16 um on every side for the pins. The floorplan
hook reports the utilization that the netlist gives, and the floorplan check holds it to 52% within one point. Run
S9 (commit 86ec2d8) gives the figures below; the spares come after placement starts.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells, flops as scan flops
     - 8,108 um2
   * - Taps (estimate)
     - 277 um2
   * - Macros (6 x 256x64, 3 x 256x128, 4 x 256x256)
     - 19,599 um2
   * - Core
     - 293.382 x 183.330 um, 53,786 um2
   * - Die
     - 297.702 x 187.650 um
   * - Utilization as placement starts
     - 51.9%

Two stacked line buffers, the 4 um gap between them and a south strip of at least 8 um need a core 180 um
high. At 1.6:1 that is a core of 51,840 um2, so the cells and taps must come to at least 7,358 um2. The macro
script stops with an error below that. The netlist of run S9 (commit 86ec2d8) has 1,027 um2 in hand.

Macros
------

Every macro signal pin is on the left edge of the macro (M4), so each macro is placed R0 or MY with its pins facing a
logic channel. Macros are found by master and wrapper name, placed with ``place_macro`` and locked. Rows are cut
2 um around each macro, and gaps under 10 um between macros, or between a macro and the core edge, get soft
placement blockages. The positions below are those of run S9 (commit 86ec2d8), and equal those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Rule
   * - ``u_line_buf.u_line2``
     - MY
     - 2.160, 101.280
     - west core edge, top at the north core edge
   * - ``u_line_buf.u_line0``
     - MY
     - 2.160, 13.248
     - under ``u_line2`` with a 4 um gap
   * - ``u_line_buf.u_line3``, ``u_line1``
     - R0
     - 60.410, 101.280 and 13.248
     - 25 um channel east of the first column
   * - ``u_tile_buf.u_luma0`` to ``u_chroma1``
     - MY, R0 in turn
     - from 125.441, 127.440
     - pairs with a 10 um channel, 4 um between pairs, 16 um under the north core edge, centred between the
       line buffers and the east core edge
   * - ``u_dither.u_err_line.u_err0``, ``u_err1``
     - MY, R0
     - 172.615 and 199.335, 2.160
     - on the south core edge, facing a 10 um channel
   * - ``u_dither.u_err_line.u_err2``
     - MY
     - 220.055, 2.160
     - back to back with ``u_err1``, pins facing east

The line buffer controller sits in the 25 um channel and the filter east of it. The fetch takes the 16 um strip
above the tile buffers under its pins, and each tile pair is written and read through its channel. The error
line sits under the dither lanes, and the packer is left free between them and the AXI write pins. The fakeram
inputs need hold buffers at the fast corner (see Timing repair), and the channels leave room for them.

The flow stops when a macro is unplaced, off the manufacturing grid, outside the core, turned to another
orientation, within 2 um of another macro, or has another macro or the core edge within 5 um of its pins.

Pins
----

Pins on the north and south edges are on M5, on the east and west edges on M4. Up to release 1.2 the pin placer
ordered them within the ranges below after a first placement without pins. From release 1.3 on, every signal pin
is placed from a frozen list, ``flow/pins.tsv``, which holds the pins that the placer gave the base grade in run
S11 (``make freeze-pins`` writes it from a final DEF). The placer would otherwise order the pins of each speed
grade after its own placement, and it put 583 of the 821 pins of the 1.2 GHz grade elsewhere. Built from the list,
the base grade's final DEF equals S11's.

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
``build/pnr/power_sources.toml`` as ``power.sources`` for the IR analysis, and ``make bumps`` copies them into
the outline's own file, ``signoff/bumps_landscape.toml``, which sign-off reads. The M9 straps are block pins.

The macro grid keeps core vias 2 um clear of the macros' sides and 1.9 um clear above and below them. With 2 um
all round, the lower rail of the first row above the tile buffers fell 0.01 um inside that halo, had no via to M5
over 49 um, and dropped 2.87% at full load in run S8. Every follow-pin rail now reaches a via within 5.5 um, and
the floorplan check fails a rail farther than 6 um from one.

The flow stops when a supply pin of any instance is on no net, after the grid, the scan swap, stitching and
detailed placement. It also stops when ``check_power_grid`` fails on VDD or VSS at those steps but stitching,
where the cells are not yet on their rows.

Scan
----

After the power grid every DFFHQN flop is replaced by its SDFH twin of the same drive and name, with ``SE`` on
``scan_en``. SDFH has only ``QN``, like DFFHQN, so the function is unchanged and each chain inverts at every
stage. A DFFHQx4 would get an inverter to rebuild ``Q``. Every clock gate's ``SE`` is tied to ``scan_en``, and the
buffers that the floorplan's repair had put on the synthesized net of those pins are removed (7 in run S9).

After global placement the spare islands are placed (Spare cells), and the flops, spare flops among them, are
stitched by location. The flops of the ``pclk`` tree come first, then
those of the ``clk`` tree, each ordered along a serpentine of 32 horizontal bands. The order is cut into 16
chains whose lengths differ by at most one, and ``scan_in[i]`` and ``scan_out[i]`` join chain ``i``. Where a
chain passes from one clock tree to the other, a DLLx1 lockup latch clocked by the earlier flop's clock is put
in. Each chain's end reaches its ``scan_out`` port through an AND with ``scan_en`` and a buffer, so that the port
reads 0 in functional mode. A chain that would end on a synchronizer's first stage (named ``stage1``, also with
the cell suffix that synthesis adds, as in ``stage1$_DFF_P_``, or with its data from a port or another clock)
swaps its last flop with the nearest one that is not. A first stage must not end its clock's run inside a chain
either, because the lockup latch that follows would take its data, so it changes place with the nearest earlier
flop of its clock. The floorplan check fails a first stage that feeds a lockup latch.

Once the clock tree is built, each chain is stitched again in depth-first order of the tree, before hold repair
(``flow/scan_order.tcl``, ``DOF_SCAN_ORDER = tree``). A chain keeps its flops, and the children of every tree
net follow the mean placement position of their flops, so the chain still crosses its region from ``scan_in`` to
``scan_out``. Neighbours then share their clock path, and scan paths need almost no hold buffers. Each chain
starts on a core flop, and where it holds APB flops they follow its first core flop behind a lockup latch, with a
second latch where the chain returns to the core flops. The scan inputs are timed against ``core_clk`` in
functional mode, so an APB flop at the head of a chain would put its port under the crossing's bound of one core
period after the port's 455 ps budget, and the shift hold buffers that its later clock needs broke that bound at
833 ps. The synchronizer rules above hold for the new order too. Buffers that fed only the old scan inputs or
the lockup latch's old data input are removed, and so are the tree buffers that the tree builder gave the lockup
latch at its old place when the latch was the only sink of its leaf. Run S9 (commit 86ec2d8) removes 34 buffers
in all. The clock tree stage stops when any cell on a clock net drives nothing, and the ECO when any buffer,
inverter or delay cell but a spare does. The order after placement is in ``build/pnr/scan_chains.txt`` and the
final order in ``build/pnr/scan_chains_tree.txt``.

``scan_en`` gets its own buffer tree just before global placement, from the positions of the placement without
pins: groups of at most 24 loads along a serpentine drive a BUFx4 each, and groups of at most 16 buffers a BUFx8
each, up to one buffer at the port. The tree is marked dont_touch, because the timing-driven placement would
otherwise rebuild it as a chain of 18 levels.

Placement can take a flop far from the leaf that was planned for it, and the wire alone then breaks the 0.32 ns
slew limit at its ``SE`` pin (five flops of ``u_axi_wr``, 30 to 43 um from their leaf, in the leakage runs V1 to
V5). After detailed placement, every scan enable pin more than 20 um (``DOF_SCAN_ENABLE_REACH``) from its leaf
buffer therefore moves to the nearest leaf with room (at most 28 pins), and leaves left empty are removed
(``flow/scan_enable_regroup.tcl``). In run S9 (commit 86ec2d8) 2,138 pins moved and 8 leaves were removed, and
sign-off's electrical check passes.

The scan figures of run S9 (commit 86ec2d8) are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Scan flops
     - 15,605: the 15,515 flops of the RTL and 90 spare flops
   * - Chains
     - 5 of 976 and 11 of 975
   * - Lockup latches
     - 1 (chain 0, ``apb_clk`` to ``core_clk``); 2 from release 1.3 on, where chain 0 starts on a core flop
   * - ``scan_en`` tree
     - 4 levels, 687 leaves of at most 28 loads

Spare cells
-----------

After global placement and before the chains are stitched, ``flow/spares.tcl`` places 90 islands of 15 spare
cells on a 27 um triangular grid, with more islands where a row lies over 16 um from every island, such as the
channel between the error-line SRAMs. Detailed placement legalizes them with the design, before the clock tree and
routing. In run S9 every placed standard cell lies within 15.1 um of a spare, and the spares take 165.3 um2, 1.85%
of the standard-cell area. Their inputs are tied to the island's tie cells and their outputs are unloaded, except
the spare flops, which are tree sinks on the root-gated clock or a clock port and shift in the chains with D tied
low. The flow holds every spare and the eight revision ties of ``ID`` by name through its repairs, flavour passes
and removals, and stops when one of them is gone, changed or rewired. The mix, its reasons and the procedure of a
metal-only fix are in the Metal-only ECO document.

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
     - placement repair, detailed placement and scan enable regrouping, also copied to ``build/pnr/placed.def``
   * - ``9_cts``
     - clock tree, SRAM clocks, APB tree delay, chains in tree order, cell flavours, timing repair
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

The scripts below read the cell flavours of ``flow/vt.mk``, which make exports. Outside make, set them first::

    export DOF_VT="LVT SLVT RVT" DOF_VT_TAGS="L SL R"

To check the placed design against this floorplan, run::

    python3 scripts/check_floorplan.py [build/pnr/placed.def] [--start build/pnr/def/5_pins.def] \
        [--layout flow/layout_landscape.mk]

It checks the settings of ``flow/config.mk``, the utilization at the start of placement (52 +- 1%), the core
aspect of the layout's settings within 0.01 (1.6 for the landscape layout), the orientation, pin side and
keep-out of each macro, the edge (and half, where the layout gives one) of every port, the
layers of the supply straps, and the chains traced through the netlist of the DEF. It exits 1 on any fault,
when a file is missing, or when no flavours are given (``DOF_VT_TAGS`` or ``--flavours``).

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

Placement is timed with ideal clocks at both corners (``CORNERS = slow fast``). The figures below come from
``flow/timing.tcl`` on the placed DEF of run S9 (commit 86ec2d8).

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks, func mode)
     - Placed
   * - Worst setup slack
     - -18.4 ps
   * - Total negative slack
     - -21.0 ps
   * - Worst path
     - a scan path in placement order, into ``u_fetch.queue_c_data[898]`` (``SI``)
   * - Worst data path
     - -1.0 ps, into ``u_pack.update_source[1]``

The placed design misses setup by a little. The setup repair of the floorplan stage times with wire load models
and moves most cells to RVT (33,322 as placement starts), which the placement estimate then finds too slow on a
few paths. The clock tree stage gives every data cell its flavour again by slack before it repairs timing (see
Timing repair), and the chains are stitched again in tree order, which replaces the scan paths above. Barring RVT
until then (``DOF_VT_EARLY_RVT = 0``) met setup at placement, but the floorplan's repair then upsized about 7,700
cells, which cost hold buffers, area and leakage in the routed result (the record of the base of release 1.2), so
RVT stays allowed. In release 1.1 (run S6) the placed design missed by 57.6 ps.

Clock tree
----------

The core clock enters at the southwest corner and meets the root gate ``u_cg_root.u_icg`` (ICGx2, SLVT) first.
The gate is fixed in the first row beside the ``clk`` pin before global placement, so the tree starts at the corner
and the gate's enable logic is placed near it. Behind the root gate each unit has its local gates, and no register
is behind more than two gates. Only the reset synchronizers, the frame handshake, the configuration receiver and
the gate enables hang on ``clk`` directly.

The tree builder is given the clock ports, so it builds the tree behind every gate and balances the gated branches
against the free ones. Before it runs, every clock gate but the root gate is sized for its own registers, so that
a gate drives them without a buffer level of its own, and given the LVT flavour (``DOF_CLOCK_GATE_VT``), which
leaks about a sixth of SLVT. In run S9 (commit 86ec2d8) the 967 unit gates are sized and made LVT. The spare clock
gates clock nothing and keep their size and flavour.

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
of run S6 (release 1.1) has 3,602 um of wire, 83% of it on M6 and M7 and most of the rest pin access on M2 and
M3.

The SRAM clock pins are taken off the tree before it is built and hung on the register tree afterwards, because
the tree builder would give them a tree of their own. Each SRAM clock pin loads 25 fF, so each SRAM gets a BUFx8
(SLVT) of its own beside its pin, fed from the nearest leaf net that drives clock gates itself
(``DOF_SRAM_CLOCK_LIFT = 0``). Release 1.0 fed it one buffer level higher, so that the SRAMs were clocked about
one buffer delay before their registers, which covered most of the 50 ps of hold that a fakeram input needs.
With LVT clock gates the gated registers then came so long after the early SRAMs that the skew, which is measured
over registers and SRAMs together, nearly reached its limit (see the last step below).

In shift mode one tester clock drives both ``clk`` and ``pclk``, and the port budgets count from the mean arrival
of all registers. The APB tree comes out about 160 ps shorter than the core tree (162.9 ps at the slow corner in
run S9, commit 86ec2d8), so its read data would miss output hold in shift mode. After the tree is built, BUFx2
SLVT delay buffers go in at the ``pclk`` port one at a time until the mean insertion of the APB registers reaches
that of the core registers at the slow corner. Run S9 takes 10 of them, which leave the core tree 3.5 ps after
the APB tree at the slow corner.

Insertion and skew are measured with ``scripts/clock_tree.tcl`` at every register and SRAM clock pin, func mode,
with the 5% derate. Routed figures use the extraction of the final report. After the tree, the wires are estimated
from placement with a ``CLOCK_TREE_RC`` file that adds ``set_wire_rc -clock -layer M5`` to the platform's
``setRC.tcl``, as the clock tree stage estimates its leaves. In release 1.1 this estimate read the insertion about
55 ps later than the routed tree at SS. The routed figures of the two releases are:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Routed, release 1.2 (run S9)
     - Routed, release 1.1 (run S6)
   * - ``core_clk``, SS
     - 279.0 to 318.5 ps, skew 39.4 ps
     - 262.8 to 321.5 ps, skew 58.7 ps
   * - ``core_clk``, FF
     - 184.7 to 210.4 ps, skew 25.7 ps
     - 175.2 to 210.7 ps, skew 35.4 ps
   * - ``apb_clk``, SS
     - 306.1 to 317.4 ps, skew 11.3 ps
     - 295.3 to 312.2 ps, skew 17.0 ps

The limits are 350 ps of insertion and 80 ps of skew, and they are checked on the routed tree. The spare flops are
sinks of the tree like any register and are counted in these figures.

Each step below was judged with the same script, on the layout of its time.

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
   * - Clock gates in LVT, SRAM buffer back at the gates' level (release 1.1)
     - SRAM buffer one level above, skew 78 ps (leakage run V9)
     - 263 to 322 ps, skew 59 ps (run S6)
   * - Spare flops on the tree, power grid halo mended (release 1.2)
     - release 1.1
     - 279 to 319 ps, skew 39 ps (run S9)

Timing repair
-------------

After the tree the clock stage reads the constraints again with ``::clock_tree_built`` set, so that the port
budgets count from the mean arrival of the registers, and then repairs setup and hold at the slow and the fast
corner. ``SKIP_CTS_REPAIR_TIMING`` keeps the flow's own repair, which would run on the budgets of ideal clocks,
from running first. The stage then reads the shift constraints, repairs hold alone, and reads the functional
constraints again, because in shift mode the chains and the other paths between the two trees run under one
clock. The shift constraints are read without their case analysis on ``scan_en`` there, because the
timer passes no rising edge through a clock gate whose test enable is held at 1. The shift repair must come after
the functional one, which resizes every cell and took out the buffers that only shift mode needs (294 shift
hold misses of up to 34 ps in the other order). Global route repairs setup again in the functional mode on its
wire estimates, and hold only at the ends that miss the margin (``flow/stage_global_route.tcl``). The flow's own
repair at that stage, which ``SKIP_INCREMENTAL_REPAIR`` turns off, also pads every end that meets the margin
narrowly, which doubled the hold buffers (the record of runs H1 and H2), while the timing ECO repairs hold on the
extracted wires anyway. Hold is repaired to a margin of 5 ps (``HOLD_SLACK_MARGIN``). The fakeram inputs need
50 ps of hold by their timing views at every corner.

Before this repair, after the chains are stitched in tree order, the stage sets the threshold-voltage flavour of
the data cells by setup slack (``flow/vt.tcl``). The kit's flavours in use are listed in ``flow/vt.mk`` (LVT, SLVT
and RVT), and the first of them, LVT, gives the tap and tie cells. Every cell off the clock tree and outside the
dont-touch scan enable tree goes to RVT. The cells on the paths whose setup slack at SS is under 30 ps
(``DOF_VT_MARGIN_CTS``) are then raised one flavour at a time, RVT to LVT and LVT to SLVT, and the parasitics are
estimated again after every round. Hold repair thus sees the delays that the cells keep. A swap between flavours
keeps footprint, pins and metal, and moves no cell. Synthesis does not use RVT, and the clock gates and tree
buffers keep the flavours that the clock tree stage gave them.

With the chains in placement order, most hold buffers sat on the scan paths, where neighbours of a chain hang on
different branches of the tree and the 5% derate on about 250 ps of unshared clock path takes about 25 ps of
hold. In tree order the scan paths need few. The slower RVT cells cover much of the rest, and the shift-mode
exception below removes the capture group. Run S9 (commit 86ec2d8) has 1,668 hold buffers, against 1,493 in
release 1.1 (run S6), 2,943 in release 1.0 (run S4) and 8,009 in the S2 layout (the record of runs L1 to L4). They
are sorted below by the pin they delay (``scripts/hold_buffers.tcl``). In release 1.1 about 600 of the data group
sat before the fetch registers behind the AXI read data inputs (``u_fetch.beat_words``).

.. list-table::
   :header-rows: 1

   * - Group (pin delayed)
     - Hold buffers
   * - SRAM inputs (``sram``)
     - 533
   * - Scan inputs (``scan``)
     - 57
   * - Configuration capture in shift mode (``capture``)
     - 0
   * - Other register data inputs (``data``)
     - 793
   * - Clock gate enables (``gate``)
     - 0
   * - Output ports (``port``)
     - 0
   * - Other pins (``other``)
     - 285
   * - Total
     - 1,668

The flow's own slacks after each stage of run S9 (commit 86ec2d8) are given below, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - TNS
     - Utilization
   * - Clock tree and repair
     - 7.3 ps
     - 5.0 ps
     - 0
     - 53%
   * - Global route and repair
     - 30.4 ps
     - 7.5 ps
     - 0
     - 53%
   * - Detailed route, extracted
     - 33.3 ps
     - 7.6 ps
     - 0
     - 53%
   * - Timing ECO, extracted
     - 30.0 ps
     - 7.6 ps
     - 0
     - 53%

The hold repairs at the clock tree stage leave setup at 7.3 ps on the placement estimate. The ECO spends the
routed slack above its 30 ps margin on RVT cells. Sign-off's own figures for this layout are +33.3 ps of setup
(func, SS) and +2.3 ps of hold (shift, SS; +7.7 ps at FF in both modes). Utilization counts cells and macros over the core. The routed design has 45,965 standard
cells without taps and fill, 1,350 of them spares, and 3.03% of them are SLVT, most of them clock tree buffers.

.. list-table::
   :header-rows: 1

   * - Flavour (run S9, routed, spares included)
     - Cells
     - Leakage at SS
   * - RVT
     - 39,086
     - 0.087 mW
   * - LVT
     - 5,488
     - 0.088 mW
   * - SLVT
     - 1,391
     - 0.220 mW

The APB tree is balanced at the slow corner. Its delay buffers lose more delay at the fast corner than the
wire-laden core tree, so there the core tree ends about 19 ps after it (19.2 ps in run S9, commit 86ec2d8).
Balancing at the fast corner instead put the APB tree 25 ps late at SS, and the paths from the core into the APB
registers then needed hold buffers (run L4). The configuration crossing (``u_cfg_sync.committed`` to
``cfg_pending``) needs no hold buffers in shift mode any more, because the shift constraints drop its hold check.
While ``scan_en`` is high the capture flops shift from ``SI`` and ignore ``D``, but the kit's scan flop Liberty
has a hold arc on ``D`` without a condition, which case analysis leaves in place. The scan shift simulation
drives APB transfers while it shifts and fails if a chain is disturbed.

Routing
-------

Signals route on M2 to M7, with M1 for pin access only, and M8 and M9 carry power only. Global route ends with no
overflow. In run S6 (release 1.1) its tightest place was in the line buffer channel, just beside the mouth of
the 4 um gap between ``u_line0`` and ``u_line2`` (96% of what detailed routing can fill), and no part of the die
was above 100%. The congestion map of S9 was not examined again, but its routed picture shows the same: the 25 um
channel between the two line buffer columns, which carries the wires of all four line buffers, is the densest
area of the die.

Detailed route ends with no violations. ASAP7 has no antenna rules, and ``check_antennas`` finds nothing. Filler
and decap cells of all three flavours then fill every row, and the flow merges the GDS with KLayout. The figures
below are those of run S9 (commit 86ec2d8) after the timing ECO.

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
     - 450,000 um, 492,000 vias

The clock pin is an M5 pin 0.024 um wide on an M5 track. A 0.048 um pin off the track broke the M5 width table
and the on-track rule.

Timing ECO
----------

``make eco`` runs ``flow/eco.tcl`` on the routed database as a flow variant of its own. It reads the base run's
extraction, or sign-off's parasitics of that layout when ``DOF_ECO_SPEF_SLOW`` and ``DOF_ECO_SPEF_FAST`` name
them. It first sets the flavours of the data cells again on the routed parasitics, as the clock tree stage does,
with a margin of 30 ps (``DOF_VT_MARGIN``) and the extraction read again after every round. It then repairs only
the ends that come under that setup margin or within 4 ps of missing hold (``DOF_ECO_HOLD_MARGIN``) in the
functional mode, and then hold in shift mode, and it keeps the 30 ps as setup margin in its hold repairs. The
shift repair cannot see the functional setup paths, so the flavours are raised again after it, and the functional
hold is repaired again. The cells on a path from an input port to an output port, the ANDs of the valid and ready
outputs with the raw resets and their buffers, all get SLVT after the first flavour pass. The router times such a path
against one register's clock at the input and another's at the output, so the pass by slack can leave it too
slow. The ECO then legalizes the new cells, drops the wires of every net whose pins changed or moved, routes
them in an incremental global and detailed route, and fills the rows again. A swap between
flavours keeps footprint, pins and metal, so a cell's flavour is left out of the state that marks it changed, and
the first flavour pass runs before the incremental routing session, which would take the wires off every net of
a swapped cell. The result is written as the fill stage of the variant, whose final report and GDS replace ``build/pnr/final.def``
and ``build/pnr/final.gds``. Extraction runs only after the database is written, because
it drops the router's patches.

The ECO reads the base run's extraction for each corner. Read once without a corner, the fast corner's hold read
a few picoseconds better than sign-off's.

A repair can merge the buffer behind an input port into a gate and leave the port on a gate input, which fails
sign-off's port buffer check. Before its repairs, and again after them, the ECO therefore puts a BUFx2 back
between every functional input port and its logic where the port drives logic directly. The scan and clock
ports are left out.
The buffer stands beside the logic, so the port's wire keeps its length. Placed at the port, it cost the path
31 ps of setup. The grades have no such port, and their final DEFs are unchanged by this step.

In run S9 (commit 86ec2d8) the ECO moved 4,542 cells to RVT and met the margin after 16 rounds (38,819 RVT, 2,703
LVT and 355 SLVT cells among those it may change), and the pass after the shift repair raised 4 more cells. No
end needed a repair, so it put in no buffer, and the incremental routing session took the wires off none of the 2
nets it touched. The ECO leaves the spares and revision ties as they were, and stops if a buffer that is not a
spare drives nothing. With the first pass inside the session (commit 53bc69a), the
session had taken the wires off all 8,864 nets of the swapped cells.

Speed grades
------------

The 1.2 GHz grade (``make GRADE=1g2``) uses this floorplan unchanged: outline, macro places and halos, the frozen
pins, power grid and bump feed points, spare islands, scan chains and every flow setting are the base grade's, so its abstract
equals the base grade's (``make check-abstracts``). Only the core period differs, 833 ps against 909 ps. Synthesis
then gives a netlist of the same size (37,980 cells in S12 against 38,003 in S11, 51.9% at the start of placement in
both), and
the difference shows in the flavour pass after the clock tree and in the ECO, which raise more cells to meet the
30 ps margin. The margins (30 ps of setup for the flavour pass, 5 ps of hold at the clock tree stage, 4 ps in the
ECO) are absolute and stay as they are, because the targets after routing (+20 ps of setup, no hold miss) do not
scale with the period. The clock tree is built by the same script with the same buffers. Its mean arrival is not steered: it came
15.0 ps before the base grade's at SS in S12 and 6.3 ps before in the trial T2, whose pins the placer had chosen,
so it follows the placement, and the own check holds it within 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base grade (S11)
     - 1.2 GHz grade (S12)
   * - Setup, func, SS (sign-off)
     - +33.7 ps at 909 ps
     - +34.9 ps at 833 ps
   * - Cells by flavour after routing (own count)
     - LVT 5,606, SLVT 1,303, RVT 39,044
     - LVT 6,822, SLVT 2,016, RVT 37,269
   * - SLVT share
     - 2.84%
     - 4.37%
   * - Standard-cell leakage at SS
     - 0.391 mW
     - 0.530 mW
   * - Hold buffers
     - 1,660
     - 1,576
   * - Mean ``core_clk`` arrival, SS and FF
     - 279.2 ps, 185.5 ps
     - 264.2 ps, 175.3 ps
   * - Insertion and skew at SS (own check)
     - 279.0 to 318.5 ps, 39.4 ps
     - 268.4 to 314.3 ps, 45.9 ps
   * - Placed cells, standard-cell area
     - 45,953, 8,925 um2
     - 46,107, 8,991 um2

The worst setup path of the 1.2 GHz grade at sign-off is the vertical filter's (``u_line_buf.out_rows[11]`` to
``u_upsample.g_lane[2].part_lo[0][12]``, +34.9 ps). Every group of endpoints ends at +30.4 ps or more by the
flow's extraction (``make GRADE=1g2 path-groups``), so no macro moved and no region or useful skew was needed. The record of the grade's runs is in the runs
(The 1.2 GHz speed grade).


West-facing derivative
----------------------

A second SoC gives the block a tall slot with its NoC router on the block's west side. For it the block has a
third layout beside the two speed grades, the west-facing derivative. It is the base grade's RTL, netlist and
909 ps clock in a portrait outline of its own, with its own pins, macro arrangement, power grid, clock tree and
spare islands. Every flow setting that is not named below is the base grade's. You build it with
``make LAYOUT=west`` and any target, in ``build/west/``, and it is signed off by ``signoff/dof_west.toml`` (level
``dof_west``) against the base grade's bars. ``LAYOUT=west`` is refused with any grade but the base. The figures
below are from run S17, ``make LAYOUT=west signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit afeeb39,
unless a paragraph names another run.

Outline
~~~~~~~

The core is the base grade's turned on end. Its width is the landscape height, 183.330 um or 3,395 sites, and
its height is the landscape width rounded down to whole rows, 1,086 rows or 293.220 um. One row more (1,087)
would make a die of 55,884 um2, over the goal of 55,870 um2 in the derivative's locked limits. The settings of
each layout, with core size, aspect, channel widths, pin sides and clock corner, are in ``flow/layout_west.mk``
and ``flow/layout_landscape.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - West-facing (S17)
     - Landscape (S9)
   * - Core
     - 183.330 x 293.220 um, 53,756 um2
     - 293.382 x 183.330 um, 53,786 um2
   * - Die
     - 187.650 x 297.540 um, 55,833 um2
     - 297.702 x 187.650 um
   * - Aspect, width over height
     - 0.625
     - 1.6
   * - Taps (flow estimate)
     - 316.7 um2
     - 277 um2
   * - Utilization as placement starts (floorplan check)
     - 52.0%
     - 51.9%

The taps cost more because the portrait core has 1,086 rows against 679, and each row takes two end taps besides
one every 25 um. The macro script stops when fewer than 20 um remain between the tile buffers and the line
buffers, where the raster and the filter go, or between the error lines and the line buffers, where the dither
lanes go. S17 has 29.2 um and 36.96 um.

Macros
~~~~~~

The data enters at the northwest and leaves at the southwest. Read data comes in on the west edge's northern
half, passes the fetch and the tile buffers, the raster, the line buffers with their controller and the filter,
then the dither lanes and error lines in the south, and goes out through the packer and the AXI write master to
the west edge's southern half. The macros follow that path down the core. Lower left corners are in die
coordinates (um), from the macro placement log of S17. Every macro keeps the rules of the grades (pins on its
left edge facing a channel, halo 2 um, soft blockages in gaps under 10 um).

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 9 48

   * - Instance
     - Orient.
     - x
     - y
     - Why it is there
   * - ``u_line_buf.u_line2``
     - MY
     - 90.828
     - 211.152
     - west line buffer column, top at the north core edge, pins east into the 28 um controller channel
   * - ``u_line_buf.u_line0``
     - MY
     - 90.828
     - 123.120
     - under ``u_line2`` with a 4 um gap, pins east into the channel
   * - ``u_line_buf.u_line3``
     - R0
     - 152.172
     - 211.152
     - east column, one site clear of the east core edge, pins west into the channel
   * - ``u_line_buf.u_line1``
     - R0
     - 152.172
     - 123.120
     - under ``u_line3`` with a 4 um gap, pins west into the channel
   * - ``u_tile_buf.u_luma0``, ``u_luma1``
     - MY, R0
     - 18.160, 44.880
     - 237.360
     - first tile pair under the 16 um north strip, facing its 10 um channel
   * - ``u_tile_buf.u_luma2``, ``u_luma3``
     - MY, R0
     - 18.160, 44.880
     - 191.184
     - second pair, 4 um under the first
   * - ``u_tile_buf.u_chroma0``, ``u_chroma1``
     - MY, R0
     - 18.160, 44.880
     - 145.296
     - third pair, 4 um under the second
   * - ``u_dither.u_err_line.u_err0``
     - R0
     - 121.122
     - 2.160
     - south core edge under the line buffers, pins west to the dither lanes
   * - ``u_dither.u_err_line.u_err1``
     - MY
     - 141.912
     - 2.160
     - back to back with ``u_err0`` (4 um gap), pins east into a 10 um channel
   * - ``u_dither.u_err_line.u_err2``
     - R0
     - 168.696
     - 2.160
     - one site clear of the east core edge, pins west into the same channel

The line buffers stand against the north half of the east edge, so that the longest macros take the edge that
has no pins and the controller channel runs down the middle of the pair. The tile buffer column stands 16 um east
of the west core edge. That strip belongs to the fetch, which sits between the ``rd_*`` pins and the tile
buffers it writes. The raster and the filter share the 29.2 um between the tile buffers and the line buffers.
The error lines fill the southeast corner below the line buffers, and the dither lanes take the band of
36.96 um between them and the line buffers and the space west of ``u_err0``. The packer and the AXI write master
take the southwest quarter, under the tile buffers and next to the ``wr_*`` pins.

.. list-table::
   :header-rows: 1

   * - Channel or strip
     - West-facing (S17)
     - Landscape (S9)
   * - Line buffer controller channel (``DOF_LB_CHANNEL``)
     - 28 um
     - 25 um
   * - Tile pair channels, error line channel (``DOF_TB_CHANNEL``)
     - 10 um
     - 10 um
   * - Fetch strip
     - 16 um, between the west core edge and the tile buffers
     - 16 um, between the north core edge and the tile buffers
   * - North strip above the tile buffers
     - 16 um, under the north pins
     - none, the fetch strip lies there

Pins
~~~~

Every signal pin of the derivative is placed from a frozen list of its own, ``flow/pins_west.tsv``, which holds
the pins that the pin placer chose within their regions after global placement in run S15 (``make LAYOUT=west
freeze-pins`` writes it from a final DEF). ``DOF_PIN_FILE`` names the list, and with it empty the placer chooses
again. Each group is held to one side, or to one half of it, by ``DOF_PIN_SIDES``, which the floorplan check
reads pin by pin. A region on the west edge runs from the middle of the core's height to 10 um inside its end, and
the north region from 3 um inside the core's west end to the middle of its width, next to the clock. As for the
grades, pins on the north edge are on M5 and those on the west edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 10 36

   * - Ports
     - Edge
     - Layer
     - Pins
     - Placed in S17 (um, die coordinates)
   * - ``clk``
     - north
     - M5
     - 1
     - x 3.180, first M5 track 1 um or more from the northwest corner of the core, 0.6 um long inside the die
   * - ``rd_*``
     - west, northern half
     - M4
     - 324
     - y 148.812 to 285.324
   * - ``wr_*``
     - west, southern half
     - M4
     - 358
     - y 12.204 to 148.716
   * - ``apb_*``
     - north
     - M5
     - 81
     - x 5.196 to 93.804, all but 7 of them west of x 16.5
   * - ``frm_*``
     - north
     - M5
     - 21
     - x 7.500 to 13.356
   * - ``pclk``, ``rst_n``, ``presetn``
     - north
     - M5
     - 3
     - x 15.948, 6.828 and 7.116
   * - ``scan_out[15:0]``, ``scan_en``, ``scan_in[15:0]``
     - north
     - M5
     - 33
     - x 6.348 to 9.612, 57.516, and 91.596 to 93.612

The north edge holds 139 pins and the west edge 682, and the east and south edges have none. Along the west edge
the pins of S17 stand in this order from north to south:

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Pins
     - Count
     - y (um)
   * - ``rd_rdata``
     - 208
     - 285.324 to 216.492
   * - one each of ``rd_rid``, ``rd_rresp``, ``rd_rvalid``
     - 3
     - 208.332 to 197.004
   * - ``rd_rdata``, the other bits
     - 48
     - 159.564 to 155.052
   * - ``rd_rid``, ``rd_rlast``, ``rd_rresp``, ``rd_rready``, ``rd_arvalid``, ``rd_arsize``, ``rd_arready``,
       ``rd_arlen``, ``rd_arid``, ``rd_arburst``
     - 25
     - 154.956 to 152.652
   * - ``rd_araddr``
     - 40
     - 152.556 to 148.812
   * - ``wr_awburst``, ``wr_awid``, ``wr_awlen``, ``wr_awsize`` and ``wr_wstrb``, interleaved
     - 52
     - 148.716 to 133.452
   * - ``wr_bready``, ``wr_awvalid``, ``wr_wvalid``, ``wr_bresp``, ``wr_bvalid``
     - 5
     - 116.172 to 105.516
   * - ``wr_awaddr`` with ``wr_awready``, ``wr_wlast`` and ``wr_wready``
     - 43
     - 93.804 to 85.932
   * - ``wr_wdata``
     - 183
     - 76.236 to 19.788
   * - ``wr_bid``, ``wr_bresp``
     - 5
     - 19.596 to 19.212
   * - ``wr_wdata``, the other bits
     - 73
     - 19.116 to 12.204

Every build from the list keeps this order. Take the exact positions from the hand-off LEF or DEF of the layout
you receive.

Clock tree
~~~~~~~~~~

The core clock enters at the northwest corner. ``clk`` is an M5 pin on the north edge at x 3.180 um, and the root
gate ``u_cg_root.u_icg`` is fixed in the top row beside it, at (3.132, 295.110) um. The far corner is the
southeast, about 475 um of wire away, the same distance as the northeast corner from the landscape root. The tree
is built by the same script with the same buffers and gates, and the insertion and skew limits are the same.

.. list-table::
   :header-rows: 1

   * - Figure (routed, own check)
     - West-facing (S17)
     - Base grade (S11)
   * - ``core_clk``, SS
     - 268.8 to 305.7 ps, skew 36.9 ps
     - 279.0 to 318.5 ps, skew 39.4 ps
   * - ``core_clk``, FF
     - 171.2 to 204.6 ps, skew 33.4 ps
     - 184.9 to 210.6 ps, skew 25.7 ps
   * - Mean ``core_clk`` arrival at the flop and latch clock pins, SS and FF
     - 266.3 ps, 174.0 ps (14,935 pins)
     - 279.2 ps, 185.5 ps

The APB tree of S17 takes 7 delay buffers at ``pclk`` (10 in S9), which leave it at 275.4 to 289.0 ps at SS
(skew 13.6 ps), with the core tree 7.0 ps after it at SS and 8.4 ps at FF by the clock tree stage's estimate.

The grades hold their mean arrival within 20 ps of the base grade's record. No such target applies to the
derivative. The second SoC balances its router's clock to the block, so the mean arrival of S17 is that SoC's
reference, and the clock tree check reports it without comparing it (``CLOCK_TREE_REFERENCE = none``).

Routing
~~~~~~~

The line buffer channel carries the wires of all four line buffers, as in the grades. At the base grade's 25 um the
first global route of trial D1 (work tree of commit 7cc0d05) ended with an overflow of 3, and its tightest spot lay
in the channel beside the 4 um gap between ``u_line0`` and ``u_line2``. At 28 um there is no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - D1, channel 25 um
     - S17, channel 28 um
   * - Global route overflow
     - 3
     - 0
   * - Tightest spot, share of what detailed routing can fill
     - 104%, at (134.5, 197.2) um
     - 98%, at (134.5, 199.5) um
   * - Share of the die above 100%
     - 0.1%
     - 0.0%
   * - Global route wire
     - 564,483 um
     - 563,903 um

The 3 um came out of the band between the tile buffers and the line buffers (32.3 um in D1), since the east column
stays against the east core edge. Sign-off's setup slack moved from +34.7 ps on D1 to +35.2 ps on trial D2
(commit 0042b80), the layout of S15. Detailed route of S17 ends with no violations and 458,741 um of signal wire
in 490,481 vias.

Sign-off of S17
~~~~~~~~~~~~~~~

S17 ran the own checks (12 of 12 passed) and the whole sign-off run, 47 minutes in all, and ended in::

    SIGNOFF PASS dof_west: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run of the derivative, S15 (commit 0042b80), failed one item of the crossings check. Its chain 0
left the APB flops at ``u_rst_apb.stage1``, so the lockup latch where the chain returns to the core flops took its
data from the first stage of the ``presetn`` synchronizer. Commit 0f2b7b0 keeps a first stage off the end of its
clock's run when the chains are stitched in tree order, and commit afeeb39 does the same at placement (Scan). The
floorplan check now fails a first stage that feeds a lockup latch, and it fails the final DEF of S15. S16, a build
of 0f2b7b0, was stopped before its sign-off ended, because afeeb39 changed the layout. In S17 the placement stage
moved ``u_rst_apb.stage1`` away from the end of its clock's run in chain 0, and the crossings check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - West-facing (S17)
     - Base grade (S11)
   * - Verdict
     - PASS, 28 passed
     - PASS, 28 passed
   * - Setup, func, SS
     - +32.3 ps
     - +33.7 ps
   * - Hold, func and shift, FF
     - +6.5 ps, +6.5 ps
     - +8.0 ps, +8.0 ps
   * - Hold, func and shift, SS
     - +21.9 ps, +21.9 ps
     - +23.7 ps, +21.1 ps
   * - Port skew
     - 17 ps
     - 19 ps
   * - Cells by flavour after routing (own count)
     - LVT 5,248, SLVT 1,238, RVT 39,428
     - LVT 5,606, SLVT 1,303, RVT 39,044
   * - SLVT share
     - 2.70%
     - 2.84%
   * - Standard-cell leakage at SS (own check)
     - 0.401 mW
     - 0.391 mW
   * - Placed cells, standard-cell area
     - 45,914, 8,942 um2
     - 45,953, 8,925 um2
   * - Signal wire
     - 459 mm
     - 450 mm
   * - Router and DRC violations (114 of 570 windows)
     - 0, 0
     - 0, 0

The timing ECO of S17 moved 4,339 cells to RVT and met the 30 ps margin after 13 rounds, and put the buffer back
at ``frm_start_valid``. Power and drop are in the Concarneau-DOF power document (West-facing derivative).

What changed in the scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts of the grades were written for one outline. The derivative needed each of the following to come from
the layout's settings instead.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Landscape scripts assumed
     - Now
   * - Core size and the 1.6 aspect in the shared settings and in the floorplan check
     - core size, aspect and channel widths in each layout's settings file, read by the floorplan check
       (``--layout``)
   * - One macro arrangement
     - one macro script per layout, ``flow/macros_landscape.tcl`` and ``flow/macros_west.tcl``
   * - ``rd_*`` on the north edge and ``wr_*`` on the east edge, regions taken from the macro edges
     - pin sides and halves as ``PATTERN=SIDE[/HALF]`` in ``DOF_PIN_SIDES``, checked pin by pin by the floorplan
       check
   * - Clock pin and root gate at the southwest corner, gate in the first row
     - both at the layout's ``DOF_CLOCK_CORNER``, the gate in the bottom or top row
   * - The clock port named ``clk``
     - the port on which the constraints define ``core_clk``
   * - Bump feed points in the sign-off settings that every layout shares
     - one file per outline, ``signoff/bumps_landscape.toml`` and ``signoff/bumps_west.toml``, written by
       ``make bumps`` and compared with the power-grid stage by ``make check-bumps`` before the early and whole
       sign-off runs
   * - A mean-arrival target in the clock tree check
     - none for the derivative, whose mean is reported as its SoC's reference

Both grades rebuilt with these changes give the final DEFs of S11 and S12 unchanged.

The first trial also found a hazard in the timing ECO. A repair had merged the buffer of input port
``frm_start_valid`` into an AND2, which left the port on a gate input and failed sign-off's port buffer check.
The ECO now puts a buffer back between each functional input port and its logic where this happens (see Timing
ECO). In S17 it did so once, for ``frm_start_valid``.

To check the derivative in CI, run ``make LAYOUT=west ci-west``. It places the design, runs the floorplan check,
``floorplan-broken`` (the same check on a copy with ``rd_araddr[12]`` moved to a quarter of the die height, which
must fail with ``pin rd_araddr[12] is on the west edge outside its north half``), the early sign-off run and the
flavour check. There is no bench of its own, because the function is the base grade's.
