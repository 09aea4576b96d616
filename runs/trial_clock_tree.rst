Trial clock tree
================

A trial tree was built on a placed netlist from before commit fe0869b (15,108 flops, some units still stand-ins),
with the tree builder's own topology, SLVT buffers and gates, and no repair, to see whether the 350 ps insertion
cap and the 80 ps skew limit are in reach. It was measured twice: by the flow's timer at placement, and by the
project's insertion script (``scripts/clock_tree.tcl``) with the SDC's 5% late derate and wires estimated from
placement.

.. list-table::
   :header-rows: 1

   * - core_clk
     - Flow timer, SS
     - Flow timer, FF
     - Insertion script, SS
     - Insertion script, FF
   * - Insertion
     - 296 to 376 ps
     - 204 to 269 ps
     - 410 to 490 ps
     - 302 to 388 ps
   * - Skew
     - 80 ps
     - 65 ps
     - 80.2 ps
     - 86.2 ps

Both miss the cap. The latest registers were the fetch's, under the north edge. The placer had moved the root
gate ``u_cg_root`` to the middle of the core, 110 ps down the tree from the clock pin, and the tree was built on
the platform's default clock wire resistance. The fixes taken into the clock-tree stage are: the root gate fixed
at the southwest corner beside the clock pin before global placement, a trunk on M7 and M6 with a non-default
rule, the clock wire RC of the real layer, and every gated net listed to the tree builder. The two measurements
differ by the derate and by the wire estimate; the routed, extracted design decides.
