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

From R8 on, the figures are routed and extracted, and S1 to S5 are sign-off's own, with the placed cell area
that sign-off reports.

Records
-------

- Size of the first full synthesis and the choice of ``TAPS`` (``synthesis.rst``).
- P1 to P3: placement of the trial netlist (``placement.rst``).
- Trial clock tree on an earlier placed netlist (``trial_clock_tree.rst``).
- R1 to R8: clock tree, routing and the timing ECO (``route.rst``).
- S1 to S5: whole sign-off runs, S3 and S4 as clean ``make signoff``, S5 the release run (``signoff.rst``).
- L1 to L4: hold buffers at their cause (``hold.rst``).
