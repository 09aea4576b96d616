Leakage and hold-buffer recovery (release 1.1)
==============================================

Release 1.0 (S4) left 1.241 mW of standard-cell leakage at SS in the full-load window, and 2,943 hold buffers. Its data cells were LVT,
with SLVT on critical paths, and its clock tree buffers and clock gates were SLVT. The kit's RVT cells share
footprint, pins and metal with the LVT and SLVT ones and leak about a sixth of LVT. Runs V1 to V13 moved the design
to RVT wherever setup allows and removed hold buffers at their causes. Each ran the flow from synthesis with four
threads and seed 1. ``make layout-figures`` gives the cells, hold buffers by group and leakage by flavour, the own
clock tree check gives insertion and skew, and ``signoff run --only slack,electrical`` the sign-off slacks where
listed. S6 is the clean ``make signoff`` of the result.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S4, 9ddd92f)
     - Release 1.1 (S6, 6603ced)
   * - Standard-cell leakage at SS, full-load and idle windows
     - 1.241 and 1.447 mW
     - 0.434 and 0.543 mW (-65%)
   * - Leakage by flavour (cells, mW at SS)
     - LVT 42,274, 0.630; SLVT 3,168, 0.615
     - RVT 38,446, 0.086; LVT 4,490, 0.074; SLVT 1,502, 0.269
   * - Flavour shares of cells
     - LVT 93.0%, SLVT 6.97%
     - RVT 86.5%, LVT 10.1%, SLVT 3.38%
   * - Standard-cell power at SS: full load, idle, 4K60
     - 21.149, 2.305 (10.9%), 3.917 (18.5%) mW
     - 18.329, 1.279 (7.0%), 2.740 (14.9%) mW
   * - Hold buffers (sram, scan, capture, data, port, other)
     - 2,943 (417, 196, 613, 1,380, 16, 321)
     - 1,493 (443, 79, 0, 839, 11, 121)
   * - Placed standard cells, area
     - 45,442, 8,899 um2
     - 44,438, 8,754 um2
   * - Setup WNS and TNS, func, SS (sign-off)
     - +47.9 ps, 0
     - +30.6 ps, 0
   * - Hold WNS at FF, func and shift (sign-off)
     - +5.6 ps, +5.6 ps
     - +9.1 ps, +9.1 ps
   * - Clock insertion and skew at SS (own check)
     - 233.1 to 293.9 ps, 60.8 ps
     - 262.8 to 321.5 ps, 58.7 ps
   * - Clock latency and skew (sign-off)
     - 261 ps, 31 ps
     - 285 ps, 37 ps
   * - Static drop at full load, VDD and VSS
     - 1.64%, 1.29%
     - 1.48%, 1.01%
   * - Power at the workload, SS (sign-off, SRAMs included)
     - 120.8 mW
     - 118.0 mW

Leakage and power by window come from the power runs of S4 and S6 (the power document), slacks, latency and drop
from their whole sign-off runs, and the flavour, cell and hold-buffer figures from ``make layout-figures``, for
release 1.0 on a rebuild of 4b521a1 whose final DEF equals S4's. The hold-buffer groups of release 1.0 differ a
little from those of run L3 in the hold record, which sorted an earlier layout.

Where the flavour is chosen
---------------------------

A what-if on the routed database of 4b521a1, which rebuilds S4's layout, showed where the leakage was (flavours
swapped in place, SS, routed parasitics). The clock group (1,170 SLVT tree buffers and 968 SLVT clock gates)
leaked 0.572 mW, the 15,515 LVT flops 0.432 mW and the rest of the logic 0.240 mW. Moving the tree buffers to LVT
would have saved 0.28 mW but added 47 ps of insertion delay, so they stay SLVT.

Three places for the data cells' flavour were tried, each with RVT clock gates and the shift-mode exception below:

.. list-table::
   :header-rows: 1

   * - Run
     - Flavour chosen
     - Hold buffers
     - Leakage (mW)
     - Cell area (um2)
     - Setup after the ECO (flow)
   * - V1
     - after the clock tree (every data cell to RVT, then raised on paths under 30 ps), again at the ECO
     - 1,552
     - 0.357
     - 8,750.0
     - +18.5 ps (sign-off +20.4 ps)
   * - V2
     - on the routed database only (the same procedure in the ECO)
     - 1,670
     - 0.365
     - 8,755.0
     - +18.7 ps
   * - V3
     - by synthesis, with RVT in its libraries and no assignment in the layout
     - 1,833
     - 0.493
     - 8,802.9
     - -3.7 ps

Synthesis chose RVT for cells whose wires it could not yet see, and the layout missed setup. The routed database
alone gave nearly the same leakage as V1, but its hold buffers had been put in against the faster LVT delays. The
assignment therefore runs after the clock tree, before hold repair (``flow/stage_cts.tcl``), and again on the
routed database in the ECO (``flow/eco.tcl``), where a swap between flavours touches no wire. The procedure is in
``flow/vt.tcl``. Every cell off the clock tree and outside the dont-touch scan enable tree goes to RVT. Each round
then takes the worst path to every endpoint under the margin and raises its slowest-flavoured cells, largest delay
first, until a quarter of their delay covers the shortfall. It converges in 10 to 19 rounds and a few seconds.

Two faults of the first version were found on the way:

- A master swap drops the parasitics of the cell's nets, so in V1 to V4 the rounds after the first saw ideal wires
  on the swapped cells, and the ECO's own extraction then read up to 13 ps less slack. From V5 on the parasitics
  are estimated (clock tree stage) or read from the SPEF (ECO) again after every round.
- The ECO's hold repair in shift mode cannot see the functional setup paths. In V9 it slowed the path from
  ``scan_in[0]`` to the APB reset synchronizer, and sign-off read +12.1 ps where the ECO had left +30 ps. From V13
  on the functional repairs keep the 30 ps margin as their setup margin, and the flavours are raised again after
  the shift repair. The ECO's last extraction and sign-off then agree (+30.0 and +31.4 ps).
- Up to V13 the ECO's first pass ran inside the incremental routing session, which counts a master swap as a pin
  change and took the detailed wires off every net of a swapped cell (8,864 in V13). The router drew them again
  without violations, but the routing was no longer the one that had been timed. From commit 6603ced the pass runs
  before the session, which then reroutes 11 nets (setup +30.6 ps and hold +9.1 ps at sign-off on that layout).

Clock gates and SRAM clocks
---------------------------

With RVT clock gates the tree's latency barely changed in the what-if, but in the flow the gated registers came
later. The SRAMs of release 1.0 are clocked one buffer level early on purpose (``DOF_SRAM_CLOCK_LIFT = 1``), and
the own clock tree check measures skew over registers and SRAMs together, against 80 ps. V7 failed it:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gates
     - SRAM clock fed
     - Insertion, skew at SS
     - Hold buffers
     - Leakage (mW)
   * - V7
     - RVT
     - one level above the gates
     - 230 to 325 ps, 95.1 ps (fails)
     - 1,393
     - 0.361
   * - V9
     - LVT
     - one level above the gates
     - 237 to 315 ps, 78.2 ps
     - 1,125
     - 0.434
   * - V10
     - RVT
     - at the gates' level
     - 273 to 323 ps, 50.1 ps
     - 1,895
     - 0.360
   * - V11
     - SLVT
     - one level above the gates
     - 252 to 309 ps, 57.7 ps
     - 1,528
     - 0.522
   * - V12
     - LVT
     - at the gates' level
     - 262 to 322 ps, 60.0 ps
     - 1,548
     - 0.430

V9 had the fewest hold buffers but left 1.8 ps of the skew limit, and V10 the least leakage but came within 105 of
the 2,000 hold buffers. V12 keeps 20 ps of the skew limit, 28 ps of the insertion limit and 452 of the hold buffer
target, at 35% of release 1.0's leakage, so the flow takes LVT clock gates (``DOF_CLOCK_GATE_VT``) and feeds the
SRAM clock buffers at the gates' level (``DOF_SRAM_CLOCK_LIFT = 0``). The root gate stays ICGx2 SLVT.

Scan enable slew
----------------

From V1 on, sign-off's electrical check failed at five scan enable pins (0.381 ns against 0.32 ns), all on one
leaf of the scan enable tree, which is built from the positions before global placement. Five flops of
``u_axi_wr`` had been placed 30 to 43 um east of the leaf and its other 19 flops. A BUFx6f leaf (V5) still left
0.354 ns, so the wire was the cause. After detailed placement, every scan enable pin more than 20 um from its leaf
now moves to the nearest leaf with room (``flow/scan_enable_regroup.tcl``, 2,016 pins), and the leaves left empty
(10) are removed. The check passes from V6 on.

Hold buffers by group
---------------------

*Capture group (613 in release 1.0).* The configuration capture register ``u_cfg_sync.cfg_pending`` takes the
committed set ``u_cfg_sync.committed`` on its D pins. In shift mode one tester clock drives both trees, and the
kit's scan flop Liberty keeps a D hold arc without a ``when`` beside the two arcs conditioned on ``!SE``, so case
analysis of ``scan_en`` = 1 left that path timed against a pin that the flop ignores while it shifts. The
shift-mode SDC now drops the hold check from exactly the 296 ``committed`` clock pins to the 296
``cfg_pending`` D pins. The scan shift simulation drives every functional input (331 bits) and APB transfers on
every shift cycle and passes. On a copy of the netlist whose capture flops have ``SE`` tied low it fails
with 2,087 wrong bits on the 1.1 layout (``make scan-shift-broken``). The held-at-0 bench also fails on that copy,
because the committed set shifts through its own chain, so the traffic adds no detection there. The group is gone.

*Data group (1,380 in release 1.0).* Most of it sits behind ``rd_rdata``, whose minimum input delay stays 0
against the mean clock arrival. The 170 registers that take input ports through buffers alone hang on 12 clock
gates, each with a buffer after it, so they are clocked about 30 ps after the mean at FF. Two clock-side
fixes were measured on the path from ``rd_rdata[6]`` to ``u_fetch.beat_words[0]``, whose capture clock arrived at
196.0 ps in release 1.0:

- Each gate's clock pin hung two tree levels higher (V1): 203.1 ps. The long wire to the higher net cost more
  than the two buffers it skipped.
- A BUFx8 beside each gate, fed two levels higher (V4, and V8 against V7): 198.2 ps. Over the design the fetch
  registers' hold buffers fell from 602 to 368, but the registers then launched earlier, and the groups behind
  them rose by 175 (``u_skew`` 79 to 140, the other group 138 to 213). The net saving was 59 buffers, for 12
  more SLVT clock buffers and 3 ps of setup.

Neither moved the capture clock by the 30 ps that the cause needs, so the flow keeps the gates where the tree
builder put them.

*SRAM and scan groups (417 and 196 in release 1.0).* The RVT flops' slower clock-to-output and the RVT cells in
front of the SRAM inputs cover part of the hold that these paths need. The scan group falls to under 100, since
neighbouring flops of a chain share most of their clock path and RVT flops launch later. The SRAM group depends
on how early the SRAMs are clocked (30 to 133 with the SRAMs a level early, 420 to 501 at the gates' level): the
fakeram inputs need 50 ps of hold at every corner, and the SRAM clock now comes with the registers'.

*Port and other groups (16 and 321 in release 1.0).* In V13 the 11 port buffers sit between the APB read data
output buffers and ``apb_prdata``, whose minimum output delay is 0 against the mean arrival. Of the 121 other
buffers, 101 delay the read data of the line buffer and tile buffer SRAMs on short paths into logic gates (51
and 50), and 12 stand between ``rd_rdata`` or ``rd_rid`` and their input buffers, where the fetch registers' cost
shows up before the buffer. The rest are single paths. The SRAM read paths were not examined further.

Unloaded clock buffer
---------------------

``clkbuf_leaf_0_u_cfg_sync__0342_`` of S4 was the leaf that the tree builder gave the one lockup latch. The
stitching in tree order then moved the latch to the clock net of its new flop and left the leaf without sinks.
The old clock net of every moved or removed latch now goes through the same unloaded-buffer removal as the old
scan input nets, and the clock tree stage stops when a cell on a clock net drives nothing. On a copy of the clock
tree database of commit 6603ced with one leaf's 22 sinks taken off (``make clock-loads-broken``), the check
stopped as it should::

    unloaded_clock_buffer: taking 22 sinks off clknet_leaf_0__08242_
    dof: every clock tree buffer drives a load
    unloaded_clock_buffer: the check stopped as it should: dof: 1 clock tree buffers drive nothing: clkbuf_leaf_0__08242_
    unloaded_clock_buffer: PASS

Not done
--------

- The hold buffers are put in at the clock tree stage against estimated wires, and none is taken out on the
  routed database. On the fetch path above the routed hold slack was 22 ps with three hold buffers, so some are
  spare.
- The clock tree buffers stay SLVT and carry most of the leakage left.
- Seven ``rebuffer`` cells of the timing repairs drive nothing in the final layout. Where they lose their loads
  was not traced, and the clock tree stage's check covers only cells on clock nets.
- The flow's setup repair at the floorplan stage may swap flavours too, and with RVT in the libraries it moves
  about 33,600 cells to RVT under wire load models. Placement therefore sees mostly RVT cells and its timing reads
  -57.6 ps, until the assignment after the clock tree sets the flavours by slack again. Keeping RVT out of the
  stages before the tree was not tried.
