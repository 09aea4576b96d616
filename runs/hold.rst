Hold buffers at their cause
===========================

The layout of S2 carried 8,009 hold buffers and 296 buffers in front of the configuration capture register,
about one cell in six. Runs L1 to L4 looked for the cause and removed most of it. Each ran the stage that
changed from the same placement, with four threads and seed 1. ``make layout-figures`` sorts the hold buffers
of a database by the pin they delay, and the flow logs give the rest.

L1: the S2 flow, rebuilt
------------------------

The flow of S2 (commit a7cb684) was rebuilt from synthesis in an empty folder. Its final DEF has the 51,104
standard cells of S2, so the run stands for S2. Its hold buffers by the pin they delay::

    hold_buffers: sram       1168
    hold_buffers: scan       4491
    hold_buffers: data       1099
    hold_buffers: port          4
    hold_buffers: other      1247
    hold_buffers: total      8009

More than half sit on scan paths. Placement stitches each chain along a serpentine, so neighbouring flops of a
chain hang on different leaves of the tree, and the hold check derates the whole clock path they do not share.

L2: chains in clock tree order
------------------------------

After the tree is built, each chain keeps its flops and is stitched again in depth-first order of the tree
(``flow/scan_order.tcl``). The children of each tree net follow the mean placement position of their flops, so
a chain still crosses its region from ``scan_in`` to ``scan_out``. The APB flops stay ahead of the core flops,
the one lockup latch is used again, and no chain ends on a synchronizer's first stage::

    dof: scan chains in clock tree order: 13676 of 15499 neighbouring pairs on one leaf net
    dof: 1 lockup latches (0 new, 0 removed), 31 unloaded buffers removed
    dof: scan chains 42775 um long in placement order, 58325 um in tree order

At the clock tree stage the hold buffers fell from 5,758 to 3,195, and those on scan paths from 2,631 to 42.
The largest groups left were the SRAM inputs (1,019) and the configuration capture register in shift mode
(629).

L3: SRAM clocks one level earlier
---------------------------------

A fakeram input needs 50 ps of hold at every corner, more than a register's clock-to-output. Each SRAM clock
buffer was fed from the nearest gate leaf, so the macro was clocked with the registers that drive it. It is now
fed from the net one buffer level above that leaf, and the macro is clocked about one buffer delay earlier.
Hold buffers at SRAM inputs fell from 1,019 to 292 at the clock tree stage, and setup at SS, read by the flow
after repair, rose from +20.9 to +32.9 ps because the read data leaves the macros earlier. The clock skew over
registers and macros grew from 31 to 60.5 ps at SS, against the limit of 80 ps.

The ECO now reads its extraction for each corner. Read once without a corner, the fast corner's hold read a
few picoseconds better than sign-off's, so the ECO had put a buffer on each of the 296 capture inputs to cover
misses of up to 1.8 ps that only sign-off saw. With both corners annotated, the ECO added two hold buffers and no capture buffer, and
``signoff run --only timing`` passed on the result (setup +55.1 ps, hold +5.9 ps).

L4: APB tree balanced at the fast corner (not kept)
---------------------------------------------------

The capture register takes the APB configuration on ``clk``, and in shift mode one tester clock drives both
trees. The ``pclk`` delay buffers balance the two trees at SS, where the core tree ends 4 ps after the APB tree,
but 15 ps after it at FF, because the delay buffers lose more delay at the fast corner than the core tree's
wires do. Balancing at FF took 11 delay buffers and cut the capture hold buffers from 629 to 261, but the APB
tree then ended 25 ps after the core tree at SS. The shift repair then buffered the paths from the core to the
APB registers (485 buffers), and the functional setup of ``scan_in[0]`` into the APB reset synchronizer
failed by 7.7 ps. One chain of delay buffers cannot match the core tree at both corners, so the balance stays
at SS and the capture paths keep their hold buffers (606 in L3).

Before and after
----------------

L1 is the layout of S2. L3 is the layout of the current flow. Timing is sign-off's (run S2 for L1,
``signoff run --only timing`` on L3, the whole run of S4), and the idle power ratio is the project's own
measurement on the netlist after the ECO (``make power-ratio``).

.. list-table::
   :header-rows: 1

   * - Figure
     - L1 (S2 flow)
     - L3 (current flow)
     - S4 (release layout)
   * - Hold buffers
     - 8,009 and 296 capture buffers
     - 2,903
     - 2,943
   * - Standard cells placed
     - 51,104
     - 45,412
     - 45,442
   * - Standard-cell area
     - 9,367.0 um2
     - 8,898.3 um2
     - 8,899.1 um2
   * - Standard-cell leakage at SS
     - 1.298 mW
     - 1.253 mW
     - 1.245 mW
   * - Idle power ratio
     - 10.8%
     - 10.9%
     - 10.9%
   * - Hold WNS at FF, func and shift
     - +4.7 ps, +4.7 ps
     - +5.9 ps, +8.2 ps
     - +5.6 ps, +5.6 ps
   * - Scan chain length (cell to cell)
     - 42,891 um
     - 58,407 um
     - 58,441 um
   * - Setup WNS at SS
     - +68.2 ps
     - +55.1 ps
     - +47.9 ps

S4 is L3 with the lockup latch moved beside its clock flop (commit e918c0c), rebuilt from an empty folder and
signed off by the whole run. The hold buffers fell by 63% in S4, or by 65% counting the capture buffers. The chains are 36% longer, which costs
only wire on paths that run at the 10 ns shift clock.

Hold buffers of L3 by the pin they delay::

    hold_buffers: sram        424
    hold_buffers: scan        202
    hold_buffers: capture     606
    hold_buffers: data       1358
    hold_buffers: port          9
    hold_buffers: other       304
    hold_buffers: total      2903

The remaining groups have other causes. At the clock tree stage of L2, 737 of the 954 buffers of the data
group sat on the fetch registers that take the AXI read data, about five on each of 148 paths. Those inputs have
a minimum delay of 0 against the mean clock arrival and are captured by registers clocked after the mean.
Clocking those registers earlier would move the cost to their own outputs, and was not tried.
