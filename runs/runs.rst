Runs
====

One row per run that decided something. Slack is setup at SS (0.63 V, 100 C) with the SDC's 5% derate and
27 ps uncertainty, ideal clocks before the clock tree. Hold is at FF once a tree exists. Overflow is global-route
overflow, DRC the router's violation count. Cells are synthesized cells. Area is the synthesized standard-cell
area counted as scan flops, without taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 6 12 20 9 9 8 9 7 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1
     - 6903ee4 (before)
     - detailed placement
     - -20.7
     - -28.9
     - not run
     - not run
     - not run
     - 38,133
     - not recorded
   * - P2
     - 6903ee4 (before)
     - detailed placement
     - -28.8
     - -44.9
     - not run
     - not run
     - not run
     - 37,767
     - not recorded
   * - P3
     - fe0869b
     - detailed placement
     - +50.3
     - 0.0
     - not run
     - not run
     - not run
     - 37,885
     - 8,096

   * - R8
     - 74d659d
     - routed, ECO
     - +22.9
     - 0.0
     - +4.2
     - 0
     - 0
     - 50,549 placed
     - not recorded
   * - S1
     - 74d659d
     - whole sign-off
     - +27.6
     - 0.0
     - +0.5
     - 0
     - 0
     - 50,549 placed
     - 9,286
   * - S2
     - 95cdae5
     - whole sign-off, PASS
     - +68.2
     - 0.0
     - +4.7
     - 0
     - 0
     - 51,104 placed
     - 9,367
   * - L1
     - a7cb684
     - S2 flow rebuilt, ECO
     - +71.0
     - 0.0
     - +5.5
     - 0
     - 0
     - 51,104 placed
     - 9,367
   * - L2
     - b16f723 (before)
     - clock tree, chains in tree order
     - +20.9
     - 0.0
     - +5.5
     - not run
     - not run
     - 3,195 hold buffers
     - not recorded
   * - L3
     - b16f723
     - routed, ECO
     - +49.5
     - 0.0
     - +7.1
     - 0
     - 0
     - 45,412 placed
     - 8,898
   * - L4
     - b16f723 (variant)
     - clock tree, APB tree balanced at FF
     - -11.4
     - not recorded
     - +5.5
     - not run
     - not run
     - 2,801 hold buffers
     - not recorded
   * - S3
     - 91f721a
     - clean make signoff, sign-off PASS, target failed (power results)
     - +55.1
     - 0.0
     - +5.9
     - 0
     - 0
     - 45,412 placed
     - 8,898
   * - S4
     - 9ddd92f
     - clean make signoff, PASS, own checks 10 of 10
     - +47.9
     - 0.0
     - +5.6
     - 0
     - 0
     - 45,442 placed
     - 8,899
   * - S5
     - efe97e9
     - release run on the S4 layout, PASS
     - +47.9
     - 0.0
     - +5.6
     - 0
     - 0
     - 45,442 placed
     - 8,899
   * - V1
     - before eaf84a6
     - ECO; Vt after the tree and at the ECO
     - +20.4 (sign-off)
     - 0.0
     - +9.3
     - not recorded
     - not recorded
     - 44,523 placed
     - 8,750
   * - V2
     - before eaf84a6
     - ECO; Vt at the ECO only
     - +18.7 (flow)
     - 0.0
     - not recorded
     - not recorded
     - not recorded
     - 44,499 placed
     - 8,755
   * - V3
     - before eaf84a6
     - ECO; RVT chosen by synthesis
     - -3.7 (flow)
     - -3.7
     - not recorded
     - not recorded
     - not recorded
     - 44,878 placed
     - 8,803
   * - V6
     - before eaf84a6
     - ECO; scan enable pins regrouped
     - +22.8 (sign-off)
     - 0.0
     - +9.0
     - not recorded
     - not recorded
     - 44,356 placed
     - 8,761
   * - V7
     - eaf84a6
     - ECO; RVT clock gates, SRAMs a level early
     - +31.4 (sign-off)
     - 0.0
     - +7.8
     - not recorded
     - not recorded
     - 44,346 placed
     - 8,738
   * - V9
     - before 53bc69a
     - ECO; LVT clock gates, SRAMs a level early
     - +12.1 (sign-off)
     - 0.0
     - +9.3
     - not recorded
     - not recorded
     - 44,068 placed
     - 8,726
   * - V12
     - before 53bc69a
     - ECO; LVT clock gates, SRAMs at the gates' level
     - +25.1 (flow)
     - 0.0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 8,760
   * - V13
     - 53bc69a
     - ECO; setup margin kept through hold repair
     - +31.4 (sign-off)
     - 0.0
     - +9.2
     - not recorded
     - not recorded
     - 44,438 placed
     - 8,754
   * - S6
     - 6603ced
     - clean ``make signoff``, PASS, own checks 10 of 10
     - +30.6
     - 0.0
     - +9.1
     - 0
     - 0
     - 44,438 placed
     - 8,754
   * - S7
     - 7953288
     - release run on the S6 layout, PASS
     - +30.6
     - 0.0
     - +9.1
     - 0
     - 0
     - 44,438 placed
     - 8,754
   * - B1
     - 616c7fa
     - ECO; revision ties, no spares
     - +30.1 (flow)
     - 0.0
     - +9.1
     - not recorded
     - not recorded
     - 45,161 placed
     - 8,796
   * - B2
     - before a1d94fb
     - ECO; no spares, RVT allowed early
     - +30.0 (flow)
     - 0.0
     - +9.1
     - not recorded
     - not recorded
     - 44,883 placed
     - 8,781
   * - B3
     - before a1d94fb
     - ECO; no spares, RVT barred early
     - +30.0 (flow)
     - 0.0
     - +9.0
     - not recorded
     - not recorded
     - 45,177 placed
     - 8,826
   * - B4
     - db84e6a (variant)
     - ECO; spares, RVT allowed early
     - +30.0 (flow)
     - 0.0
     - +4.1
     - not recorded
     - not recorded
     - 45,857 placed
     - 8,948
   * - B5
     - db84e6a
     - ECO; spares, RVT barred early
     - +30.1 (flow)
     - 0.0
     - +10.6
     - not recorded
     - not recorded
     - 46,725 placed
     - 8,996
   * - B6
     - f10a375
     - ECO; development build of the base
     - +30.0 (flow), +34.3 (sign-off)
     - 0.0
     - +7.5 (sign-off)
     - not recorded
     - not recorded
     - 45,988 placed
     - 8,960
   * - S8
     - f10a375
     - clean ``make signoff``, FAIL (ir)
     - +34.3
     - 0.0
     - +7.5
     - 0
     - 0
     - 45,988 placed
     - 8,960
   * - S9
     - 86ec2d8
     - clean ``make signoff``, PASS, own checks 11 of 11
     - +33.3
     - 0.0
     - +2.3
     - 0
     - 0
     - 45,965 placed
     - 8,934
   * - S10
     - aa9f481
     - release run on the S9 layout, PASS
     - +33.3
     - 0.0
     - +2.3
     - 0
     - 0
     - 45,965 placed
     - 8,934
   * - E1
     - fcd49f6 on the S9 layout
     - metal-only ECO trial, sign-off of its own configuration
     - +30.0 (flow)
     - 0.0
     - +1.9 (flow)
     - not recorded
     - 0
     - 45,965 placed, 18 spares used
     - 8,934
   * - T1
     - 6df2141, 833 ps
     - clock tree stage of the 1.2 GHz grade
     - +9.1 (core), -141.5 (``scan_in[0]``)
     - -141.5
     - +21.3 (flow)
     - not run
     - not run
     - 37,993
     - not recorded
   * - T2
     - 1e9db19, 833 ps
     - ECO of the 1.2 GHz grade
     - +30.1 (flow), +32.8 (sign-off)
     - 0.0
     - +7.5 (sign-off)
     - 0
     - 0
     - 45,815 placed
     - 8,945
   * - T3
     - 6492397, 833 ps
     - ECO of the 1.2 GHz grade, pins frozen from S11
     - +30.1 (flow)
     - 0.0
     - +7.8 (flow)
     - 0
     - 0
     - 46,107 placed
     - 8,991
   * - S11
     - 9dd8071
     - clean ``make signoff`` of the base grade, PASS, own checks 12 of 12
     - +33.7
     - 0.0
     - +8.0
     - 0
     - 0
     - 45,953 placed
     - 8,925
   * - S12
     - 6492397, 833 ps
     - clean ``make GRADE=1g2 signoff``, PASS, own checks 12 of 12
     - +34.9
     - 0.0
     - +7.4
     - 0
     - 0
     - 46,107 placed
     - 8,991
   * - S13
     - cb10cfa
     - release run of the base grade on a rebuild of the S11 layout, PASS
     - +33.7
     - 0.0
     - +8.0
     - 0
     - 0
     - 45,953 placed
     - 8,925
   * - S14
     - cb10cfa, 833 ps
     - release run of the 1.2 GHz grade on the S12 layout, PASS
     - +34.9
     - 0.0
     - +7.4
     - 0
     - 0
     - 46,107 placed
     - 8,991
   * - E2
     - 6492397 on the S12 layout
     - metal-only ECO trial on the 1.2 GHz grade, sign-off of its own configuration, 22 passed
     - +34.8
     - 0.0
     - +7.4
     - not recorded
     - 0
     - 46,107 placed, 10 spares used
     - 8,991
   * - D1
     - 7cc0d05, then 37d246f
     - ECO of the west-facing derivative, line buffer channel 25 um; ``--only slack,electrical``
     - +34.7
     - 0.0
     - +7.3
     - 3 at the first pass
     - 0
     - not recorded
     - not recorded
   * - D2
     - 0042b80
     - ECO of the west-facing derivative, line buffer channel 28 um; ``--only slack,electrical``
     - +35.2
     - 0.0
     - +7.0
     - 0
     - 0
     - 38,003 synthesized
     - 8,934
   * - S15
     - 0042b80
     - clean ``make LAYOUT=west signoff`` on D2's layout, FAIL (crossings), own checks 12 of 12
     - +35.2
     - 0.0
     - +7.0
     - 0
     - 0
     - 38,003 synthesized
     - 8,934
   * - S16
     - 0f2b7b0
     - clean ``make LAYOUT=west signoff``, stopped during its sign-off run when afeeb39 changed the layout
     - +30.0 (flow)
     - 0.0
     - +7.1 (flow)
     - 0
     - 0
     - 38,003 synthesized
     - not recorded
   * - S17
     - afeeb39
     - clean ``make LAYOUT=west signoff``, PASS, own checks 12 of 12
     - +32.3
     - 0.0
     - +6.5
     - 0
     - 0
     - 45,914 placed
     - 8,942
   * - E3
     - afeeb39 on the S17 layout
     - metal-only ECO trial on the west-facing derivative, 18 spares, 36 nets (flow)
     - +29.4 (flow)
     - 0.0
     - +6.4 (flow)
     - not recorded
     - 0
     - 45,914 placed, 18 spares used
     - 8,942

   * - S18
     - 403d9d6 on the S17 layout
     - release run of the west-facing derivative, PASS
     - +32.3
     - 0.0
     - +6.5
     - 0
     - 0
     - 45,914 placed
     - 8,942
   * - S19
     - 403d9d6, final DEF of S11 (sha256 2ac5a6fceb2d)
     - release run of the base grade on a rebuild of the S11 layout, PASS
     - +33.7
     - 0.0
     - +8.0
     - 0
     - 0
     - 45,953 placed
     - 8,925
   * - S20
     - 403d9d6, final DEF of S12 (sha256 2d25b8e884d0)
     - release run of the 1.2 GHz grade on a rebuild of the S12 layout, PASS
     - +34.9
     - 0.0
     - +7.4
     - 0
     - 0
     - 46,107 placed
     - 8,991
   * - M1
     - 3fc8463 on S11's layout
     - revision B's metal ECO as the trials ran it, stopped in round 1
     - -208.2
     - not run
     - -7.0
     - 0
     - 0
     - 72 spares
     - not run
   * - M2
     - working tree of 0073275, on S11's layout
     - buffer trees for wide nets, stopped in round 1
     - -78.3
     - not run
     - -7.1
     - 0
     - 0
     - 96 spares
     - not run
   * - M3
     - 2a9b759 on S11's, S12's and S17's layouts
     - later clock and hold branches, final check passed (the stage's own timing)
     - +27.7, +23.1, +23.8
     - not run
     - +4.5, +3.4, +4.1
     - 0
     - 0
     - 122, 152, 123 spares
     - not run
   * - S21
     - 2a9b759, revision A's DEF 2ac5a6fceb2d
     - revision B of the base grade, ``make signoff ECO=mono`` in a fresh clone, FAIL (clock slew)
     - +34.0
     - 0.0
     - +4.6
     - 0
     - 0
     - 45,953 placed
     - 8,925
   * - S22
     - 2a9b759, revision A's DEF 2d25b8e884d0
     - revision B of the 1.2 GHz grade, ``make GRADE=1g2 signoff ECO=mono`` in a fresh clone, FAIL (clock slew)
     - +30.9
     - 0.0
     - +2.7
     - 0
     - 0
     - 46,107 placed
     - 8,991
   * - S23
     - 2a9b759, revision A's DEF 96091ce64acc
     - revision B of the derivative, ``make LAYOUT=west signoff ECO=mono`` in a fresh clone, PASS (own clock-tree check open)
     - +30.2
     - 0.0
     - +4.1
     - 0
     - 0
     - 45,914 placed
     - 8,942
   * - S27
     - 990d6e9
     - the done count's mend, base grade, ``make signoff`` with an empty build folder, PASS
     - +34.8
     - 0.0
     - +4.7
     - 0
     - 0
     - 46,197 placed
     - 8,979
   * - S28
     - 990d6e9
     - the done count's mend, 1.2 GHz grade, the steps of ``make GRADE=1g2 signoff``, SIGNOFF PASS, 28 passed
     - +16.7
     - 0.0
     - +5.7
     - 0
     - 0
     - 46,686 placed
     - 9,003
   * - S29
     - 990d6e9
     - the done count's mend, derivative, the steps of ``make LAYOUT=west signoff``, SIGNOFF PASS, 28 passed
     - +33.1
     - 0.0
     - +7.1
     - 0
     - 0
     - 45,992 placed
     - 8,948
   * - H1
     - 4a8fbb0 (before)
     - hold repair at global route on missed ends only, port paths in SLVT; base grade, 1.2 GHz grade and derivative through the timing ECO, the flow's extraction
     - +30.3, +30.1, +30.1
     - 0.0
     - +5.4, +4.1, +3.8
     - 0
     - 0
     - 45,157, 45,861, 45,359 placed; 1,011, 1,413, 984 hold buffers
     - not recorded
   * - H2
     - 4a8fbb0 (before)
     - H1 with the delay cells freed for hold repair, both grades, not kept
     - +29.9, +30.3
     - 0.0
     - +4.7, +5.2
     - 0
     - 0
     - 44,817, 45,510 placed; 644, 955 hold buffers
     - not recorded
   * - S30
     - 4a8fbb0
     - base grade, H1's layout, the steps of ``make signoff``, SIGNOFF PASS, 28 passed
     - +34.4
     - 0.0
     - +4.4
     - 0
     - 0
     - 45,157 placed
     - 8,888
   * - S31
     - 4a8fbb0
     - 1.2 GHz grade, H1's layout, the steps of ``make GRADE=1g2 signoff``, SIGNOFF PASS, 28 passed
     - +32.9
     - 0.0
     - +3.9
     - 0
     - 0
     - 45,861 placed
     - 8,934
   * - S33
     - 4e038af, revision A's DEF 0bef5c39ce11
     - revision B of the base grade on S30, the steps of ``make signoff ECO=mono``, FAIL (two stale pending rows)
     - +32.1
     - 0.0
     - +4.4
     - 0
     - 0
     - 45,157 placed
     - 8,888
   * - S34
     - 4e038af, revision A's DEF 6b18430068f9
     - revision B of the 1.2 GHz grade on S31, the steps of ``make GRADE=1g2 signoff ECO=mono``, OPEN (port skew)
     - +25.8
     - 0.0
     - +3.3
     - 0
     - 0
     - 45,861 placed
     - 8,934
   * - S32
     - 4a8fbb0
     - derivative, H1's layout, the steps of ``make LAYOUT=west signoff``, SIGNOFF PASS, 28 passed
     - +27.5
     - 0.0
     - +1.9
     - 0
     - 0
     - 45,359 placed
     - 8,889
   * - S35
     - 4e038af, revision A's DEF efe890652f7f
     - revision B of the derivative on S32, the steps of ``make LAYOUT=west signoff ECO=mono``, SIGNOFF PASS, 29 passed (own clock-tree check open)
     - +27.8
     - 0.0
     - +0.9
     - 0
     - 0
     - 45,359 placed
     - 8,889
   * - S36
     - b763473, final DEF a52bf8324d29
     - 1.2 GHz grade with three spare flops on each clock tree, the steps of ``make GRADE=1g2 signoff``, SIGNOFF PASS, 28 passed
     - +34.9
     - 0.0
     - +2.1
     - 0
     - 0
     - 45,511 placed; 1,051 hold buffers
     - 8,897
   * - M4
     - b763473 on S36's layout
     - revision B's metal ECO with the later clock's buffer estimated at 25 ps, the stage's own timing
     - +12.8
     - not run
     - +3.4
     - 0
     - 0
     - 153 spares
     - not run
   * - M5
     - working tree of b763473 on S36's and S30's layouts
     - M6 and buffers that unload ECO-loaded base nets, not kept; the stage's own timing (S30's stopped after round 4)
     - +20.4, +17.2
     - not run
     - not recorded
     - 0
     - 0
     - not recorded
     - not run
   * - M6
     - 9b49da8 on S36's, S30's and S32's layouts
     - no later clock on port registers, its buffer estimated at 60 ps; S30's and S32's revision B byte-equal to S33's and S35's
     - +19.4, +22.0, +26.9
     - not run
     - +3.5, +3.6, +3.5
     - 0
     - 0
     - 137, 135, 123 spares
     - not run
   * - S37
     - 2a2621c, revision A's DEF a52bf8324d29
     - revision B of the 1.2 GHz grade on S36, the steps of ``make GRADE=1g2 signoff ECO=mono``, SIGNOFF PASS, 29 passed (own clock-tree check open)
     - +27.0
     - 0.0
     - +1.3
     - 0
     - 0
     - 45,511 placed
     - 8,897
   * - M7
     - 5ab0f2e on S30's, S36's and S32's layouts
     - revision B's metal ECO with one later clock per register and the patch laid again for a register it leaves short; S36's and S32's byte-equal to S37's and S35's; the stage's own timing
     - +21.9, +19.4, +26.9
     - not run
     - +3.3, +3.5, +3.5
     - 0
     - 0
     - 133, 137, 123 spares
     - not run
   * - S38
     - 5ab0f2e, revision A's DEF 0bef5c39ce11
     - revision B of the base grade on S30 from M7, the steps of ``make signoff ECO=mono``, FAIL (hold at FF)
     - +31.3
     - 0.0
     - -0.2
     - 0
     - 0
     - 45,157 placed
     - 8,888
   * - M8
     - c7b9aca on S30's, S36's and S32's layouts
     - M7 with 5 ps of hold kept at FF; the stage's own timing
     - +23.4, +19.3, +26.9
     - not run
     - +5.4, +5.2, +5.0
     - 0
     - 0
     - 139, 147, 134 spares
     - not run
   * - M9
     - c7b9aca on S30's layout
     - M8 with later clocks bounded at 350 ps at SS, stopped after round 1; the stage's own timing
     - -62.1
     - not run
     - -15.9
     - 0
     - 0
     - not recorded
     - not run
   * - S39
     - c7b9aca, revision A's DEF a52bf8324d29
     - revision B of the 1.2 GHz grade on S36 from M8, the steps of ``make GRADE=1g2 signoff ECO=mono``, SIGNOFF PASS, 29 passed (own clock-tree check at SS open)
     - +29.6
     - 0.0
     - +4.1
     - 0
     - 0
     - 45,511 placed
     - 8,897
   * - S40
     - c7b9aca, revision A's DEF 0bef5c39ce11
     - revision B of the base grade on S30 from M8, the steps of ``make signoff ECO=mono``, FAIL (clock slew at TT)
     - +30.3
     - 0.0
     - +4.4
     - 0
     - 0
     - 45,157 placed
     - 8,888
   * - S41
     - c7b9aca, revision A's DEF efe890652f7f
     - revision B of the derivative on S32 from M8, the steps of ``make LAYOUT=west signoff ECO=mono``, SIGNOFF PASS, 29 passed (own clock-tree check at SS open)
     - +28.1
     - 0.0
     - +2.9
     - 0
     - 0
     - 45,359 placed
     - 8,889

The release builds of 1.4 are recorded by the hash of their final DEF: the base grade's build of 403d9d6 gave
2ac5a6fceb2d (S11's), the 1.2 GHz grade's 2d25b8e884d0 (that of the clean rebuild of S12's commit), and the
derivative's 96091ce64acc (S17's).

From R8 on, the figures are routed and extracted, and S1 to S10 are sign-off's own, with the placed cell area
that sign-off reports. V1 to V13 give sign-off's slack where ``signoff run --only slack,electrical`` ran on them
and the flow's last extracted slack otherwise, with the placed standard cells and their area from
``make layout-figures``.

Records
-------

- Size of the first full synthesis and the choice of ``TAPS`` (``synthesis.rst``).
- P1 to P3: placement of the trial netlist (``placement.rst``).
- Trial clock tree on an earlier placed netlist (``trial_clock_tree.rst``).
- R1 to R8: clock tree, routing and the timing ECO (``route.rst``).
- S1 to S7: whole sign-off runs, S3, S4 and S6 as clean ``make signoff``, S5 and S7 the release runs of 1.0 and
  1.1 (``signoff.rst``).
- L1 to L4: hold buffers at their cause (``hold.rst``).
- V1 to V13: threshold voltage by slack, clock gate flavour, scan enable slew and hold buffers of release 1.1
  (``leakage.rst``).
- B1 to B6: the base of release 1.2, with its spare islands, revision ties and trials (``spares.rst``).
- S8 to S10: the clean runs and the release run of 1.2 (``signoff.rst``).
- E1: the metal-only ECO trial on the layout of release 1.2 (``eco_trial.rst``).
- T1 to T3: the trial and the closure of the 1.2 GHz grade (``speed_grade.rst``).
- S11 to S14: the clean runs of both grades and the release runs of 1.3 (``signoff.rst``).
- E2: the metal-only ECO trial on the 1.2 GHz grade (``eco_trial.rst``).
- D1 and D2: the trial and the closure of the west-facing derivative, S15 to S17 its clean runs (``west.rst``).
- S18 to S20: the release runs of 1.4 of the derivative and the two grades (``signoff.rst``).
- E3: the metal-only ECO trial on the west-facing derivative (``eco_trial.rst``).
- M1 to M3: revision B's metal ECO stage on the three layouts, S21 to S23 its sign-off runs (``mono.rst``).
- S24 to S26: the release runs of 1.5 (``mono.rst``).
- N1 and S27 to S29: the frame done count's mend, the NoC latency run, and the three layouts built again from the mended RTL
  with their sign-off runs (``done_count.rst``).
- H1, H2 and S30 to S32: the hold buffers at global route and the 1.2 GHz grade's port path, and the three
  layouts of the flow that mends both with their sign-off runs (``hold_route.rst``).
- S33 to S35: revision B on the layouts of S30 to S32 (``mono.rst``).
- S36, M4 to M6 and S37: three spare flops on each clock tree, the 1.2 GHz grade's new layout, the ECO stage's
  later clock kept off port registers, and revision B on that layout (``spare_trees.rst``).
- M7 to M9 and S38 to S41: one later clock per register in the ECO stage, 5 ps of hold kept at FF, and revision B
  on the three layouts (``late_clock.rst``).
