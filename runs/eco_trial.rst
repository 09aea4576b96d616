Metal-only ECO trial
====================

Run E1 is the trial of the metal-only ECO stage on the layout of release 1.2 (run S9, commit 86ec2d8), with the
stage of commit fcd49f6 (``make metal-eco ECO=trial``). The trial change (``eco/trial/rtl.patch``) adds bit 3 of
``ERROR``, a sticky flag of APB transfers that end with an error (write 1 to clear), and moves the revision from
0x01 to 0x02. It needs a new register, its set and clear logic, a new term in the read data of bit 3, and two
re-tied revision bits. It is not part of any release.

Change found and mapped
-----------------------

The new netlist (37,943 cells) was simulated against the base's with 4,096 patterns and every pair of points then
proved. 17,889 of 17,890 register, output and macro points were proved equal. ``u_regs.prdata_q[3]`` agreed in
simulation, since the new term needs the new register set and an ERROR read in one pattern, and was not proved
equal, so it was patched. ``u_regs.slverr_seen`` is new, and the revision ties of bits 0 and 1 changed level.
ABC solved the patch over 9 base nets as 12 gates in 2 s.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Spare kind
     - Used
     - Instances
   * - SDFHx1 (the new register)
     - 1
     - ``spare_034_flop``, which already sat on the ``pclk`` leaf ``clknet_leaf_9_pclk`` and so kept its clock
   * - AOI22x1
     - 3
     - ``spare_034_aoi22``, ``spare_035_aoi22``, ``spare_045_aoi22`` (two of them as NOR2, inputs paired)
   * - OAI22x1
     - 2
     - ``spare_034_oai22``, ``spare_035_oai22`` (as NAND2)
   * - NAND2x1, NOR2x1
     - 3, 3
     - islands 023, 034, 035 and 045
   * - XOR2x1
     - 1
     - ``spare_034_xor2``, as an inverter with one input tied high
   * - INVx1, INVx3
     - 3, 1
     - islands 023, 034 and 035
   * - BUFx2
     - 1
     - ``spare_034_buf2``, added by the second round in front of two loads of ``_08379_``
   * - TIELOx1, TIEHIx1
     - re-tie
     - bit 0 of the revision to ``spare_034_tielo``, bit 1 to ``spare_034_tiehi``

The first round applied 57 edits and made 16 nets. Its timing found no new setup or hold miss, but 5 pins over
the slew limit, on the net ``_08379_``, which the patch had lengthened to islands 034 and 035. The second round put
``spare_034_buf2`` in front of those two loads and left nothing to mend.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func, SS
     - 30.0
     - 30.0
     - 22.4
     - 22.4
   * - func, FF
     - 190.4
     - 190.4
     - 7.6
     - 7.6
   * - shift, SS
     - 4,732.8
     - 4,732.1
     - 2.0
     - 1.9
   * - shift, FF
     - 4,866.9
     - 4,866.5
     - 7.6
     - 7.6

These are the stage's own figures on its extraction; shift mode is timed there with the case analysis on
``scan_en`` removed, as the flow's shift hold repair does. 36 nets were routed again in the two rounds: 19 base
nets and 17 new ones. All 155,781 cells of the base, fill included, kept their masters and places, and the router
and antenna check left no violation. The stage took 5.0 minutes from ``make metal-eco`` to its report, whose final
check found the routed netlist equal to the new netlist at all 17,891 points. The directed bench
(``make eco-trial-test``) passes on the routed netlist of the trial, with ID reading 0x444F4602.

Sign-off
--------

``signoff run signoff/dof_trial.toml --only ... -j 4 --out build/signoff/trial`` ran the logic, layout, decks and
timing checks below on E1. The function group was left out, because the bench tests the released function (its
``regs`` run reads ``ID`` as 0x444F4601), and so were power and drop, which need that bench's workload. The
directed bench above stands in for the function group.

It ran for 24 minutes beside the release run and ended::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  frozen       4 of 4 items passed, 123 s
    PASS  crossings    6 of 6 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 239 s
    PASS  parasitics   3 of 3 items passed, 353 s
    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  corners      11 of 11 items passed, 356 s
    PASS  macros       15 of 15 items passed, 426 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  exceptions   3 of 3 items passed, 756 s
    PASS  constrained  19 of 19 items passed, 756 s
    PASS  clocks       13 of 13 items passed, 757 s
    PASS  sdc          23 of 23 items passed, 757 s
    PASS  routing      5 of 5 items passed, 771 s
    PASS  rtl          7 of 7 items passed, 941 s
    PASS  drc          3 of 3 items passed, 1423 s
    SIGNOFF PARTIAL dof-trial (not signed off): 19 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, power, ir, rebuilt, levels, goals, faults, record

Frozen reports 0 cells added, removed, resized or moved and 36 nets rerouted. Sign-off's slacks on the trial equal
those of the release layout (S9) but for hold in shift mode at SS, where the worst path reads +2.1 ps against
+2.3 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, S9 (ps)
     - Setup, E1 (ps)
     - Hold, S9 (ps)
     - Hold, E1 (ps)
   * - func, SS
     - +33.3
     - +33.3
     - +22.8
     - +22.8
   * - func, FF
     - +190.7
     - +190.3
     - +7.7
     - +7.7
   * - shift, SS
     - +4,733.8
     - +4,733.5
     - +2.3
     - +2.1
   * - shift, FF
     - +4,866.7
     - +4,866.6
     - +7.7
     - +7.7

The kit's deck ran on the command's own 114 windows of 570, as for the release, and the windows were not compared
with the places of the change; the routing check, which applies the technology LEF's rules to the whole layout,
found no violation. The trial's power and drop were not run.

What was not exercised
----------------------

The trial used no spare delay cell, since no path missed hold, and no spare clock gate. Patches onto an output
port or a macro pin and a new register behind an existing clock gate are written in the stage but were not run.
Before the final base, the stage was run on two earlier layouts of the release work (commit f10a375 and a
development build before it). On the earlier one, a version of the stage without the slew round failed sign-off's
electrical check on five pins of ``_08379_``, and the slew round was added for that.

E2: the trial on the 1.2 GHz grade
----------------------------------

Run E2 is the same change on the layout of the 1.2 GHz grade that the clean run S12 built (commit 6492397, with
the pins from the frozen list), made by ``make GRADE=1g2 metal-eco ECO=trial`` in the S12 clone in 4.4 minutes.
The new netlist was proved equal to the base at 17,889 of 17,890 points, and the one point that simulation could
not tell apart, ``u_regs.prdata_q[3]``, was patched with the new register ``u_regs.slverr_seen``: a patch of 9
gates on 9 base nets. The stage used 10 spares from islands 023 and 034: the flop of island 023
(``spare_023_flop``), 2 AOI22, 2 OAI22, 2 NAND2, a NOR2 and 2 inverters. It re-tied revision bit 0 to
``spare_034_tielo`` and bit 1 to ``spare_023_tiehi``, and rerouted 25 nets in one round (16 base nets with their
old wires dropped and 9 new). No pin newly missed hold or broke a slew limit, so no second round was needed. By the
stage's own extraction setup stayed at +30.1 ps (func, SS), hold at FF at +7.8 ps, and hold in shift at SS went
from +14.2 to +10.7 ps. The check of the changed layout against the new netlist passed (17,891 points, none
differ). The directed bench passes on the routed netlist of E2 and fails the grade's release netlist on ``ID`` and
``APB_ERR`` alone (``make GRADE=1g2 eco-trial-test`` and ``eco-trial-test-base``).

The same stage on a development build of the same commit before S12 gave the same spares, ties, nets and slacks. A
first E2, on the layout of T2 whose pins the placer had chosen, used 14 spares and rerouted 29 nets (recorded in
commit f4cffc3); the frozen pins replaced that layout, and this record replaces that run.

``signoff run signoff/dof_1g2_trial.toml --only logic,rtl,timing,layout,decks -j 4 --out
build/1g2/signoff/eco-trial`` ran every group but function on E2, with the grade's power and drop, and ended
after 45 minutes in::

    PASS  frozen       4 of 4 items passed, 100 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 439 s
    PASS  clocks       13 of 13 items passed, 953 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  power        4 of 4 items passed, 2571 s
    PASS  ir           2 of 2 items passed, 2691 s
    SIGNOFF PARTIAL dof_1g2-trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Frozen found 0 changes in the base layers, ports, pins and outline. Sign-off's worst setup at SS is +34.8 ps, the
worst hold +7.4 ps at FF and +12.6 ps in shift at SS; the power at the workload is 130.4 mW and the drop 1.30% on
VDD and 1.35% on VSS, the grade's own (S12). The power check ran the locked bench's workload run on the trial's
netlist. The routing check and the DRC deck found no violation.

The kit's deck ran on the command's 114 windows of 570. ``make GRADE=1g2 eco-drc-windows ECO=trial`` compares
them with the wires of the 25 touched nets, each window taken as the box of the vias in its clip:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Touched nets
     - Count
     - Nets
   * - wholly in a window
     - 0
     -
   * - partly in a window
     - 11
     - ``_04520_``, ``eco_trial__00_``, ``__05_``, ``eco_trial_o0``, ``net1060``, ``spare_023_flop__qn``,
       ``spare_023_high``, ``u_regs._0104_``, ``_0106_``, ``_0322_``, ``_0333_`` (7.6% to 93.3% of their wire)
   * - in no window
     - 12
     - ``eco_trial__01_``, ``__02_``, ``__03_``, ``__04_``, ``__06_``, ``eco_trial_o1``, ``net422``,
       ``spare_023_low``, ``spare_034_high``, ``spare_034_low``, ``u_regs._0103_``, ``_0150_``
   * - without wires
     - 2
     - ``u_regs._0110_``, ``_0127_``: the old revision ties' outputs, left with one pin each

So the kit's deck judged part of the wire of 11 of the 25 nets, and none whole. The changed wiring outside the
windows was checked by the router's own rule check and by sign-off's routing check, which apply the technology
LEF's rules to the whole layout and found no violation, and not by the kit's deck. The windows are the command's
draw; a run with another ``--seed`` would draw others, and none was made here.

E3: the trial on the west-facing derivative
-------------------------------------------

Run E3 is the same change on the derivative's layout of commit afeeb39, whose final DEF is byte for byte that of
its clean run S17 (sha256 96091ce64acc), made by ``make LAYOUT=west metal-eco`` in 3.4 minutes. The stage used
18 spares from islands 039, 043 and 044: the flop of island 039, 2 AO22, 2 AOI22, 2 OAI22, 2 NAND2, 3 NOR2, 2 XOR2
and 4 inverters. It re-tied revision bit 0 to ``spare_039_tielo`` and bit 1 to ``spare_039_tiehi``, and rerouted 36
nets in one round (19 base nets with their old wires dropped and 17 new). No pin newly missed hold or broke a slew
limit. By the stage's own extraction setup went from +30.1 to +29.4 ps (func, SS) and hold stayed at +6.4 ps at
FF. The check of the changed layout against the new netlist passed (17,891 points, none differ), and the directed
bench passes on E3's routed netlist and fails the derivative's release netlist on ``ID`` and ``APB_ERR`` alone
(``make LAYOUT=west eco-trial-test`` and ``eco-trial-test-base``).

The same stage on the layout of 0f2b7b0, which S16 built, used 19 spares and rerouted 38 nets; afeeb39 changed that
layout, and this record replaces that run.

``signoff run signoff/dof_west_trial.toml --only logic,rtl,timing,layout,decks -j 8 --out
build/west/signoff/eco-trial`` ran every group but function on E3, with the derivative's power and drop, beside the
derivative's release run S18, and ended after 41 minutes in::

    PASS  frozen       4 of 4 items passed, 115 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  clocks       13 of 13 items passed, 689 s
    PASS  rtl          7 of 7 items passed, 717 s
    PASS  drc          3 of 3 items passed, 1159 s
    PASS  power        4 of 4 items passed, 2306 s
    PASS  ir           2 of 2 items passed, 2444 s
    SIGNOFF PARTIAL dof_west-trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Frozen found 0 changes in the base layers, ports, pins and outline. Sign-off's worst setup at SS is +30.8 ps
(+32.3 ps on S17, the same path from ``scan_in[0]``), and the worst hold +6.5 ps at FF and +21.9 ps in shift at SS,
as on S17; the power at the workload is 118.3 mW and the drop 1.10% on VDD and 1.12% on VSS, the derivative's own.
``make LAYOUT=west eco-drc-windows ECO=trial`` found 2 of the 36 touched nets wholly inside the deck's 114 windows,
24 partly, 7 outside, and 3 without wires (the old revision ties' outputs). The wiring outside the windows was
checked by the router's and sign-off's rule checks on the technology LEF, not by the kit's deck.
