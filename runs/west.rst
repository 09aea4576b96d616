The west-facing derivative
==========================

The derivative ``dof_west`` is the base grade's RTL, netlist and 909 ps clock in a second SoC's slot: a portrait
outline beside a NoC router on the block's west side, with both AXI masters on the west edge and the clock at the
northwest corner. ``make LAYOUT=west`` builds it into ``build/west/`` from the base grade's netlist, and its
sign-off configuration is ``signoff/dof_west.toml``. The runs below laid it out, found what the landscape
scripts had assumed, closed it and signed it off.

What the landscape scripts assumed
----------------------------------

The flow of release 1.3 had one outline, and several scripts carried it in their numbers or their logic. Each now
reads the layout's settings file (``flow/layout_landscape.mk`` or ``flow/layout_west.mk``) or its own macro
script, and a build of each grade still gives the final DEF of its release.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - Landscape assumption
     - Now
   * - Core size (``flow/config.mk``)
     - 293.382 x 183.330 um, aspect 1.6
     - per layout, with its aspect; the west core is 183.330 x 293.220 um (1,086 rows), aspect 0.625
   * - Macro arrangement (``flow/macro_place.tcl``)
     - line buffers in two columns at the west, tile buffers in a row under the north strip, error lines on the
       south edge
     - one arrangement script per layout (``flow/macros_landscape.tcl``, ``flow/macros_west.tcl``); halo, row
       snapping and soft blockages stay shared
   * - Channel widths (``flow/config.mk``)
     - 25 um for the line buffers, 10 um for tile buffer pairs
     - per layout; 28 um for the west line buffers (run D2)
   * - Pin regions (``flow/io_pins.tcl``)
     - ``rd_*`` over the fetch on the north edge, ``wr_*`` on the east edge, control pins on the south edge,
       each range taken from macro positions
     - sides and halves from the layout's ``DOF_PIN_SIDES``; groups on the clock corner's edge take the half
       next to the clock
   * - Clock pin and root gate (``flow/io_pins.tcl``, ``flow/root_gate.tcl``, ``flow/stage_io_pins.tcl``)
     - clock pin found by the name ``clk``, at the southwest corner on the south edge, root gate in the bottom
       row
     - clock port taken from the constraints (the source of ``core_clk``), placed at the layout's
       ``DOF_CLOCK_CORNER``, root gate in that corner's row
   * - Frozen pin list (``flow/pins.tsv``)
     - the only list
     - each layout its own; the derivative's ``flow/pins_west.tsv`` is written from S15
   * - Bump feed points (sign-off settings)
     - in the settings that every configuration includes
     - one file per outline (``signoff/bumps_landscape.toml``, ``signoff/bumps_west.toml``) written by
       ``make bumps`` from the power-grid stage and checked against it
   * - Floorplan check (``scripts/check_floorplan.py``)
     - pin sides, aspect 1.6 and the southwest clock corner in the script
     - read from the layout's settings, with halves of an edge
   * - Clock-tree check (``scripts/clock_tree.tcl``)
     - any layout at 909 ps was taken as the base grade
     - the derivative has no arrival reference and says so; its mean is reported for its SoC

The power grid script and the spare, scan and clock tree scripts needed no change: the bump grid is centred on
the core at a 50 um pitch, which gives 4 x 6 bumps on the portrait core, the spare lattice and the scan bands
follow the core box, and the tree is built from the fixed root.

Trial
-----

Run D1 is the flow of commit 7cc0d05 with the first west arrangement (``flow/macros_west.tcl``): line buffers
in two columns against the north half of the east edge around a 25 um channel, the tile buffers as a column of
three pairs under a 16 um north strip and 16 um in from the west edge, and the error lines in the southeast
corner. The worst setup path of each group at SS at the clock tree stage, with wires estimated from placement
(``make LAYOUT=west path-groups PATH_GROUPS_STAGE=cts``):

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Group
     - Slack (ps)
     - Worst path and cause
   * - Dither error carry
     - +24.2
     - ``u_dither.g_window[1].window[31]`` to ``u_dither.g_lane[1].u_lane.rest_c[9]``: the error adder ripple
   * - Vertical filter
     - +17.1
     - ``u_line_buf.out_rows[17]`` to ``u_upsample.g_lane[2].part_hi[0][11]``: the tap products
   * - Packing crossbar
     - +91.0
     - ``u_pack.update_step[17]`` to ``u_pack.row_base[67]``
   * - Fetch unpack
     - **-0.0**
     - ``u_fetch.state[3]`` to ``u_fetch.row_y[30]``: the row address adder (24 cells), with the launch clock at
       329.5 ps and the capture clock at 276.5 ps, 53 ps of skew between two fetch flops on different leaves
   * - Line and tile buffers
     - +85.4
     - ``u_line_buf.pos[3]`` to ``u_line_buf.out_rows[0]``
   * - Skew and raster
     - +20.9
     - ``u_fetch.slot_filled[0]`` to ``u_raster.rd_slot[1]``
   * - AXI write
     - +64.4
     - ``u_pack.read_slot[2]`` to ``u_axi_wr.wdata_q[219]``
   * - SRAM inputs
     - +57.2
     - ``u_line_buf.write_left[0]`` to ``addr_in[7]`` of ``u_line_buf.u_line2``
   * - Input ports
     - +60.9
     - ``rd_arready`` to ``u_fetch.bursts_c_count[4]``

After the tree's repair the flow read +5.6 ps at SS with 1,190 hold buffers, and the clock-tree check with
estimated wires gave 325.7 to 452.1 ps of insertion (the base grade's tree at the same stage: 386.3 to 495.2 ps).
Global route overflowed by 3 at its first pass, all in the line buffer channel beside the 4 um gap between
``u_line0`` and ``u_line2`` (104% of what detailed routing can fill at the tightest spot), and the repair's
incremental passes cleared it. Detailed routing ended with no violation. After the ECO the flow's extraction gave
+30.0 ps of setup and +9.5 ps of hold, and the own clock-tree check 255.9 to 310.9 ps at SS, a skew of 55.0 ps.

``signoff run signoff/dof_west.toml --only slack,electrical`` then passed timing (setup +34.7 ps, hold +7.3 ps) and
failed one item: ``frm_start_valid`` met an AND2 with no buffer between, because the tree stage's repair had merged
the port's input buffer into the gate that it drove. The ECO now puts a buffer back between a functional input
port and its logic, beside the logic, before its own repairs (``flow/eco.tcl``); at the port, the long wire
behind it cost the path 31 ps. The grades have no such port, and their final DEFs are unchanged.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - Change
     - Gain
   * - D1
     - 7cc0d05, then 37d246f
     - first west arrangement, as above; then the port buffer put back in the ECO
     - sign-off setup +34.7 ps, hold +7.3 ps, electrical passes; first global route overflow 3, line buffer
       channel at 104%
   * - D2
     - 0042b80
     - line buffer channel 28 um instead of 25 (``DOF_LB_CHANNEL`` in ``flow/layout_west.mk``), the columns 3 um
       further west
     - first global route without overflow, tightest spot 98%; clock tree stage +25.2 ps in the fetch group
       (the fetch flops fell on closer leaves); sign-off setup +35.2 ps, hold +7.0 ps; own clock check 271.6 to
       305.3 ps, skew 33.8 ps at SS. This is the layout of the clean run S15.

Every target stood met after D2, so no further attempt was made. The fetch strip was the other dense area in D1
(93.6% in its hottest window); in D2 it averaged 39.1% of its tracks, 87.4% at the 95th percentile, and was
left at 16 um.

Congestion at global route
--------------------------

``make LAYOUT=west congestion-map`` draws the share of the tracks on M2 to M7 that the router's guides take in
each 0.57 um GCell, the worse of the two directions, from blue (none) to red (all). It counts every guide box,
pin access included, against all tracks, without the router's layer adjustments, so it reads higher than the
router's own usage. On the layout of the clean run S17 (D2's regions were within 0.6 points of these):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Mean share
     - 95th percentile
   * - Write master staging and packer (x 2 to 60, y 2 to 95 um)
     - 32.2%
     - 71.0%
   * - Fetch strip (x 2 to 18, y 145 to 280 um)
     - 39.7%
     - 87.4%
   * - Line buffer channel (x 127 to 155, y 123 to 295 um)
     - 34.7%
     - 87.4%
   * - Raster and filter (x 62 to 94, y 100 to 230 um)
     - 25.5%
     - 73.7%
   * - Dither lanes (x 60 to 120, y 40 to 120 um)
     - 19.1%
     - 62.8%

The hottest 5.7 um window is in the line buffer channel at 97.5%, beside the gap between the two west columns'
macros, as in the grades. The write master's 512-bit burst staging converges on the southern half of the west
edge, where the 358 ``wr_*`` pins enter: its area is busy but nowhere near full, and no window there is among the
ten hottest. The router's own report for S17: no overflow, total usage 13.1%, tightest spot 98% at (134.5, 199.5)
um in the line buffer channel.

.. image:: congestion_west.png
   :width: 400

S15: the first clean run, failed
--------------------------------

Run S15 is ``make LAYOUT=west signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0042b80 with an empty
build folder, beside the locked limits. Its final DEF is byte for byte D2's (sha256 25fa7f92d3c0), and its pins,
which the pin placer chose, are the ones that ``flow/pins_west.tsv`` now holds. All 12 own checks passed, and the
whole sign-off run ended after 53 minutes in::

    FAIL  crossings    5 of 6 items passed, 132 s
            fail reset/rst_n: presetn to u_rst_apb.stage1: stage 1 of 2 (u_rst_apb.stage1) must feed one flip-flop
            of its own clock and nothing else, and feeds scan_lockup_0_tree_0, u_rst_apb.stage2
    SIGNOFF FAIL dof_west (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Chain 0 starts on a core flop, runs through the APB flops and passes back to the core flops through a lockup latch.
In the tree order of S15 the last APB flop before that latch was ``u_rst_apb.stage1``, the first stage of the APB
reset synchronizer, so the latch loaded the synchronizer's first stage. The stitching kept a first stage off the
end of a chain only, and its name pattern missed synthesis's cell suffix (``stage1$_DFF_P_``); the floorplan check
had the same gap. Commit 0f2b7b0 swaps a first stage that ends its clock's run with the nearest earlier flop of its
clock that is no first stage, takes the suffix, and makes the floorplan check fail a first stage that feeds a
lockup latch. That check fails on S15's final DEF and passes on the rebuilt layout; the grades' final DEFs are
unchanged, because no first stage ends a run in them.

S16 is the same command in a fresh clone of 0f2b7b0. Its flow and own checks ended (flow setup +30.0 ps and
hold +7.1 ps, no overflow, no routing violation, 12 own checks passed), but CI on the same commit then failed the
floorplan check on the placed design: the placement stage's stitching still let chain 0 pass from
``u_rst_apb.stage1`` to its lockup latch, which the tree order mended later. Commit afeeb39 applies the same rule
at the placement stage; it changes the derivative's final DEF and not the grades', so S16 was stopped during its
sign-off run.

S17: the clean run
------------------

Run S17 is ``make LAYOUT=west signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit afeeb39 with an empty
build folder, beside the locked limits. It synthesized the base grade's netlist, built the derivative into
``build/west/`` (final DEF sha256 96091ce64acc, the same as a development build of the commit), ran the own checks
(8 minutes) and the whole sign-off run of ``signoff/dof_west.toml`` (twelve threads), 47 minutes in all, and
ended in::

    PASS  crossings    6 of 6 items passed, 104 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  clocks       13 of 13 items passed, 482 s
    PASS  drc          3 of 3 items passed, 1285 s
    PASS  gatesim      24 of 24 items passed, 1402 s
    PASS  power        4 of 4 items passed, 1979 s
    PASS  ir           2 of 2 items passed, 2134 s
    SIGNOFF PASS dof_west: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed (own checks: 12 of 12 passed). ``runs/signoff.csv`` holds the 24 figures that S17
recorded under ``dof_west``.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure (S17)
     - West-facing derivative
     - Target
   * - Setup, func, SS (sign-off)
     - +32.3 ps (``scan_in[0]`` to a scan input of ``u_pack.slot_data[88]``)
     - +20 ps
   * - Hold (sign-off)
     - +21.9 ps at SS in both modes, +6.5 ps at FF in both modes (``spare_075_flop`` to a scan input of
       ``u_line_buf.gather_low[182]``)
     - 0 ps
   * - SLVT share (own check)
     - 2.70%
     - 32%
   * - Standard-cell leakage at SS, full-load window (own check)
     - 0.401 mW: LVT 0.098, SLVT 0.217, RVT 0.086
     - 0.75 mW
   * - Hold buffers (``make LAYOUT=west layout-figures``)
     - 1,668: 457 at SRAM pins, 769 on data paths, 46 on scan paths, 396 others
     - 2,000
   * - Clock insertion and skew at SS, func (own check)
     - 268.8 to 305.7 ps, skew 36.9 ps (171.2 to 204.6 ps, skew 33.4 ps at FF)
     - 350 ps, 80 ps
   * - Mean ``core_clk`` arrival (own checks, sign-off's measure), the second SoC's reference
     - 266.3 ps at SS, 174.0 ps at FF
     - none
   * - Port skew (sign-off)
     - 16.9 ps on ``core_clk`` at SS
     - 45.5 ps
   * - Idle and 4K60 standard-cell power (own checks)
     - 6.7% (1.257 of 18.627 mW) and 14.8% (2.765 of 18.627 mW), no SRAM enable in idle
     - 15% and 30%
   * - Power at the workload, drop (sign-off)
     - 118.3 mW; 1.10% on VDD and 1.12% on VSS (own map: 1.40% at 1.25 times the load)
     - none; 2.4% (3% at 1.25 x)
   * - Flops behind clock gates
     - 99.12%
     - 95%
   * - Scan
     - 15,604 flops in 16 chains of 976 and 975, shift clean
     - 16 balanced chains
   * - Spares
     - every cell within 14.9 um of an island, 1.83% of the cell area
     - 20 um, 1% to 3%
   * - Outline and size
     - core 183.330 x 293.220 um, die 55,833 um2, 52.0% at the start of placement; 38,003 synthesized cells,
       45,914 placed, 8,942 um2 of standard cells, 459 mm of wire
     - die within 55,870 um2
   * - Throughput
     - 3,876 pixels per 1,000 cycles on the 8K120-paced workload
     - 3,620

Against the base grade's S11 on the landscape outline, the derivative keeps the same netlist and meets every
target with similar margins: setup +32.3 against +33.7 ps, leakage 0.401 against 0.391 mW, skew 36.9 against 39.4
ps, and the drop 1.12% against 1.12%. Its worst setup path is now a scan input's functional-mode path into the
packer at the southwest, and the worst hold the usual scan shift into a line buffer's gather register. Its pictures
are ``routed_west.png`` and ``ir_map_west.png``.

.. image:: routed_west.png
   :width: 300
