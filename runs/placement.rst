Placement of the trial netlist
==============================

Runs P1 to P3 took the full RTL through synthesis, floorplan, scan swap, global placement, scan stitching and
detailed placement, with four threads and seed 1. The outline follows the synthesized area: a core of
293.4 x 183.3 um (aspect 1.600) at 52.0% utilization, with 8,096 um2 of cells, 277 um2 of taps and 19,599 um2 of
macros. The picture of P3 is ``placed.png``.

P1: the filter's adder tree
---------------------------

The two failing endpoints were the accumulators of the vertical filter::

    u_upsample.g_lane[2].acc[19]  854.0 required  874.7 arrival  -20.7 (VIOLATED)
    u_upsample.g_lane[2].acc[18]  853.3 required  861.4 arrival   -8.2 (VIOLATED)

The path ran from a product register through seventeen full adders: synthesis had built the sum of four 18-bit
products and the rounding constant as a ripple chain. The sum was split into two pair sums and a final add, one
pipeline stage more. The stage count of the filter is internal, because the column strobes travel with the data.

P2: the multiplies
------------------

With the adds split and the clock gates inferred only for enables of 16 bits or more, the worst paths moved to the
multiplies, from the line buffers' output registers into the product registers::

    u_upsample.g_lane[0].product[0][17]  859.1 required  887.9 arrival  -28.8 (VIOLATED)

Each 8 x 10-bit multiply was split into two 8 x 5-bit halves of the sample, registered separately and joined in
the pair sums, where a carry-save add of four terms fits the cycle. The coefficients were given a local register
in the filter, to take the wire from the active configuration off these paths.

P3: result
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst endpoint
     - WNS (ps)
     - TNS (ps)
   * - P1
     - filter accumulator
     - -20.7
     - -28.9
   * - P2
     - filter product
     - -28.8
     - -44.9
   * - P3
     - filter pair sum
     - +50.3
     - 0.0

The next paths in P3 are the fetch write queue's scan input (+60.5 ps) and the packer's row base adders
(+62.9 ps). The bench matched every pixel after both changes. Not checked at this stage: hold, clock insertion,
routing and extracted parasitics.
