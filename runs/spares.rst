Spare cells and the base of release 1.2
=======================================

Release 1.1 had no spare cells, and synthesis folded the revision byte of ``ID`` into the read logic, so any
functional fix after the base masks meant a full respin. Release 1.2 adds islands of spare cells to the base
layers and gives each revision bit a tie cell of its own. The runs below built that base. Figures of the flow
are its own extracted slack after the ECO and ``make layout-figures`` on the final database. Run B1 is the
first build with the revision ties alone (commit 616c7fa: setup +30.1 ps, 2,178 hold buffers, 45,161 cells), and
run B6 a development build of commit f10a375. Its clean run S8 failed only the drop, and commit 86ec2d8 mended the
power grid; run S9, the clean ``make signoff`` of 86ec2d8, built the layout of release 1.2.

Island design
-------------

An island holds 15 cells. The mix follows the fixes that are likely in this block: a register bit with its term
in the APB read mux, a compare or count bit, an enable or clock gating term, and a delay on a short path.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Cell
     - Flavour
     - Inputs tied
     - Use in a fix
   * - SDFHx1
     - LVT
     - D low
     - register bit
   * - ICGx1
     - LVT
     - low
     - clock gate for a new group of registers
   * - AO22x1
     - LVT
     - high
     - read-mux term, hold term of a register with an enable
   * - NAND2x1, NOR2x1
     - LVT
     - low, high
     - enable or gating term
   * - AOI22x1, OAI22x1
     - LVT
     - high
     - compare, count or gating term
   * - XOR2x1
     - LVT
     - high
     - compare or count bit
   * - INVx1, INVx3
     - LVT
     - high
     - polarity and drive
   * - BUFx2, BUFx4
     - LVT
     - low
     - drive
   * - HB1xp67
     - RVT
     - low
     - hold delay
   * - TIEHIx1, TIELOx1
     - RVT
     - none
     - the island's ties, and the spare ties of the revision bits

A metal change cannot change a cell's flavour or size. The logic cells, the flop and the clock gate are LVT, which
is fast enough for a path near the 30 ps setup margin that the flavour assignment leaves, leaks a sixth of SLVT
and does not count against the SLVT share. The delay cell and the ties are RVT, the slowest and least leaky
flavour. Each input is tied to the island's TIEHI or TIELO at the level that leaks least in the kit's Liberty
(NAND2 with its inputs low, NOR2 with its inputs high, for example). Outputs are unloaded.

The islands are placed by ``flow/spares.tcl`` after global placement and before the chains are stitched, on a
27 um triangular grid with more islands where a row lies over 16 um from every island (the channel between the
error-line SRAMs, for example). Detailed placement legalizes them. Spare gates and ties carry dont-touch, and
every pass of the flow that would resize, swap, re-flavour, rewire or remove a cell leaves the spares and the
revision ties by name; ``dof_check_held`` stops the flow when one of them is gone, changed or rewired.

Spare flops
-----------

A spare flop must be clocked within the insertion and skew targets when a fix uses it, and must not cost scan
coverage. Each spare flop is therefore clocked from the start, through the tree, and shifts in a chain with D
tied low. A first build hung each spare flop on the clock net of its nearest functional flop, behind that flop's
own clock gate. Sign-off's equivalence check then left 60 of the 90 spare flops undecided, since a register that
the RTL lacks, behind an enable it does not own, has a next state that the check cannot settle. Each spare flop
now takes the clock of its nearest flop above that flop's own enable gate: the root-gated core clock for 80 of
them, and a clock port for the other 10. Equivalence then proves all 15,578 registers. The root gate stops the
spare flops in idle, and 80 of the 90 count as gated. A fix that needs an enable takes it from the island's clock
gate or from an AO22 hold term.

A spare flop is a tree sink like any other, and its chain keeps it when a fix rewires its D and Q, so a fix costs
no coverage, and the scan shift simulation runs through every spare flop.

Revision ties
-------------

The eight revision bits come from ``u_regs.g_revision[N].g_tie.u_tie`` (TIEHIx1 for bit 0, TIELOx1 for the
others). Synthesis keeps them by dont-touch. The stock floorplan's tie fan-out repair replaced all eight with
ties of its own in the first build, so the floorplan now marks them dont-touch before that repair. Every
revision tie lies within 11.7 um of a spare tie of the other value, in island 034 (S9).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (S9, make layout-figures and the own checks)
     - Value
     - Target
   * - Islands, spare cells
     - 90, 1,350
     -
   * - Spare area of standard-cell area
     - 165.3 of 8,934 um2, 1.85%
     - 1% to 3%
   * - Worst distance of a placed cell to a spare
     - 15.1 um
     - 20 um
   * - Hold buffers
     - 1,668
     - 2,000
   * - SLVT share, spares included
     - 3.03%
     - 32%
   * - Flops behind clock gates, spares included
     - 99.11%
     - 95%
   * - Idle standard-cell power, spares included
     - 6.6% of full load
     - 15%

Sign-off's figures of the same layout are those of run S9 (Sign-off runs).

.. image:: spares.png

The picture shows the spare islands (small grey groups) among the macros of run S9, with the standard cells
left out.

Other changes of the base
-------------------------

*Frozen outline.* The core was derived from each netlist's area at 52%. The revision ties moved the die to
297.756 x 187.650 um (55,875 um2), above the 55,870 um2 goal, so the core is now fixed at its RTL-freeze size of
293.382 x 183.330 um, and the floorplan check still holds utilization (52.0% at the start of placement) and
aspect on the DEF.

*Buffers that drove nothing.* Eight buffers of the floorplan's repair fed the synthesized scan_en net of the clock
gates' test pins, which the scan swap then tied to the port, and one buffer of placement's repair fed the lockup
latch, whose D the tree-order stitching reconnects. The swap and the stitching now remove what they unload, and the
ECO stops on any buffer, inverter or delay cell that is not held and drives nothing (``make data-loads-broken``
shows it stop).

*Drop on the row above the tile buffers.* Run S8, the clean ``make signoff`` of f10a375, passed every check but
the drop:

::

    FAIL  ir           1 of 2 items passed, 2362 s
            fail drop/VDD: 2.8713 % (at most 2.4), 18.1 mV at clkbuf_5_5__f__08242_ (171.126, 171.45)

The worst nodes lay along one rail, y = 171.45 um, from x = 165 to 181 um, and its vias from M1 to M2 carried no
current. That rail is the lower one of the first row above the tile buffers, whose top edge is at 169.44 um. The
power grid keeps core vias out of a 2 um halo around the macros, which ends at 171.44 um, so the via stacks of
that rail fell 0.01 um inside it and the rail was fed from 24.3 um away (every other rail within 5.5 um). Release
1.1 had its worst drop on the same row (1.48%, at a leaf clock buffer); here a BUFx12f buffer of the tree landed
on it. The macro grid's halo is now 1.9 um above and below the macros, under the 2 um row halo, every rail reaches
a via within 5.5 um, and the floorplan check fails a rail farther than 6 um from one (it fails S8's placed design).
Run S9 then passed the drop (Sign-off runs).

*RVT before the clock tree.* The floorplan's repair, timed by wire load models, moves most cells to RVT, so
placement works on a netlist that misses setup until the clock tree stage assigns flavours by slack. Two pairs of
builds barred RVT until then (``DOF_VT_EARLY_RVT = 0``):

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 12 12 10

   * - Run
     - Build
     - Placed setup (ps)
     - Final setup (ps)
     - Hold buffers
     - Area (um2)
     - Leakage (mW)
   * - B2
     - no spares, RVT allowed
     - -31.0
     - +30.0
     - 1,901
     - 8,780
     - 0.372
   * - B3
     - no spares, RVT barred
     - +4.2
     - +30.0
     - 2,008
     - 8,826
     - 0.434
   * - B4
     - spares, RVT allowed
     - -17.7
     - +30.0
     - 1,421
     - 8,948
     - 0.436
   * - B5
     - spares, RVT barred
     - +59.2
     - +30.1
     - 2,034
     - 8,996
     - 0.445

Barred from RVT, the floorplan's repair upsizes about 7,700 cells instead, and the flavour assignment keeps their
sizes, so more paths need hold buffers. The routed results were worse in both pairs, and RVT stays allowed
(``DOF_VT_EARLY_RVT = 1``).
