The 1.2 GHz speed grade
=======================

The 1.2 GHz grade is the RTL of release 1.2 laid out at a core period of 833 ps in the outline, pins, layers and
bump-facing M8/M9 grid of the base grade. ``make GRADE=1g2`` builds it into ``build/1g2/`` with the same flow,
constraints and settings as the base grade. Only the core period differs, which the grade file gives once
(``signoff/grade_1g2.toml``), and which the constraints, the bench and the power runs read from there. The runs
below found what the flow of release 1.2 lacked at 833 ps, and then built and signed off the grade.

Trial at 833 ps
---------------

Run T1 is the flow of commit 6df2141, unchanged but for the period, through the clock tree stage. Timing is at SS
with wires estimated from placement and the tree built (``make path-groups PATH_GROUPS_STAGE=cts``). The flavour
pass had then taken every data cell to RVT and raised the cells on paths under 30 ps to LVT, and to SLVT where
LVT was not enough, in 19 rounds.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Group
     - Slack (ps)
     - Worst path and cause
   * - Dither error carry
     - +21.7
     - ``u_skew.lane_x`` to ``u_dither.g_lane[2].u_lane.rest_c[9]``: the ripple of ten full adders that adds the
       weighted errors of the row above, which the flavour pass raised to LVT and SLVT until it met
   * - Vertical filter
     - +9.1
     - ``u_line_buf.out_rows`` to ``u_upsample.g_lane[3].part_lo[2][11]``: the tap products of the four-row filter,
       the last group that the flavour pass was still raising when its rounds ended
   * - Packing crossbar
     - +59.4
     - ``scan_in[2]`` to a scan input of ``u_pack.slot_data``; the crossbar's own paths have more slack
   * - Fetch unpack
     - +15.8
     - ``u_fetch.mul_c`` to ``u_fetch.row_c[30]``: the chroma row address product
   * - SRAM inputs
     - +106.8
     - ``u_fetch.queue_c_rd`` to the data input of a tile buffer
   * - SRAM outputs
     - +319.5
     - ``rd_out`` of a line buffer to ``u_line_buf.next_word``
   * - Input ports
     - **-141.5**
     - ``scan_in[0]`` to ``u_rst_apb.stage1``: the only failing path (below)
   * - Output ports
     - +47.1
     - ``rst_n`` through the reset AND to ``wr_bready``

Every group of core paths met at the clock tree stage, within the margin that the flavour pass aims at, so the
flavour pass alone closes 833 ps on this RTL. It needed 1,662 SLVT data cells (4.2% of the data cells; 4,209 SLVT
cells with the clock tree's buffers and gates), and the standard cells leaked 0.627 mW at SS, with wires estimated
and before the hold buffers and fill of routing.

The one failing path is a constraint case, not a slow path. In functional mode the scan inputs are timed against
``core_clk`` with the frame handshake's budget of 455 ps, counted from the mean clock arrival (about 350 ps at that
stage). Chain 0 began with the APB flops, here the first stage of the APB reset synchronizer, so the path from
``scan_in[0]`` crosses from ``core_clk`` to ``apb_clk`` and falls under the crossing's bound of one core period.
That leaves 833 - 455 - 350 = 28 ps from the port to the flop, and the shift hold buffers that the APB flop's
later clock needs (three cells, 119 ps) broke it. At 909 ps the same path had +37.8 ps in release 1.2, whose worst
hold, +2.3 ps in shift at SS, was the same port's path into the same chain head.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - Change
     - Gain
   * - T1
     - 6df2141
     - none (the flow of release 1.2 at 833 ps, to the clock tree stage)
     - core paths +9.1 ps, port path -141.5 ps, as above
   * - T2
     - 1e9db19
     - every chain starts on a core flop, with the APB flops behind a lockup latch
       (``flow/scan_order.tcl``); the flavour names and the shift constraints read from one place each, which
       leave the layout unchanged
     - clock tree stage: worst +4.9 ps overall, the scan input paths now end on core flops; routed and after the
       ECO: setup +30.1 ps and hold +9.3 ps by the flow's extraction, every group at +30 ps or more; sign-off's
       timing and layout groups passed (setup +32.8 ps, hold +7.5 ps). But the pin placer had put 583 of the 821
       signal pins elsewhere than in the base grade, so the abstracts differed.
   * - T3
     - 6492397
     - every signal pin placed from a frozen list of the base grade's pins (run S11), in both grades
       (``flow/pins.tsv``); the base grade's final DEF stays equal to S11's
     - the grade's pins and M8/M9 straps equal the base grade's; setup +30.1 ps and hold +7.8 ps by the flow's
       extraction; this is the layout of the clean run S12

Clean run S12
-------------

Run S12 is ``make GRADE=1g2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6492397 with an empty build
folder, beside the locked limits. It built the grade from synthesis to the ECO'd GDS, ran the own checks, the
whole sign-off run of ``signoff/dof_1g2.toml`` and the IR map, and took 55 minutes (own checks 11, sign-off 40). Sign-off passed every group::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  clocks       13 of 13 items passed, 619 s
    PASS  drc          3 of 3 items passed, 1553 s
    PASS  mutants      2 of 2 items passed, 1620 s
    PASS  gatesim      24 of 24 items passed, 1709 s
    PASS  power        4 of 4 items passed, 2232 s
    PASS  ir           2 of 2 items passed, 2395 s
    SIGNOFF PASS dof_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and so did every own check (own checks: 12 of 12 passed). ``runs/signoff.csv`` holds the 24 figures that S12
recorded for ``dof_1g2``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (S12)
     - 1.2 GHz grade
     - Target
   * - Setup, func, SS (sign-off)
     - +34.9 ps (``u_line_buf.out_rows[11]`` to ``u_upsample.g_lane[2].part_lo[0][12]``)
     - +20 ps
   * - Hold, func and shift, SS and FF (sign-off)
     - func +23.7 and shift +12.1 ps at SS, +7.4 ps at FF in both modes
     - 0 ps
   * - Cells by flavour after the ECO (``make GRADE=1g2 layout-figures``)
     - LVT 6,822, SLVT 2,016, RVT 37,269 (46,107 with spares, hold buffers and clock tree)
     -
   * - SLVT share (own check)
     - 4.37%
     - 32%
   * - Standard-cell leakage at SS, full-load window (own check)
     - 0.530 mW: LVT 0.120, SLVT 0.328, RVT 0.082
     - 0.75 mW
   * - Hold buffers (``make GRADE=1g2 layout-figures``)
     - 1,576: 610 at SRAM pins, 722 on data paths, 47 on scan paths, 197 others
     - 2,000
   * - Clock insertion and skew at SS, func (own check)
     - 268.4 to 314.3 ps, skew 45.9 ps
     - 350 ps, 80 ps
   * - Mean ``core_clk`` arrival (own checks, sign-off's measure)
     - 264.2 ps at SS (-15.0 ps from S11's 279.2), 175.3 ps at FF (-10.2 ps from 185.5)
     - within 20 ps
   * - Idle and 4K60 standard-cell power (own checks, scaled to 82.9% and 10.35% busy)
     - 7.3% (1.437 of 19.804 mW) and 15.3% (3.031 of 19.804 mW), no SRAM enable in idle
     - 15% and 30%
   * - Sign-off's clock skew, port skew (limit 41.6 ps), power at the workload, drop
     - 52.9 ps; 12.7 ps on ``core_clk`` ports at SS (23.9 ps on ``scan_clk`` in shift, whose limit is 500 ps); 130.4 mW (macros
       111.4 mW); 1.30% on VDD and 1.35% on VSS (own map: 1.69% at 1.25 times the load)
     - 80 ps; 41.6 ps; none; 2.4% (3% at 1.25 x)
   * - Flops behind clock gates
     - 99.12%
     - 95%
   * - Scan
     - 15,605 flops in 16 chains, shift clean
     - 16 balanced chains
   * - Spares
     - every cell within 15.4 um of an island, 1.84% of the cell area
     - 20 um, 1% to 3%

The slack of each group of endpoints at SS on the final layout, by the flow's extraction
(``make GRADE=1g2 path-groups``):

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Group
     - Slack (ps)
     - Worst path
   * - Dither error carry
     - +31.4
     - ``u_dither.g_lane[0].u_lane.err_c[0]`` to ``u_dither.g_lane[1].u_lane.rest_c[8]``
   * - Vertical filter
     - +30.9
     - ``u_line_buf.out_rows[10]`` to ``u_upsample.g_lane[1].part_lo[1][11]``
   * - Packing crossbar
     - +46.3
     - ``u_pack.addr_base[0]`` to ``u_pack.addr_low[16]``
   * - Fetch unpack
     - +31.6
     - ``rd_arready`` to ``u_fetch.bursts_c_count[4]``
   * - Line and tile buffers
     - +31.4
     - ``u_line_buf.pos[2]`` to ``u_line_buf.out_rows[49]``
   * - Skew and raster
     - +32.1
     - ``u_frame_ctrl.cfg_active[160]`` to ``u_raster.group_last[11]``
   * - AXI write
     - +33.1
     - ``wr_wready`` to ``u_axi_wr.wdata_q[145]``
   * - Control
     - +34.5
     - ``frm_done_ready`` to ``u_frame_ctrl.holdoff[4]``
   * - SRAM inputs
     - +30.4
     - ``u_fetch.queue_y_rd[0]`` to ``wd_in[3]`` of ``u_tile_buf.u_luma1``
   * - SRAM outputs
     - +281.9
     - ``rd_out[211]`` of ``u_line_buf.u_line0`` to ``u_line_buf.next_word[0][211]``
   * - Input ports
     - +31.6
     - ``rd_arready`` to ``u_fetch.bursts_c_count[4]``
   * - Output ports
     - +51.1
     - ``rst_n`` to ``wr_awvalid``

Every group ends within a few picoseconds above the flavour pass's 30 ps aim, so the flavour pass and the ECO
closed the grade without useful skew, sizing beyond the repair's own, a moved macro or an RTL change. The
mean clock arrival is 15.0 ps before the base grade's at SS, against 6.3 ps in T2: with the pins frozen the
placement, and with it the tree, differs from T2's, and the same tree script with the same buffers gives a mean
within the 20 ps target but with only 5 ps to spare. The figure is the sign-off helper's mean of the register
clock pins on the flow's extraction, which counts the registers behind the gates and is not the own check's
insertion range of the tree's sinks; on its own extraction sign-off's clocks check gives 263.0 ps at SS and
174.8 ps at FF.

Cells and leakage by flavour
----------------------------

Against the base grade (S11, own checks and ``make layout-figures``), the flavour pass raised more cells at
833 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base grade (S11)
     - 1.2 GHz grade (S12)
   * - LVT cells, leakage at SS
     - 5,606, 0.101 mW
     - 6,822, 0.120 mW
   * - SLVT cells, leakage at SS
     - 1,303, 0.205 mW
     - 2,016, 0.328 mW
   * - RVT cells, leakage at SS
     - 39,044, 0.085 mW
     - 37,269, 0.082 mW
   * - Standard-cell leakage, full-load window
     - 0.391 mW
     - 0.530 mW (limit 0.75)
   * - SLVT share
     - 2.84%
     - 4.37% (limit 32%)
   * - Hold buffers
     - 1,660
     - 1,576 (limit 2,000)

An SLVT cell leaks about 9 times an LVT cell here (0.16 against 0.018 uW on average in the full-load window), so
the 713 further SLVT cells carry 0.12 mW of the grade's 0.14 mW of extra leakage. The ceiling of 0.75 mW leaves
0.22 mW, room for about 1,350 more SLVT cells of the same mix.

The picture of the grade's final layout (S12) is ``routed_1g2.png``; the floorplan, macros, pins and power grid
are the base grade's, and ``make check-abstracts`` found the two hand-off abstracts equal (outline 297.702 x
187.65 um, 823 pin names with their shapes, 13 OBS layers, and the 61 M8 and 88 M9 shapes of the supply pins that face the
bumps, compared one by one; log of ``make check-abstracts`` on the hand-off LEFs of the S12 build and of a base
build of the same commit).

.. image:: routed_1g2.png
   :width: 600

The metal-only ECO trial on this layout is run E2 (Metal-only ECO trial).
