Clock tree, routing and the timing ECO
======================================

Runs R1 to R8 took the placed design through the clock tree, timing repair, global and detailed routing, fill
and GDS, each from the stage that changed, with four threads and seed 1. The figures are from the flow's own
extraction with the SDC's 5% derate. Sign-off's figures for the final design are in ``signoff.rst``.

Root gate and trunk
-------------------

The trial tree had left the root gate ``u_cg_root`` in the middle of the core, 110 ps down the tree from the
clock pin, with 296 to 376 ps of insertion. The gate is now fixed in the first row beside the clock pin before
global placement, and the trunk runs on M6 and M7 (``MIN_CLK_ROUTING_LAYER = M6``) with a double-spacing rule
on its 21 top nets. Every clock gate drove a single buffer 13 levels deep until the gates were sized to their
registers (ICGx2 to ICGx5, SLVT).

.. list-table::
   :header-rows: 1

   * - Change
     - core_clk insertion at SS
     - Skew
   * - Root gate fixed beside the pin (placement estimate on M5)
     - 343 to 378 ps
     - 35 ps
   * - Gates sized to their registers (tree builder's figure)
     - 295 to 313 ps
     - 18 ps
   * - Trunk on M6 and M7, routed and extracted
     - 233 to 304 ps
     - 71 ps

SRAM clock pins
---------------

An SRAM clock pin loads 25 fF. Hung on a BUFx4 leaf it made a 64 ps stage, and the tree builder put the macros
on far leaves (435 to 502 ps). Each macro now has its own BUFx8, fed from the nearest leaf net that drives clock
gates, so that the macro is clocked with the registers around it. Fed one level higher, the macros were 25 to
34 ps early and the skew was 71 ps; fed from the gate leaf, it fell to 48 ps for about 860 more hold buffers.

Shift mode
----------

In shift mode one tester clock drives both clock ports, and the APB tree arrived 150 ps before the core tree, so
``apb_prdata`` missed output hold by 33 to 42 ps at sign-off. Ten SLVT buffers at the ``pclk`` port balance the
two trees at SS. The configuration crossing inside scan_clk then still missed hold at FF by up to 1.8 ps at 16
endpoints, which the flow's timing, with both corners loaded, read as met. The ECO now puts one buffer before each
of the 296 configuration capture flops. (Run L3 of ``hold.rst`` later traced the misreading to the ECO's reading
of its extraction for one corner only, and dropped these buffers.)

Hold margin
-----------

With a hold margin of 10 ps, repair added 10,935 hold buffers and left +4.3 ps at FF. A margin of 5 ps needed
7,084 and left +5.4 ps. Most hold buffers sit on scan paths, where neighbouring flops of a chain hang on
different branches of the tree and the 5% derate on about 250 ps of unshared clock costs about 25 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - core_clk at SS
   * - Placement (ideal clocks)
     - +16.6
     - not run
     - 41,613
     - not built
   * - Clock tree and repair
     - +17.6
     - +5.4
     - 48,221
     - 287 to 332 ps, skew 45 ps
   * - Global route and repair (overflow 0)
     - +19.1
     - +6.7
     - 49,678
     - 280 to 329 ps, skew 49 ps
   * - Detailed route (no router violation)
     - +21.7
     - +0.1
     - 49,678
     - 267 to 315 ps, skew 48 ps
   * - Timing ECO
     - +22.9
     - +4.2
     - 50,549
     - unchanged

The cell counts before the ECO are the flow's own. The count after it is taken from the final DEF (standard cells
without taps and fill) and includes the 296 capture buffers and the 16 scan-out gates. Not checked in these runs:
DRC and LVS of the GDS, IR drop and power, which the whole sign-off run covers.
