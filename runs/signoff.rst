Whole sign-off runs
===================

S1: first whole run
-------------------

The first whole ``signoff run signoff/dof.toml`` ran on the routed design of commit 74d659d (12 threads, 47
minutes). 26 checks passed, five had nothing to judge, and three failed::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.3184 % (at most 2.4), 20.9 mV at clkbuf_5_7__f__08242_ (209.574, 171.45)
          fail drop/VSS: 2.5092 % (at most 2.4), 15.8 mV at clkbuf_4_1__f__08242_ (192.24, 131.22)
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for dof: run once with --record, and commit it

Main figures of S1:

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
   * - Setup slack, func, SS
     - +27.6 ps
   * - Hold slack, worst (shift, SS)
     - +0.5 ps
   * - Hold slack, func, FF
     - +3.8 ps
   * - Clock latency, skew (sign-off's figures)
     - 288 ps, 55 ps
   * - Clock-pin slew at TT
     - 27.7 ps (limit 60)
   * - Port skew
     - 26 ps
   * - Power at the workload, SS
     - 120.9 mW, of which macros 101.7 mW
   * - Static drop at that power
     - 3.32% VDD, 2.51% VSS (limit 2.4%)
   * - Placed cells, utilization
     - 50,549, 54.1%
   * - Wire length
     - 436 mm on M2 to M7
   * - Mutants
     - 28 of 30 and 18 of 20 caught
   * - Lines, branches
     - 100%, 100%

Causes and fixes:

- The scan stitching had wired each ``scan_out`` port to the output of the gate that holds it at 0 in
  functional mode. Each port now has a buffer of its own.
- The drop is highest at the clock buffers of the north-east, 37 um from the nearest VDD bump. The power-only
  layers carried 1.6 um straps, a pair every 10 um on M8 and every 25 um on M9, so each bump fed one strap. They
  now carry 2 um straps (the layers' maximum), a pair every 6 um on M8 and every 6.25 um on M9, and each bump
  feeds the three straps of its net under its pad.
- The record is written by the next whole run with ``--record``.

DRC ran on 114 of the die's 570 windows, drawn by the command. 91,734 markers lie in 14 rules that stock ASAP7
blocks also break, and are not judged. LVS traced the GDS's metal and vias to the cells' pins, since the kit has
no LVS deck. The macros' power and timing views are typical only, so power, drop and the paths that touch a
macro are estimates.

S2: whole run after the fixes
-----------------------------

The second whole run, with ``--record``, ran on the routed design of commit 95cdae5 (12 threads, 50 minutes) and
ended in ``SIGNOFF PASS dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Its
figures are in ``runs/signoff.csv``, which later runs are held to.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Setup slack, func, SS
     - +27.6 ps
     - +68.2 ps
   * - Hold slack, worst
     - +0.5 ps (shift, SS)
     - +4.7 ps (func and shift, FF)
   * - Clock latency, skew
     - 288 ps, 55 ps
     - 261 ps, 32 ps
   * - Clock-pin slew at TT
     - 27.7 ps
     - 23.4 ps
   * - Port skew
     - 26 ps
     - 15 ps
   * - Power at the workload, SS
     - 120.9 mW
     - 121.1 mW (macros 101.7 mW)
   * - Static drop, VDD and VSS
     - 3.32%, 2.51%
     - 1.46%, 0.96% (limit 2.4%)
   * - Electrical items
     - 12 of 13
     - 13 of 13
   * - Placed cells, utilization
     - 50,549, 54.1%
     - 51,104, 54.2%
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The drop fell by more than half with the wider straps and the feeds under each pad. The setup slack moved with
the new placement of the same netlist. ``ir_map.png`` shows the worst drop per 1 um bin at full load, VDD on the
left and VSS on the right, on one colour scale up to 9.2 mV (``make ir-map``).

The project's own checks on the same design: SLVT share 5.97% of cells, 99.16% of flops behind a clock gate,
core_clk insertion 266 to 297 ps and skew 31 ps at SS (175 to 203 ps, 28 ps at FF) from the sign-off parasitics,
the scan shift through all 16 chains of the final netlist clean, the floorplan check clean, and no control output
unknown after reset in the four-state run.

S3: the clean make signoff
--------------------------

S3 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 91f721a with ``build/`` linked to an
empty folder, twelve threads for the sign-off run and four for the flow. It rebuilt synthesis, the layout with
the chains in clock tree order and the earlier SRAM clocks (the L3 layout of ``hold.rst``), and the timing ECO,
then ran the own checks, the whole sign-off run and the IR map, in 68 minutes: 21 for the flow and the own
checks, 43 for the sign-off run. The sign-off run ended in::

    SIGNOFF PASS dof: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the fresh clone had no locked limits beside it, and ``record`` because the
run wrote ``runs/signoff.csv`` afresh. The target itself failed, because the own checks of the power ratios left
no result file::

    check          figure                                                   limit                                  verdict
    slvt_share     7.34%                                                    32%                                    PASS
    clock_gating   99.16%                                                   95%                                    PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output  no control output unknown after reset  PASS
    scan_shift     15515 flops in 16 chains                                 16 chains shift clean                  PASS
    clock_tree_ss  234.1 to 294.7 ps, skew 60.5 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    clock_tree_ff  159.0 to 202.9 ps, skew 43.9 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    power_idle     no result                                                -                                      FAIL
    power_4k60     no result                                                -                                      FAIL
    ir_map         VDD 1.63%, VSS 0.97%                                     2.4% of 630 mV per rail                PASS
    floorplan      pass                                                     no fault                               PASS
    own checks: 8 of 10 passed

The power runs themselves passed (idle 10.9%, 4K60 18.5% of full load, in ``build/power/final/power_ratio.log``),
but that commit's power rules wrote no result file for the table. The power rules now write them beside their log,
and the sign-off target copies them. The make of the own checks also laid the design out a second time, because
the floorplan stamp read the netlist before synthesis wrote it (fixed in 765787e).

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Setup slack, func, SS
     - +68.2 ps
     - +55.1 ps
   * - Hold slack, func and shift, FF
     - +4.7 ps, +4.7 ps
     - +5.9 ps, +8.2 ps
   * - Clock latency, skew
     - 261 ps, 32 ps
     - 261 ps, 45 ps
   * - Clock-pin slew at TT
     - 23.4 ps
     - 52.6 ps (lockup latch)
   * - Power at the workload, SS
     - 121.1 mW
     - 120.8 mW (macros 101.7 mW)
   * - Static drop, VDD and VSS
     - 1.46%, 0.96%
     - 1.63%, 0.96%
   * - Placed cells, utilization
     - 51,104, 54.2%
     - 45,412, 53.4%
   * - Standard-cell area
     - 9,367 um2
     - 8,898 um2
   * - Wire length
     - 436 mm
     - 449 mm
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The clock-pin slew of 52.6 ps (limit 60) was at the lockup latch, which the second stitching had left at its
old place, about 90 um from the leaf net of its new clock. Commit e918c0c moves it beside that flop, where the
flow's extraction gives it 18 to 20 ps. The worst VDD drop rose from 9.2 to 10.3 mV, at a clock tree buffer
near the north edge (229.0, 171.5); the cause of the rise was not examined. DRC ran on the die's windows drawn by the command, with 123,902 markers in the rules
that stock ASAP7 blocks also break, which are not judged.

S4: the clean make signoff of the release layout
------------------------------------------------

S4 is ``make signoff`` in a fresh clone of commit 9ddd92f beside the locked limits, with ``build/`` linked to an
empty folder. The first invocation passed ``SIGNOFF_FLAGS="--release --record"`` and built the layout and ran the
own checks in 18 minutes, but the command refuses the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second invocation, ``SIGNOFF_FLAGS=--record`` in the same clone, found every stage up to date, ran the own
checks again (2 minutes) and the whole sign-off run (40 minutes, twelve threads), which ended in::

    SIGNOFF PASS dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the target ended with every own check passing::

    check          figure                                                   limit                                  verdict
    slvt_share     6.97%                                                    32%                                    PASS
    clock_gating   99.16%                                                   95%                                    PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output  no control output unknown after reset  PASS
    scan_shift     15515 flops in 16 chains                                 16 chains shift clean                  PASS
    clock_tree_ss  233.1 to 293.9 ps, skew 60.8 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    clock_tree_ff  157.8 to 201.3 ps, skew 43.4 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    power_idle     10.9% (2.305 of 21.149 mW), no SRAM enable               15% of full load, no SRAM enable       PASS
    power_4k60     18.5% (3.917 of 21.149 mW)                               30% of full load                       PASS
    ir_map         VDD 1.64%, VSS 1.29%                                     2.4% of 630 mV per rail                PASS
    floorplan      15515 scan flops                                         no fault                               PASS
    own checks: 10 of 10 passed

``runs/signoff.csv`` holds the figures that S4 recorded (commit efe97e9).

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
     - S4
   * - Setup slack, func, SS
     - +68.2 ps
     - +55.1 ps
     - +47.9 ps
   * - Hold slack, func and shift, FF
     - +4.7 ps, +4.7 ps
     - +5.9 ps, +8.2 ps
     - +5.6 ps, +5.6 ps
   * - Clock latency, skew
     - 261 ps, 32 ps
     - 261 ps, 45 ps
     - 261 ps, 31 ps
   * - Clock-pin slew at TT
     - 23.4 ps
     - 52.6 ps
     - 23.9 ps
   * - Port skew
     - 15 ps
     - 17 ps
     - 16 ps
   * - Power at the workload, SS
     - 121.1 mW
     - 120.8 mW
     - 120.8 mW (macros 101.7 mW)
   * - Static drop, VDD and VSS
     - 1.46%, 0.96%
     - 1.63%, 0.96%
     - 1.64%, 1.29%
   * - Placed cells, utilization
     - 51,104, 54.2%
     - 45,412, 53.4%
     - 45,442, 53.4%
   * - Standard-cell area
     - 9,367 um2
     - 8,898 um2
     - 8,899 um2
   * - Wire length
     - 436 mm
     - 449 mm
     - 449 mm
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

With the lockup latch beside its clock flop, the clock-pin slew is back at 23.9 ps. The worst VSS drop moved to
a fetch register north of the centre (192.4, 160.4) at 8.1 mV; its cause was not examined. Both rails stay
under the 3% limit at 1.25 times full-load power (2.05% and 1.61%). DRC ran on the windows drawn by the
command, with 123,831 markers in the rules that stock ASAP7 blocks also break, which are not judged.

Hand-off and CI of the release layout
-------------------------------------

``make handoff`` in the S4 clone, after S4, wrote and checked every view in 5 minutes 19 seconds (178 seconds for
the views and their checks, the rest in compressing the activity files). Each mode's stand-alone SDC, read at
each corner into a fresh timer session with the hand-off netlist, SPEF and Liberty, matched every object, left no
endpoint unconstrained, and gave sign-off's worst slacks::

    mode   corner check   hand-off ps  sign-off ps  diff ps
    func   SS     setup        47.883       47.883   +0.000  ok
    func   SS     hold         24.384       24.384   +0.000  ok
    func   FF     setup       207.669      207.669   +0.000  ok
    func   FF     hold          5.619        5.619   +0.000  ok
    shift  SS     setup      4788.048     4788.048   +0.000  ok
    shift  SS     hold         12.758       12.759   -0.001  ok
    shift  FF     setup      4879.915     4879.915   +0.000  ok
    shift  FF     hold          5.619        5.619   +0.000  ok

The fast Liberty model's clock-to-output lies below the slow one's at all 399 outputs (221.6 to 353.2 ps against
353.2 to 590.3 ps at the smallest load). ``.ci/run`` in a fresh clone of 9ddd92f beside the locked limits, with an
empty ``HOME``, passed in 9 minutes 22 seconds.

S5: the release run
-------------------

S5 is ``signoff run signoff/dof.toml --release -j 12 --out build/signoff-release`` in the S4 clone, after it took
commit efe97e9 with the figures that S4 recorded, on the layout that S4 built. The command takes no ``--only`` at
a release and compares the figures with the record. It ran for 41 minutes and ended in::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending, so release 1.0 is commit efe97e9 with the layout of S4.

S6: the clean make signoff of release 1.1
-----------------------------------------

S6 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6603ced beside the locked limits, with
``build/`` linked to an empty folder. It rebuilt the layout, ran the own checks (12 minutes) and the whole sign-off
run (53 minutes, twelve threads), 69 minutes in all, and ended in::

    SIGNOFF PASS dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing::

    check          figure                                                   limit                                  verdict
    slvt_share     3.38%                                                    32%                                    PASS
    clock_gating   99.16%                                                   95%                                    PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output  no control output unknown after reset  PASS
    scan_shift     15515 flops in 16 chains                                 16 chains shift clean                  PASS
    clock_tree_ss  262.8 to 321.5 ps, skew 58.7 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    clock_tree_ff  175.2 to 210.7 ps, skew 35.4 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    power_idle     7.0% (1.279 of 18.329 mW), no SRAM enable                15% of full load, no SRAM enable       PASS
    power_4k60     14.9% (2.740 of 18.329 mW)                               30% of full load                       PASS
    ir_map         1.48% on VDD at full load, 1.86% at 1.25 x               3% at 1.25 x full load                 PASS
    floorplan      15515 scan flops                                         no fault                               PASS
    own checks: 10 of 10 passed

Two earlier clean runs were stopped. One on commit eaf84a6 was stopped in its flow when a development build of the
same commit failed the own clock tree check (95.1 ps of skew with RVT clock gates, run V7), and one on commit
53bc69a was stopped in its sign-off run, after its own checks had passed, when the ECO was found to reroute 8,864
nets (the leakage record). ``runs/signoff.csv`` now holds the figures that S6
recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (release 1.0)
     - S6 (release 1.1)
   * - Setup slack, func, SS
     - +47.9 ps
     - +30.6 ps
   * - Hold slack, func and shift, FF
     - +5.6 ps, +5.6 ps
     - +9.1 ps, +9.1 ps
   * - Hold slack, func and shift, SS
     - +24.4 ps, +12.8 ps
     - +31.3 ps, +21.0 ps
   * - Clock latency, skew
     - 261 ps, 31 ps
     - 285 ps, 37 ps
   * - Clock-pin slew at TT
     - 23.9 ps
     - 26.8 ps
   * - Port skew
     - 16 ps
     - 17 ps
   * - Power at the workload, SS
     - 120.8 mW (macros 101.7 mW)
     - 118.0 mW (macros 101.7 mW)
   * - Static drop, VDD and VSS
     - 1.64%, 1.29%
     - 1.48%, 1.01%
   * - Placed cells, utilization
     - 45,442, 53.4%
     - 44,438, 53.1%
   * - Standard-cell area
     - 8,899 um2
     - 8,754 um2
   * - Wire length
     - 449 mm
     - 446 mm
   * - Timing exceptions, excepted endpoints
     - 9, 618
     - 10, 914
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The new exception is the shift-mode hold exception on the configuration capture register (296 endpoints). The
worst VDD drop is at a clock tree leaf buffer near the north edge (216.9, 171.5) and the worst VSS drop at a clock
buffer of the error line near the south edge (191.8, 24.3).

``make handoff`` in the S6 clone, after S6, wrote and checked every view in 5 minutes 33 seconds. Each mode's
stand-alone SDC, read at each corner into a fresh timer session, matched every object, left no endpoint
unconstrained, and gave sign-off's worst slacks::

    mode   corner check   hand-off ps  sign-off ps  diff ps
    func   SS     setup        30.620       30.620   +0.000  ok
    func   SS     hold         31.304       31.304   +0.000  ok
    func   FF     setup       193.659      193.659   +0.000  ok
    func   FF     hold          9.142        9.142   +0.000  ok
    shift  SS     setup      4723.984     4723.984   +0.000  ok
    shift  SS     hold         20.965       20.965   +0.000  ok
    shift  FF     setup      4862.115     4862.115   +0.000  ok
    shift  FF     hold          9.142        9.142   +0.000  ok

The fast Liberty model's clock-to-output lies below the slow one's at all 399 outputs (234.9 to 327.6 ps against
398.1 to 576.2 ps at the smallest load). ``.ci/run`` in a fresh clone of 2f83f07 (6603ced with the make target of
the clock-load test added), with an empty ``HOME``, passed in 11 minutes 23 seconds while S6 ran beside it.

S7: the release run of 1.1
--------------------------

S7 is ``signoff run signoff/dof.toml --release -j 12 --out build/signoff-release`` in the S6 clone, after it took
commit 7953288 with the figures that S6 recorded, on the layout that S6 built (``make -n gds`` found nothing to
do). It ran for 50 minutes and ended in::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending, so release 1.1 is commit 7953288 with the layout of S6.

S8: the first clean make signoff of release 1.2
-----------------------------------------------

S8 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f10a375, the base with the spare islands
and the revision ties. Every own check and every sign-off check passed but the drop::

    FAIL  ir           1 of 2 items passed, 2362 s
            fail drop/VDD: 2.8713 % (at most 2.4), 18.1 mV at clkbuf_5_5__f__08242_ (171.126, 171.45)
    SIGNOFF FAIL dof (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rail at y = 171.45 um had no via to M5 over the tile buffers, because it lay 0.01 um inside the macro grid's
halo (the record of the base of release 1.2). Commit 86ec2d8 narrows that halo above and below the macros to
1.9 um.

S9: the clean make signoff of release 1.2
-----------------------------------------

S9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 86ec2d8 beside the locked limits, with
``build/`` linked to an empty folder. It rebuilt the layout, ran the own checks (10 minutes) and the whole sign-off
run (40 minutes, twelve threads), 53 minutes in all, and ended in::

    SIGNOFF PASS dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing, the spare check among them::

    check          figure                                                   limit                                  verdict
    slvt_share     3.03%                                                    32%                                    PASS
    clock_gating   99.11%                                                   95%                                    PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output  no control output unknown after reset  PASS
    scan_shift     15605 flops in 16 chains                                 16 chains shift clean                  PASS
    clock_tree_ss  279.0 to 318.5 ps, skew 39.4 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    clock_tree_ff  184.7 to 210.4 ps, skew 25.7 ps                          insertion <= 350 ps, skew <= 80 ps     PASS
    power_idle     6.6% (1.233 of 18.660 mW), no SRAM enable                15% of full load, no SRAM enable       PASS
    power_4k60     14.7% (2.743 of 18.660 mW)                               30% of full load                       PASS
    ir_map         1.12% on VDD at full load, 1.40% at 1.25 x               3% at 1.25 x full load                 PASS
    floorplan      15605 scan flops                                         no fault                               PASS
    spare_cells    worst distance 15.1 um and spare area 1.85%              20 um and 1% to 3%                     PASS
    own checks: 11 of 11 passed

The floorplan check of S9 is that of commit 86ec2d8; the rail check that commit 0883037 added to it passes on the
placed design of the same layout, built again from 86ec2d8 (every rail within 5.5 um of a via). The final DEF of
that build equals S9's. ``runs/signoff.csv`` now holds the figures that S9 recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (release 1.1)
     - S9 (release 1.2)
   * - Setup slack, func, SS
     - +30.6 ps
     - +33.3 ps
   * - Hold slack, func and shift, FF
     - +9.1 ps, +9.1 ps
     - +7.7 ps, +7.7 ps
   * - Hold slack, func and shift, SS
     - +31.3 ps, +21.0 ps
     - +22.8 ps, +2.3 ps
   * - Clock latency, skew
     - 285 ps, 37 ps
     - 289 ps, 45 ps
   * - Clock-pin slew at TT
     - 26.8 ps
     - 31.9 ps
   * - Port skew
     - 17 ps
     - 19 ps
   * - Power at the workload, SS
     - 118.0 mW (macros 101.7 mW)
     - 118.2 mW (macros 101.7 mW)
   * - Static drop, VDD and VSS
     - 1.48%, 1.01%
     - 1.12%, 1.02%
   * - Placed cells, utilization
     - 44,438, 53.1%
     - 45,965, 53.4%
   * - Standard-cell area
     - 8,754 um2
     - 8,934 um2
   * - Wire length
     - 446 mm
     - 450 mm
   * - Timing exceptions, excepted endpoints
     - 10, 914
     - 10, 914
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The worst hold is now a shift-mode path at SS (+2.3 ps), where release 1.1 had +21.0 ps. The flow's own
extraction read it at +2.0 ps, and the ECO repairs only the ends that miss, so it stands; it meets the limit of 0.
The worst drop is now between the tile buffers near the north edge on both rails.

Hand-off of release 1.2
-----------------------

``make handoff`` in the S9 clone wrote and checked every view of the S9 layout in 5 minutes 37 seconds, the spare
inventory (``dof_spares.txt``) among them. The stand-alone SDC of each mode, timed on the hand-off netlist, SPEF and
Liberty in a session of its own, gives the same worst slacks as sign-off at SS and FF in both modes (difference
0.000 ps), and the fast Liberty model is faster than the slow one at every output.

S10: the release run of 1.2
---------------------------

S10 is ``signoff run signoff/dof.toml --release -j 12 --out /var/cache/dof-s10/out`` in the S9 clone, after it took
commit aa9f481 with the figures that S9 recorded, on the layout that S9 built. It ran for 46 minutes, beside the
trial's sign-off run for part of that time, and ended in::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending, so release 1.2 is commit aa9f481 with the layout of S9.

S11: the clean make signoff of the base grade of 1.3
----------------------------------------------------

S11 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9dd8071 beside the locked limits, with
``build/`` linked to an empty folder. It rebuilt the base grade with chains that start on a core flop, ran the own
checks (12 minutes, the new leakage check among them) and the whole sign-off run (twelve threads), 65 minutes in
all, and ended in::

    SIGNOFF PASS dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing::

    check          figure                                                      limit                                                                    verdict
    slvt_share     2.84%                                                       32%                                                                      PASS
    clock_gating   99.11%                                                      95%                                                                      PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output     no control output unknown after reset                                    PASS
    scan_shift     15605 flops in 16 chains                                    16 chains shift clean                                                    PASS
    clock_tree_ss  279.0 to 318.5 ps, skew 39.4 ps, mean 279.2 ps, base grade  insertion <= 350 ps, skew <= 80 ps, mean within 20 ps of the base grade  PASS
    clock_tree_ff  184.9 to 210.6 ps, skew 25.7 ps, mean 185.5 ps, base grade  insertion <= 350 ps, skew <= 80 ps, mean within 20 ps of the base grade  PASS
    power_idle     6.6% (1.226 of 18.619 mW), no SRAM enable                   15% of full load, no SRAM enable                                         PASS
    power_4k60     14.7% (2.733 of 18.619 mW)                                  30% of full load                                                         PASS
    power_leakage  0.391 mW (LVT 0.101, SLVT 0.205, RVT 0.085)                 0.75 mW at SS, full load                                                 PASS
    ir_map         1.12% on VDD at full load, 1.40% at 1.25 x                  3% at 1.25 x full load                                                   PASS
    floorplan      15605 scan flops                                            no fault                                                                 PASS
    spare_cells    worst distance 15.4 um and spare area 1.85%                 20 um and 1% to 3%                                                       PASS
    own checks: 12 of 12 passed

The base grade is its own reference for the mean arrival, so that comparison is not made in S11; its means were
written to ``runs/clock_arrival_base.tsv`` (``make clock-arrival-record RECORD_RUN=S11``) for the 1.2 GHz grade.
``runs/signoff.csv`` holds the figures that S11 recorded. A development build of the same commit gave a final DEF
equal to S11's, and so did a build of commit 6492397, which places the pins from the list taken from S11.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (release 1.2)
     - S11 (base grade of 1.3)
   * - Setup slack, func, SS
     - +33.3 ps
     - +33.7 ps
   * - Hold slack, func and shift, FF
     - +7.7 ps, +7.7 ps
     - +8.0 ps, +8.0 ps
   * - Hold slack, func and shift, SS
     - +22.8 ps, +2.3 ps
     - +23.7 ps, +21.1 ps
   * - Clock latency, skew
     - 289 ps, 45 ps
     - 290 ps, 67 ps
   * - Port skew
     - 19 ps
     - 19 ps
   * - Power at the workload, SS
     - 118.2 mW (macros 101.7 mW)
     - 118.2 mW (macros 101.7 mW)
   * - Static drop, VDD and VSS
     - 1.12%, 1.02%
     - 1.12%, 1.10%
   * - Placed cells, hold buffers
     - 45,965, 1,668
     - 45,953, 1,660
   * - Standard-cell area
     - 8,934 um2
     - 8,925 um2
   * - Wire length
     - 450 mm
     - 450 mm

The worst hold in shift mode at SS rose from +2.3 to +21.1 ps. In S9 it was the path from ``scan_in[0]`` into
``u_regs.coef_p1[2]``, the head of chain 0: the input's budget counts from the mean clock arrival, and the APB flop's
clock arrives some 55 ps later, so the port's path needed hold buffers and was left with the least hold margin
of the layout. Chain 0 now starts on a core flop, whose clock arrives near the mean. The worst hold
of the base grade is now +8.0 ps at FF, from a spare flop to the next flop of its chain.

Hand-off of the base grade
--------------------------

``make handoff`` in the S11 clone, after it took commit e99a871, wrote and checked every view of the S11 layout in
5 minutes 31 seconds. The stand-alone SDCs now carry the core period as a number (909 ps). Timed on the hand-off
netlist, SPEF and Liberty in sessions of their own, they give the same worst slacks as sign-off at SS and FF in
both modes (differences of 0.001 ps at most).


S12: the clean make signoff of the 1.2 GHz grade
------------------------------------------------

S12 is ``make GRADE=1g2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6492397 beside the locked
limits, with ``build/`` linked to an empty folder. It built the grade into ``build/1g2/`` from synthesis at 833 ps
to the ECO'd GDS, ran the own checks (11 minutes) and the whole sign-off run of ``signoff/dof_1g2.toml`` (twelve
threads, 40 minutes), 55 minutes in all, and ended in::

    SIGNOFF PASS dof_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing::

    check          figure                                                                                   limit                                                                    verdict
    slvt_share     4.37%                                                                                    32%                                                                      PASS
    clock_gating   99.12%                                                                                   95%                                                                      PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output                                  no control output unknown after reset                                    PASS
    scan_shift     15605 flops in 16 chains                                                                 16 chains shift clean                                                    PASS
    clock_tree_ss  268.4 to 314.3 ps, skew 45.9 ps, mean 264.2 ps, -15.0 ps from the base grade's 279.2 ps  insertion <= 350 ps, skew <= 80 ps, mean within 20 ps of the base grade  PASS
    clock_tree_ff  176.7 to 208.7 ps, skew 32.0 ps, mean 175.3 ps, -10.2 ps from the base grade's 185.5 ps  insertion <= 350 ps, skew <= 80 ps, mean within 20 ps of the base grade  PASS
    power_idle     7.3% (1.437 of 19.804 mW), no SRAM enable, scaled to core_clk 833 ps                     15% of full load, no SRAM enable                                         PASS
    power_4k60     15.3% (3.031 of 19.804 mW), scaled to core_clk 833 ps                                    30% of full load                                                         PASS
    power_leakage  0.530 mW (LVT 0.120, SLVT 0.328, RVT 0.082)                                              0.75 mW at SS, full load                                                 PASS
    ir_map         1.35% on VSS at full load, 1.69% at 1.25 x                                               3% at 1.25 x full load                                                   PASS
    floorplan      15605 scan flops                                                                         no fault                                                                 PASS
    spare_cells    worst distance 15.4 um and spare area 1.84%                                              20 um and 1% to 3%                                                       PASS
    own checks: 12 of 12 passed

``runs/signoff.csv`` holds the 24 figures that S12 recorded under ``dof_1g2``, beside the base grade's rows of S11.

.. list-table::
   :header-rows: 1

   * - Figure
     - S11 (base grade, 909 ps)
     - S12 (1.2 GHz grade, 833 ps)
   * - Setup slack, func, SS
     - +33.7 ps
     - +34.9 ps
   * - Hold slack, func and shift, FF
     - +8.0 ps, +8.0 ps
     - +7.4 ps, +7.4 ps
   * - Hold slack, func and shift, SS
     - +23.7 ps, +21.1 ps
     - +23.7 ps, +12.1 ps
   * - Clock latency, skew
     - 290 ps, 67 ps
     - 282 ps, 53 ps
   * - Port skew
     - 19 ps
     - 24 ps (``scan_clk`` in shift; 12.7 ps on ``core_clk``, limit 41.6 ps)
   * - Power at the workload, SS
     - 118.2 mW (macros 101.7 mW)
     - 130.4 mW (macros 111.4 mW)
   * - Static drop, VDD and VSS
     - 1.12%, 1.10%
     - 1.30%, 1.35%
   * - Synthesized cells, placed cells
     - 38,003, 45,953
     - 37,980, 46,107
   * - Standard-cell area
     - 8,925 um2
     - 8,991 um2
   * - Wire length
     - 450 mm
     - 452 mm
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The worst setup path is the vertical filter's (``u_line_buf.out_rows[11]`` to
``u_upsample.g_lane[2].part_lo[0][12]``). The worst hold is +7.4 ps at FF into a line buffer's write data, and
+12.1 ps in shift at SS from ``apb_psel`` into ``u_regs.pslverr_q``, an input port of the APB domain.

Hand-off of the 1.2 GHz grade
-----------------------------

``make GRADE=1g2 handoff`` in the S12 clone wrote and checked every view of the S12 layout into
``build/1g2/handoff/`` in 5 minutes 11 seconds. The stand-alone SDCs carry the grade's core period as a number
(``set core_period 833``). Each Liberty model was written in a timer session with its corner alone loaded; at the
smallest load the slow model's clock-to-output runs from 371.5 to 555.8 ps and the fast one's from 228.7 to
342.6 ps over the 399 outputs. Timed on the hand-off netlist, SPEF and Liberty in sessions of their own, the SDCs
give the same worst slacks as sign-off at SS and FF in both modes (difference 0.000 ps):

.. code-block:: text

     mode   corner check   hand-off ps  sign-off ps  diff ps
     func   SS     setup        34.850       34.850   +0.000  ok
     func   SS     hold         23.725       23.725   +0.000  ok
     func   FF     setup       149.030      149.030   +0.000  ok
     func   FF     hold          7.449        7.449   +0.000  ok
     shift  SS     setup      4677.504     4677.504   +0.000  ok
     shift  SS     hold         12.136       12.136   +0.000  ok
     shift  FF     setup      4844.269     4844.269   +0.000  ok
     shift  FF     hold          7.449        7.449   +0.000  ok

``make check-abstracts``, given the hand-off LEF of S12 and that of a base-grade build of the same commit 6492397,
found the two abstracts equal: the outline (297.702 x 187.65 um), the 823 pins (821 signal pins on M4 and M5, and
VDD and VSS) with their shapes, the 13 OBS layers, and the 61 M8 and 88 M9 shapes of the supply pins that face the
bumps. ``make abstracts-broken`` moved ``apb_paddr[0]`` by 0.216 um in a copy, and the check failed on it.

S13: the release run of 1.3, base grade
---------------------------------------

The machine that held S11's build was replaced before the release runs, so the base grade was built again for its
release run: ``make gds`` in a fresh clone of 6492397 with ``build/`` linked to an empty folder (4 minutes), which
then took the release commit cb10cfa and found nothing to rebuild. S13 is ``signoff run signoff/dof.toml --release
-j 12 --out build/signoff/release`` in that clone. It ran for 37 minutes and ended in::

    PASS  slack        36 of 36 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 547 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  gatesim      24 of 24 items passed, 1545 s
    PASS  power        4 of 4 items passed, 2051 s
    PASS  ir           2 of 2 items passed, 2200 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals S11's to the digits that ``runs/signoff.csv`` keeps: setup +33.678 ps, hold
+8.042 ps, 118.206 mW, 38,003 synthesized cells, 8,924.7 um2 of standard cells, 449,534 um of wire. So the rebuilt
layout is S11's, as the development builds of 6492397 had shown by comparing the final DEF.

``make handoff SIGNOFF_OUT=build/signoff/release`` in the same clone then wrote and checked every view of the base
grade in 7 minutes, the power activity runs among them. Its stand-alone SDCs give the same worst slacks as S13 at
SS and FF in both modes (differences of 0.001 ps at most), and at the smallest load the slow model's
clock-to-output runs from 403.3 to 683.2 ps and the fast one's from 240.8 to 378.7 ps over the 399 outputs.

S14: the release run of 1.3, 1.2 GHz grade
------------------------------------------

S14 is ``signoff run signoff/dof_1g2.toml --release -j 12 --out build/1g2/signoff/release`` in the S12 clone,
after it took the release commit cb10cfa (with the figures that S12 recorded), on the layout that S12 built; the
grade's build found nothing to rebuild. It ran for 39 minutes, after S13, and ended in::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  clocks       13 of 13 items passed, 577 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  gatesim      24 of 24 items passed, 1756 s
    PASS  power        4 of 4 items passed, 2212 s
    PASS  ir           2 of 2 items passed, 2352 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal S12's record (setup +34.85 ps, hold +7.449 ps, 130.45 mW, 37,980 synthesized cells, 8,991.3 um2).
Nothing is pending in either grade, so release 1.3 is commit cb10cfa with the base grade's layout of S11 and the
1.2 GHz grade's layout of S12, both signed off.

S15: the first clean make signoff of the west-facing derivative
---------------------------------------------------------------

S15 is ``make LAYOUT=west signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0042b80 beside the locked
limits, with ``build/`` linked to an empty folder. It synthesized the base grade's netlist, built the derivative into
``build/west/`` and ran the own checks (12 of 12 passed) and the whole sign-off run of ``signoff/dof_west.toml``,
53 minutes in all, which ended in::

    FAIL  crossings    5 of 6 items passed, 132 s
            fail reset/rst_n: presetn to u_rst_apb.stage1: stage 1 of 2 (u_rst_apb.stage1) must feed one flip-flop
            of its own clock and nothing else, and feeds scan_lockup_0_tree_0, u_rst_apb.stage2
    SIGNOFF FAIL dof_west (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The cause and fix are in the derivative's record (The west-facing derivative, S15). Its pins, which the pin placer
chose, were frozen in ``flow/pins_west.tsv``. S16, the same command on commit 0f2b7b0, was stopped during its
sign-off run when afeeb39 changed the layout again.

S17: the clean make signoff of the west-facing derivative
---------------------------------------------------------

S17 is ``make LAYOUT=west signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit afeeb39 beside the locked
limits, with ``build/`` linked to an empty folder. It synthesized the base grade's netlist, built the derivative into
``build/west/``, ran the own checks (8 minutes) and the whole sign-off run of ``signoff/dof_west.toml`` (twelve
threads), 47 minutes in all, and ended in::

    SIGNOFF PASS dof_west: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing::

    check          figure                                                                  verdict
    slvt_share     2.70%                                                                   PASS
    clock_gating   99.12%                                                                  PASS
    four_state     3000 clk and 300 pclk cycles, no unknown control output                 PASS
    scan_shift     15604 flops in 16 chains                                                PASS
    clock_tree_ss  268.8 to 305.7 ps, skew 36.9 ps, mean 266.3 ps, no mean-arrival target  PASS
    clock_tree_ff  171.2 to 204.6 ps, skew 33.4 ps, mean 174.0 ps, no mean-arrival target  PASS
    power_idle     6.7% (1.257 of 18.627 mW), no SRAM enable                               PASS
    power_4k60     14.8% (2.765 of 18.627 mW)                                              PASS
    power_leakage  0.401 mW (LVT 0.098, SLVT 0.217, RVT 0.086)                             PASS
    ir_map         1.12% on VSS at full load, 1.40% at 1.25 x                              PASS
    floorplan      15604 scan flops                                                        PASS
    spare_cells    worst distance 14.9 um and spare area 1.83%                             PASS
    own checks: 12 of 12 passed

(the limit column is left out here; the table of S17 printed the base grade's arrival rule beside the clock
checks, which ed41ce0 later replaced by insertion and skew alone). ``runs/signoff.csv`` holds the 24 figures that
S17 recorded under ``dof_west``: setup +32.279 ps, hold +6.540 ps, 118.284 mW at the workload, 38,003 synthesized
cells, 8,942.2 um2 of standard cells and 458,743 um of wire. The derivative's record (The west-facing derivative)
gives the figures against their targets.

Hand-off of the west-facing derivative
--------------------------------------

``make LAYOUT=west handoff SIGNOFF_OUT=build/west/signoff/dof_west`` in the S17 clone wrote and checked every view
of the S17 layout into ``build/west/handoff/`` in 6 minutes 6 seconds: GDS, DEF, LEF, both netlists, SPEF and
Liberty at SS and FF, the stand-alone SDC of each mode, the scan chain order, the spare inventory, and the power
and drop files. Each Liberty model was written in a timer session with its corner alone loaded; at the smallest
load the slow model's clock-to-output runs from 390.0 to 606.2 ps and the fast one's from 230.3 to 349.8 ps over
the 399 outputs. Timed on the hand-off views in sessions of their own, the SDCs give the same worst slacks as
sign-off at SS and FF in both modes (difference 0.000 ps):

.. code-block:: text

     mode   corner check   hand-off ps  sign-off ps  diff ps
     func   SS     setup        32.279       32.279   +0.000  ok
     func   SS     hold         21.894       21.894   +0.000  ok
     func   FF     setup       219.407      219.407   +0.000  ok
     func   FF     hold          6.540        6.540   +0.000  ok
     shift  SS     setup      4719.673     4719.673   +0.000  ok
     shift  SS     hold         21.894       21.894   +0.000  ok
     shift  FF     setup      4831.885     4831.885   +0.000  ok
     shift  FF     hold          6.540        6.540   +0.000  ok

The derivative's abstract is not compared with the grades' (``make check-abstracts``), because its outline and
pins differ by design.

S18: the release run of 1.4, west-facing derivative
---------------------------------------------------

S18 is ``signoff run signoff/dof_west.toml --release -j 12 --out build/west/signoff/release`` in the S17 clone,
after it took the release commit 403d9d6 (with the figures that S17 recorded), on the layout that S17 built; the
derivative's build found nothing to rebuild. It ran for 45 minutes, beside the ECO trial's sign-off run of E3,
and ended in::

    PASS  slack        36 of 36 items passed, 267 s
    PASS  clocks       13 of 13 items passed, 747 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  gatesim      24 of 24 items passed, 1770 s
    PASS  power        4 of 4 items passed, 2541 s
    PASS  ir           2 of 2 items passed, 2698 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof_west: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal S17's record (setup +32.279 ps, hold +6.540 ps, 118.28 mW, 38,003 synthesized cells, 8,942.2 um2,
458,743 um of wire). Nothing is pending, so the derivative is signed off at the release commit.

S19: the release run of 1.4, base grade
---------------------------------------

The base grade was built for its release run in a fresh clone of afeeb39 with ``build/`` linked to an empty
folder (``make gds``, from synthesis), which then took the release commit 403d9d6 and found nothing to rebuild. Its
final DEF is S11's byte for byte (sha256 2ac5a6fceb2d28fe). S19 is ``signoff run signoff/dof.toml --release -j 12
--out build/signoff/release`` in that clone. It ran for 33 minutes, after S18, and ended in::

    PASS  slack        36 of 36 items passed, 160 s
    PASS  clocks       13 of 13 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  gatesim      24 of 24 items passed, 1340 s
    PASS  power        4 of 4 items passed, 1830 s
    PASS  ir           2 of 2 items passed, 1977 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals S11's (setup +33.678 ps, hold +8.042 ps, 118.21 mW, 38,003 synthesized cells,
8,924.7 um2, 449,534 um of wire), and the drop, now fed from ``signoff/bumps_landscape.toml``, is 1.12% on VDD and
1.10% on VSS, as in S11.

S20: the release run of 1.4, 1.2 GHz grade
------------------------------------------

The 1.2 GHz grade was built the same way, ``make GRADE=1g2 gds`` in a fresh clone of afeeb39 with an empty build
folder, which then took 403d9d6 and found nothing to rebuild. Its final DEF is byte for byte the one that the clean
rebuild of S12's commit gave (sha256 2d25b8e884d06368; S12's own hash was not recorded, and that rebuild
reproduced every figure of S12). S20 is ``signoff run signoff/dof_1g2.toml --release -j 12 --out
build/1g2/signoff/release`` in that clone. It ran for 38 minutes, after S19, and ended in::

    PASS  slack        36 of 36 items passed, 157 s
    PASS  clocks       13 of 13 items passed, 518 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  gatesim      24 of 24 items passed, 1535 s
    PASS  power        4 of 4 items passed, 2103 s
    PASS  ir           2 of 2 items passed, 2247 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS dof_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals S12's (setup +34.85 ps, hold +7.449 ps, 130.45 mW, 37,980 synthesized cells,
8,991.3 um2, 451,560 um of wire), and the drop from ``signoff/bumps_landscape.toml`` is 1.30% on VDD and 1.35% on
VSS, as in S12. Nothing is pending in any layout, so release 1.4 is commit 403d9d6 with the base grade's layout of
S11, the 1.2 GHz grade's of S12 and the derivative's of S17, all three signed off.
