Hold buffers at global route and the port path of the 1.2 GHz grade
===================================================================

The layouts of the done count's mend missed two targets that the layouts of release 1.4 had met. S27 (base
grade) had 2,051 hold buffers and S28 (1.2 GHz grade) 2,238, against at most 2,000, and S28's port path from
``rst_n`` through its AND gate to ``wr_bready`` ended at +16.7 ps of setup at SS, against +20 ps. Runs H1 and H2
looked for the causes. Each ran from the clock tree stage of a copy of the S27, S28 or S29 build folder with four
threads and seed 1, and the figures below are the flow's own, from the extraction of the final layout.

Cause of the hold buffers
-------------------------

The flow logs of S27 to S29 count the hold buffers that each repair put in:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock tree stage
     - Global route stage
     - Failing ends at global route
     - Timing ECO
   * - S27, base grade
     - 960
     - 1,091
     - 42
     - 0
   * - S28, 1.2 GHz grade
     - 1,398
     - 840
     - 11
     - 0
   * - S29, derivative
     - 917
     - 700
     - 44
     - 0

At global route the stock flow runs its own repair with the hold margin of 5 ps, and the router's repair pads
every end that meets that margin narrowly, not only the failing ones. In S28 the 11 failing ends were mended
after 71 buffers, and the repair went on to 840::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -2.746 |  -4.344 | u_line_buf.u_line2.u_macro/wd_in[214]
            2 |      11 |      71 |            0 |    +0.0% |   4.030 |   0.000 | u_regs.coef_p0\[14\]$_DFFE_PP_/D
            5 |      14 |      88 |            0 |    +0.0% |   5.343 |   0.000 | u_pack.slot_data\[2800\]$_DFFE_PP_/SI
        final |     306 |     840 |            0 |    +0.2% |   8.357 |   0.000 | u_cfg_sync.cfg_pending\[241\]$_DFFE_PP_/SI

Which ends get padded depends on the placement, so the count moved by some 400 between the layouts of release
1.4 and those of the mend, although the flow was the same. The timing ECO repairs hold on the extracted wires
anyway, so padding at global route buys nothing that sign-off sees.

Cause of the port path
----------------------

The timing ECO sets every cell's flavour by setup slack and left the 11 cells of S28's ``rst_n`` to ``wr_bready``
path in RVT. Its own report ended at +30.0 ps, while the extraction of the same layout read in OpenSTA gave
+13.5 ps on that path and sign-off +16.7 ps. The path runs from the south edge to the east edge, some 390 um,
and both ends count from the mean clock arrival. OpenSTA takes both budgets from one reference register
(``u_fetch.queue_y_beat[0]``), so the clock cancels. The router, read on the same layout and parasitics, took
the input's budget from a register at 293.0 ps and the output's from one at 248.1 ps, and read -31.3 ps::

    293.0  293.0   clock network delay (propagated)
    100.0  393.0 v input external delay
                 ...
   -410.0  644.1   output external delay
                   1054.1 ^ u_pack.slot_data[3751]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           -31.3   slack (VIOLATED)

The router's slack of such a path thus depends on which registers it picks, and the assignment by slack cannot
judge it.

H1: hold at the missed ends, the port paths in SLVT (kept)
----------------------------------------------------------

The stage's own hook now runs the global route repair with ``-hold_missed_only`` (commit 4a8fbb0), and the timing
ECO gives the fastest flavour to every cell on a path from an input port to an output port: the ANDs of the
valid and ready outputs with the raw resets, and their buffers (27 cells in the base grade, 30 in the 1.2 GHz
grade and 20 in the derivative).

.. list-table::
   :header-rows: 1

   * - Figure
     - S27, base grade
     - H1, base grade
     - S28, 1.2 GHz grade
     - H1, 1.2 GHz grade
     - S29, derivative
     - H1, derivative
   * - Hold buffers at the clock tree, global route, ECO
     - 960, 1,091, 0
     - 960, 51, 0
     - 1,398, 840, 0
     - 1,398, 14, 1
     - 917, 700, 0
     - 917, 65, 2
   * - Hold buffers in the final layout
     - 2,051
     - 1,011
     - 2,238
     - 1,413
     - 1,617
     - 984
   * - Standard cells placed
     - 46,197
     - 45,157
     - 46,686
     - 45,861
     - 45,992
     - 45,359
   * - ``rst_n`` to ``wr_bready``, setup at SS
     - +70.5 ps
     - +171.5 ps
     - +13.5 ps
     - +105.1 ps
     - +146.1 ps
     - +216.7 ps
   * - Worst setup at SS, hold at FF (func)
     - +30.2, +6.5 ps
     - +30.3, +5.4 ps
     - +13.5, +6.1 ps
     - +30.1, +4.1 ps
     - +30.1, +6.5 ps
     - +30.1, +3.8 ps

The hold buffers that remain mend real misses. The largest groups (``make hold-buffer-registers``) delay the AXI
read data into ``u_fetch.beat_words`` (447, 460 and 448) and the write data of line buffer 2 (178, 203 and 183),
whose input budget and macro pins need them at FF.

The worst ``rst_n`` path to a handshake output now has +105.1 ps in the 1.2 GHz grade (``wr_bready``), and the
hold buffers fell by a third to a half. Hold at FF in the functional mode lost 0.9 to 2.7 ps and stays positive.

H2: delay cells for hold repair (not kept)
------------------------------------------

H1 with the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the flow's dont-use list bars with every other
``*xp*`` cell, freed for the repairs at the clock tree, global route and ECO. The hold buffers fell to 644 in
the base grade and 955 in the 1.2 GHz grade, and the standard cells to 44,817 and 45,510, some 350 fewer than in
H1. But the repair also turned 611 and 711 existing cells into delay cells, among them 210 input port buffers, 140
to 174 output port buffers and the rebuffers of setup paths. The hold work then hides in cells that the count
does not see, and weak drivers stand at the output ports. H1 meets the target by half without this, so H2 was not
kept.

Sign-off of the layouts
-----------------------

The layouts of H1 were built again with the committed flow (commit 4a8fbb0), from the clock tree stage of the
trial folders, and their final DEFs gave the same hold buffers and port slacks. They are the layouts of runs S30
(base grade), S31 (1.2 GHz grade) and S32 (derivative), on which revision B is made (``mono.rst``). Each
sign-off run is ``signoff run signoff/NAME.toml -j 12 --record`` with ``make ir-map``, and the own checks
(``make own-checks``) ran beside another layout's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - S30, base grade
     - S31, 1.2 GHz grade
     - S32, derivative
   * - Final DEF (sha256)
     - 0bef5c39ce11
     - 6b18430068f9
     - efe890652f7f
   * - Sign-off
     - SIGNOFF PASS, 28 passed (56 min)
     - SIGNOFF PASS, 28 passed (48 min)
     - SIGNOFF PASS, 28 passed (42 min)
   * - Setup at SS (func)
     - +34.4 ps at 909 ps
     - +32.9 ps at 833 ps, +106.8 ps on ``rst_n`` to ``wr_bready``
     - +27.5 ps at 909 ps
   * - Hold: func SS, shift SS, FF
     - +14.8, +6.5, +4.4 ps
     - +17.3, +11.8, +3.9 ps
     - +5.9, +6.1, +1.9 ps
   * - Clock skew (sign-off), port skew
     - 61.2 ps; 16.2 ps on ``core_clk``, 26.4 ps on ``scan_clk``
     - 51.0 ps; 12.5 ps on ``core_clk``, 13.2 ps on ``scan_clk``
     - 45.6 ps; 20.7 ps on ``core_clk``, 20.8 ps on ``scan_clk``
   * - Own checks
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Hold buffers
     - 1,011
     - 1,413
     - 984
   * - Synthesized, placed cells
     - 37,930; 45,157
     - 38,049; 45,861
     - 37,930; 45,359

Against S27, hold at SS fell from +20.9 to +14.8 ps in the functional mode and from +14.3 to +6.5 ps in shift
mode (``apb_psel`` to ``u_regs.commit_ok``), because the padding at global route had covered those ends. The
derivative lost more: against S29 its hold at SS fell from +20.0 to +5.9 ps (func) and from +20.5 to +6.1 ps
(shift), and at FF from +7.1 to +1.9 ps. Every figure stays above the limit of 0 ps, and the hold margin of the
timing ECO (4 ps on the flow's extraction) is what keeps them there.

``make handoff`` wrote and checked every view of S30, S31 and S32, with the stand-alone SDC's worst slacks equal
to sign-off's in both modes at both corners (setup +34.4, +32.9 and +27.5 ps, hold +4.4, +3.9 and +1.9 ps), and
``make check-abstracts`` passed on the two grades' LEFs.

