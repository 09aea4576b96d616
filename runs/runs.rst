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

Records
-------

- Size of the first full synthesis and the choice of ``TAPS`` (``synthesis.rst``).
- P1 to P3: placement of the trial netlist (``placement.rst``).
- Trial clock tree on an earlier placed netlist (``trial_clock_tree.rst``).
