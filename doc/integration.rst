Integration notes
=================

This page is for the chip team that places ``dof`` in the SoC. Ports, registers and the rules at the ports are in
the interface document. The figures that the block meets are in the README's targets table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock or reset
     - What the SoC must provide
   * - clk
     - core_clk, 909 ps
     - From the shared clock generator at the southwest corner. The block's own tree is built to the NoC
       neighbour's insertion delay (350 ps at most), and port budgets count from the mean arrival at the
       registers.
   * - pclk
     - apb_clk, 10 ns
     - Asynchronous to ``clk``. No phase relation is assumed.
   * - rst_n
     - core reset
     - Asserted asynchronously, at least 8 ``clk`` cycles. The NoC port beside the block must share this reset,
       because the AXI masters drop their outstanding transactions with it.
   * - presetn
     - APB reset
     - Asserted asynchronously, at least 4 ``pclk`` cycles. It may be asserted alone at any time.

In shift mode one tester clock (scan_clk, 10 ns) drives both ``clk`` and ``pclk``, and ``scan_en`` is high.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - AXI read (``rd_*``)
     - north
     - 410 ps
     - 360 ps
   * - AXI write (``wr_*``)
     - east
     - 360 ps
     - 410 ps
   * - Frame handshake (``frm_*``)
     - south, near the clock
     - 455 ps
     - 455 ps
   * - APB (``apb_*``)
     - south, near the clock
     - 5 ns
     - 5 ns

Each input is taken as driven by a BUFx4 (LVT) and each output as loaded by 4 fF. The handshake outputs (every
valid and ready) are also ANDed with the raw reset input of their domain inside the block, so they fall with the
reset before its synchronizer acts.

Power and layers
----------------

Signals use M1 to M7. M8 and M9 carry power only, and the block expects flip-chip bumps at a 50 um pitch over it,
VDD and VSS in a checkerboard, each bump feeding the M9 straps of its net under its pad. The IR-drop budget of
the block is 3% per rail at 1.25 times full-load power, which is 2.4% at full load. The macros are counted at
3 mW (256x64), 5 mW (256x128) and 8 mW (256x256).

Scan
----

Every flop is a scan flop, in 16 chains between ``scan_in[i]`` and ``scan_out[i]``, balanced within one flop. A
lockup latch sits where a chain passes from the ``pclk`` tree to the ``clk`` tree. Chains of odd length invert
their data, because the kit's scan flop has only an inverted output. The chain order is written by the flow to
``build/pnr/scan_chains.txt``.

Hand-off views
--------------

The hand-off views are the GDS, the final netlist, the SDC of each mode, the SPEF of each corner, and the block's
LEF and Liberty. They are built under ``build/`` and never committed. The state of each is given in the README.
