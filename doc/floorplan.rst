Concarneau-DOF floorplan
========================

The block is a 1.6:1 rectangle that starts placement at 52% utilization, cells and macros over the core. The
line buffers stand in two columns at the west, the tile buffers in three pairs under the fetch at the north and
the error line on the south edge under the dither lanes. The clock enters at the southwest corner, AXI read on
the north edge, AXI write on the east edge, and APB with the frame handshake on the south edge near the clock.
Every flop is a scan flop on one of 16 chains. The layout scripts are in ``flow/`` and take their positions from
the outline, so the floorplan follows the netlist until RTL freeze. The figures below are from the netlist in
which some units are still stand-ins (15,108 flops).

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
     - 1 um from the southwest corner of the core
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
tracks and share the layer with signals, which route on M1 to M7.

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
     - 1.6
     - 10.0
     - horizontal straps
   * - M9
     - 1.6
     - 25.0
     - a VDD and a VSS strap 1.8 um either side of each bump column

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um,
because the default arrays break the rule deck's via spacing. M8 and M9 get a resistance of 8.4 and 8.9
mohm a square in ``flow/set_rc.tcl``, since the platform gives them none and the drop analysis then stops.

Flip-chip bumps stand on a 50 um checkerboard centred on the core, VDD and VSS alternating (12 of each). Each
bump feeds the M9 strap of its net under its 20 um pad. The flow writes those points to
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
in. A chain that would end on a synchronizer's first stage (named ``stage1``, or with its data from a port or
another clock) swaps its last flop with the nearest one that is not.

``scan_en`` gets its own buffer tree just before global placement, from the positions of the placement without
pins: groups of at most 24 loads along a serpentine drive a BUFx4 each, and groups of at most 16 buffers a BUFx8
each, up to one buffer at the port. The tree is marked dont_touch, because the timing-driven placement would
otherwise rebuild it as a chain of 18 levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Scan flops
     - 15,108, all flops
   * - Chains
     - 4 of 945 and 12 of 944
   * - Lockup latches
     - 1 (chain 0, ``apb_clk`` to ``core_clk``)
   * - ``scan_en`` tree
     - 4 levels of 730, 46, 3 and 1 buffers, at most 24 loads a net

Flow and files
--------------

The flow runs from the project root with ``make floorplan`` and ``make place``. The hooks in
``flow/config.mk`` write a DEF after each stage to ``build/pnr/def/``, because sign-off reads DEF.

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
     - global placement
   * - ``7_scan_stitch``
     - chain stitching
   * - ``8_detail_place``
     - placement repair and detailed placement, also copied to ``build/pnr/placed.def``
   * - ``9_cts``
     - trial clock tree

The flow also writes ``build/pnr/outline.txt`` (the derivation above) and ``build/pnr/scan_chains.txt``.

To check the placed design against this floorplan, run::

    python3 scripts/check_floorplan.py [build/pnr/placed.def] [--start build/pnr/def/5_pins.def]

It checks the settings of ``flow/config.mk``, the utilization at the start of placement (52 +- 1%), the core
aspect (1.6 +- 0.01), the orientation, pin side and keep-out of each macro, the edge of every port, the
layers of the supply straps, and the chains traced through the netlist of the DEF. It exits 1 on any fault,
or when a file is missing.

To draw the placed design and to time it at one corner, run::

    QT_QPA_PLATFORM=offscreen DOF_DEF=build/pnr/placed.def DOF_IMAGE=build/pnr/placed.png \
        openroad -no_init -exit flow/image.tcl
    DOF_DEF=build/pnr/placed.def DOF_SDC=constraints/dof_func.sdc DOF_FLOW=flow DOF_CORNER=SS \
        openroad -no_init -threads 4 -exit flow/timing.tcl

Set ``DOF_TREE=1`` to time a DEF with a clock tree with propagated clocks.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks, func mode)
     - Placed
   * - Worst setup slack
     - -12.8 ps
   * - Total negative slack
     - -23.3 ps
   * - Failing endpoints
     - 2
   * - Worst path
     - ``u_frame_ctrl.cfg_active[25]`` to ``u_upsample.g_lane[2].product[3][16]``

The worst paths are the upsample coefficient multiplies. A coefficient leaves the active configuration in the
frame control, passes about 165 ps of tap selection in the filter, and then a partial product select, nine full
adders and two majority gates before the product register. Registering the selected coefficients inside the
filter, where they stay constant through a frame, takes the selection and the wire from the frame control off
these paths. Placement alone moves this slack by about 20 ps from one netlist to the next.

Trial clock tree
----------------

The trial tree is the tree builder's own, with SLVT buffers, every clock gate moved to SLVT, clock wires
estimated on M5, and no timing repair. It is not yet the planned trunk from ``u_cg_root`` on M7 and M6.

.. list-table::
   :header-rows: 1

   * - Figure (``core_clk``, 5% derate)
     - SS
     - FF
   * - Insertion at the registers
     - 296 to 376 ps
     - 204 to 269 ps
   * - Skew
     - 80 ps
     - 65 ps
   * - Worst setup slack
     - -64.4 ps
     - 149.8 ps
   * - Worst hold slack (before hold repair)
     - -60.0 ps
     - -50.8 ps

Insertion misses the 350 ps cap by 26 ps at the slow corner, at the fetch registers under the north edge, the
farthest point from the clock pin. The placer puts ``u_cg_root`` in the middle of the core, 110 ps down the tree
from the pin, and five buffer levels follow it. The enable of ``u_cg_root`` comes from registers at the leaves of
its own tree, so its gating check sees 268 ps of skew, though it still meets with 365 ps to spare. The worst setup
paths after the tree are the upsample multiplies above, which also lose 66 ps to skew because the frame control
registers sit on a late branch. The trunk from the root gate is the next step.
