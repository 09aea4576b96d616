Spare flops on each clock tree: the 1.2 GHz grade's layout S36 and its revision B
===================================================================================

Revision B of the 1.2 GHz grade on S31 (run S34) missed two limits that S22 had met on the layout of release 1.4:
scan chain 1 crossed between the clock trees at a MONO flop without a lockup latch, and a later-clocked
``out_chroma`` register at the end of a scan chain stood 59.0 ps after the mean clock arrival, over the port skew
limit of 41.65 ps (``mono.rst``). This record follows both to their causes, the flow and stage changes that
remove them, and the sign-off runs S36 and S37 of the results.

Cause of the crossing
---------------------

Each island's spare flop hangs on the clock of its nearest functional flop. On S31 that gave one spare flop to the
``pclk`` tree (island 023) against 89 on the core tree, where the base grade's S30 had 5 and the derivative's S32
had 3, since the register file's flops stand in a small area and the islands near it lay nearer core flops.
Revision B adds two APB registers (``u_regs.mono`` and ``u_cfg_sync.committed[296]``), so the second took a core
tree flop and its chain passed from ``clk`` to ``pclk`` and back there.

The flow now keeps at least three spare flops on each clock port's tree (``DOF_SPARE_TREE_FLOPS``, commit b763473).
A tree short of them takes the flops of the islands nearest its own flops from a tree that keeps its minimum. In the
1.2 GHz grade the flops of islands 024 and 003 moved to ``pclk``, 1.9 and 4.5 um from a ``pclk`` flop. The base
grade and the derivative already had three or more, and ``make gds`` built their final DEFs byte-equal to those of
S30 (0bef5c39ce11) and S32 (efe890652f7f). The 1.2 GHz grade's new layout is that of run S36 (final DEF
a52bf8324d29), built by ``make GRADE=1g2 gds`` in 6 min 41 s with four threads.

S36: the 1.2 GHz grade's new layout
-----------------------------------

``signoff run signoff/dof_1g2.toml -j 12 --record`` with ``make ir-map``, and the own checks (``make GRADE=1g2
own-checks``) beside it:

.. list-table::
   :header-rows: 1

   * - Figure
     - S31 (before)
     - S36
   * - Sign-off
     - SIGNOFF PASS, 28 passed (48 min)
     - SIGNOFF PASS, 28 passed (45 min)
   * - Setup at SS (func)
     - +32.9 ps, +106.8 ps on ``rst_n`` to ``wr_bready``
     - +34.9 ps, +94.6 ps on ``rst_n`` to ``wr_bready``
   * - Hold: func SS, shift SS, FF
     - +17.3, +11.8, +3.9 ps
     - +20.4, +5.1, +2.1 ps
   * - Clock skew (sign-off), port skew
     - 51.0 ps; 12.5 ps on ``core_clk``, 13.2 ps on ``scan_clk``
     - 58.1 ps; 15.2 ps on ``core_clk``, 19.6 ps on ``scan_clk``
   * - Clock tree at SS, FF (own check)
     - 272.9 to 318.5 ps, skew 45.6 ps; mean 271.1 ps (-14.0), 184.8 ps at FF (-5.1)
     - 264.0 to 309.1 ps, skew 45.1 ps; mean 270.9 ps (-14.2), 179.7 ps at FF (-10.2)
   * - Own checks
     - 12 of 12
     - 12 of 12
   * - Hold buffers
     - 1,413
     - 1,051
   * - Synthesized, placed cells
     - 38,049; 45,861
     - 38,049; 45,511
   * - SLVT share, leakage at SS
     - 3.79%, 0.437 mW
     - 3.82%, 0.432 mW
   * - Drop at full load, at 1.25 x
     - 1.24% (VDD), 1.55%
     - 1.24% (VDD), 1.55%

The bench, the gate-level runs and the mutants (29 of 30, 18 of 20) are as in S31. Hold at FF fell from +3.9 to
+2.1 ps and in shift mode at SS from +11.8 to +5.1 ps; both stay above 0 ps. The two moved flops changed the
placement from the spare stage on, so every figure above comes from a new placement and tree.

``make GRADE=1g2 handoff`` wrote and checked every view of S36, with the stand-alone SDC's worst slacks equal to
sign-off's (setup +34.9 ps, hold +20.4 ps in func at SS, +5.1 ps in shift at SS and +2.1 ps at FF), and
``make check-abstracts`` passed on the LEFs of S30 and S36.

Revision B's stage on S36
-------------------------

Each run below is ``make GRADE=1g2 metal-eco ECO=mono`` on S36 with four threads, judged by the stage's own
timing (func mode at SS) and by the clock arrivals that OpenSTA read on its result.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Stage
     - Result
   * - M4
     - as at commit b763473: a later clock's buffer estimated at 25 ps at SS, port registers allowed
     - setup +12.8 ps at the end, on the clock gate enables of ``u_axi_wr``; ``u_axi_wr.room`` (+19.5 ps after
       round 1) was clocked later and its buffer added 52.3 ps against the 25 ps estimated, so the ``wdata_q``
       registers that it feeds fell to +15.0 ps and were clocked later in turn, 53 to 59 ps after the mean arrival
       of 271.3 ps: those drive ``wr_wdata`` and would break the port skew. The later clocks added 37 to 96 ps at
       SS.
   * - M5
     - the rules of M6, and a register under 20 ps whose worst path passes no spare cell but a base net that the
       ECO loaded gets a spare buffer near that net's driver for those loads instead of a later clock
     - +20.4 ps on S36, with ``room`` unloaded to +20.4 ps; on the base grade's S30 the rule unloaded
       ``_04513_`` (the core reset synchronizer's output) and ``_08308_``, and the stage stood at +17.2 ps after
       its fourth round against S33's +22.0 ps, so it was stopped there and not kept
   * - M6
     - no later clock on a register that launches to an output port or captures from an input port in either
       mode, and a later clock's buffer estimated at 60 ps at SS (commit 9b49da8)
     - +19.4 ps, ``u_axi_wr.room`` at +19.5 ps with no later clock; no port register behind a later clock;
       the base grade's and the derivative's revision B built byte-equal to S33 (078fbee45d2c) and S35
       (5f297f0ec00a)

In M4 and M6 ``u_axi_wr.room`` fell from +32.3 ps to +19.5 ps in the patch's own round, because the patch takes the
core reset for the dither unit's MONO register from ``_08248_``, a copy of the reset tree that feeds ``room``, and
the wire to island 046 raised that net from 11.0 to 15.8 fF.

M6 is revision B of S36:

.. list-table::
   :header-rows: 1

   * - Figure
     - S34's stage (on S31)
     - M6 (on S36)
   * - MONO twins (staging, committed, pending, active, frame-start copy)
     - ``spare_014`` (core tree), ``023``, ``025``, ``026``, ``047`` flops
     - ``spare_023``, ``024`` (both ``pclk``), ``025``, ``026``, ``047`` flops
   * - Spares: patch logic, flops and buffer trees
     - 105
     - 104
   * - Spares: later clock, hold delay, slew
     - 8, 17, 1
     - 9, 23, 1
   * - Revision ties
     - bits 0 and 1 to island 023
     - bits 0 and 1 to island 023
   * - Rounds, nets rerouted
     - 4, 262
     - 3, 274
   * - Setup at SS before, after (the stage's extraction)
     - +30.0, +18.7 ps
     - +29.9, +19.4 ps
   * - Hold at FF before, after
     - +4.1, +4.1 ps
     - +4.5, +3.5 ps
   * - Final check
     - 17,897 points equal
     - 17,897 points equal
   * - Final DEF (sha256)
     - acef7ad37eae
     - eaa6605a8a64
   * - Stage time
     - 9.1 min
     - 7.4 min

The own checks of M6 (``make GRADE=1g2 own-checks ECO=mono``) passed 10 of 12 before the drop map: the floorplan
check now passes, with no scan chain crossing between the trees, and the clock tree at SS fails as in every
layout of revision B (264.4 to 368.8 ps, skew 104.4 ps, against 371.3 and 98.3 ps in S34). The clock tree at FF
passes (175.9 to 231.5 ps, skew 55.6 ps).

S37: revision B of the 1.2 GHz grade on S36
-------------------------------------------

``signoff run signoff/dof_1g2_mono.toml -j 12 --record`` with ``make ir-map`` on M6's layout took 47 min and
passed the whole sign-off run::

  SIGNOFF PASS dof_1g2_mono: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S34 (on S31)
     - S37 (on S36)
   * - Sign-off
     - SIGNOFF OPEN, 28 passed; port skew pending
     - SIGNOFF PASS, 29 passed
   * - Setup at SS (func)
     - +25.8 ps
     - +27.0 ps, +94.6 ps on ``rst_n`` to ``wr_bready``
   * - Hold: func SS, shift SS, FF
     - +12.1, +11.1, +3.3 ps
     - +14.5, +3.4, +1.3 ps
   * - Port skew at SS
     - 59.0 ps on ``core_clk`` (limit 41.65 ps)
     - 15.1 ps on ``core_clk``, 6.6 ps on ``apb_clk``, 21.2 ps on ``scan_clk``
   * - Clock skew (sign-off), clock slew at TT
     - 91.7 ps
     - 88.4 ps; 51.6 ps against 60 ps
   * - Own checks
     - 10 of 12 (clock tree at SS, floorplan)
     - 11 of 12 (clock tree at SS: 264.4 to 368.8 ps, skew 104.4 ps)
   * - Idle, 4K60, leakage at SS
     - 6.8%, 14.9%, 0.436 mW
     - 6.7%, 14.8%, 0.432 mW
   * - Drop at full load, at 1.25 x
     - 1.24%, 1.55%
     - 1.24%, 1.55%

The bench (12 runs with revision B's patch, ``core_reset`` and ``apb_reset`` among them), the gate-level runs on
the synthesized and the final netlist (24 of 24) and the mutants (29 of 30, 18 of 20) pass. The worst port
register on ``core_clk`` is ``u_frame_ctrl.tag[0]``, 15.1 ps after the mean arrival, and none of the 740 port
registers of that clock is behind a later clock. Hold fell in shift mode at SS from +5.1 to +3.4 ps and at FF
from +2.1 to +1.3 ps against S36, where the stage's delay cells and later clocks stand; both stay above 0 ps.

``make GRADE=1g2 handoff ECO=mono`` wrote and checked revision B's views, with the stand-alone SDC's worst slacks
equal to sign-off's (hold +1.3 ps at FF and +3.4 ps in shift at SS), and its spare inventory marks 139 of the
1,350 spares used (137 cells and the two ties of revision bits 0 and 1).

Revision B stays not signed off on this layout too, because the own clock-tree check at SS fails: the later
clocks put the lanes' ``out_chroma`` registers at up to 368.8 ps against the 350 ps insertion limit, with
104.4 ps of skew against 80 ps.

Clean checkout
--------------

A fresh clone of commit 2a2621c with an empty build folder ran ``make GRADE=1g2 eco-layout ECO=mono`` in 20 min
28 s. ``make eco-base`` found revision A's final DEF equal to a52bf8324d29 of ``eco/mono/base_defs.tsv``, and the
stage wrote revision B's DEF byte-equal to that of S37 (eaa6605a8a64).
