Concarneau-DOF integration
==========================

``dof`` is delivered as one flat hard block in ASAP7. The die is 297.702 x 187.650 um with the core 2.16 um inside
it on every side, and the outline has not changed since RTL freeze (commit fe0869b). The block has two
asynchronous clocks, ``clk`` (core_clk, 909 ps) and ``pclk`` (apb_clk, 10 ns), one supply pair VDD and VSS, and 13
SRAM macros inside. Ports, registers and reset rules are given in the Concarneau-DOF interface. This page covers
what you need to place the block in the SoC, time it, power it and test it. A second SoC takes a west-facing
derivative with its own outline, pins and bumps (West-facing derivative). Revision B adds a monochrome output and
is made from each layout by a metal-only change (Revision B).

Pins
----

Signal pins sit on the die edge, on M5 along the north and south edges and on M4 along the east and west edges.
The pin placer orders the pins of each group within its range, so the order can change from one layout to the
next. Take the exact positions from the hand-off LEF or DEF.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Ports
     - Edge
     - Layer
     - Range
   * - ``clk``
     - south
     - M5
     - first M5 track at least 1 um east of the core's west edge, 0.6 um long from the die edge
   * - ``pclk``, ``rst_n``, ``presetn``, ``frm_*`` (21), ``apb_*`` (81)
     - south
     - M5
     - from 3 um east of the core corner to the east side of the line buffers
   * - ``rd_*`` (324)
     - north
     - M5
     - from the east side of the line buffers to the east side of the tile buffers
   * - ``wr_*`` (358)
     - east
     - M4
     - the core height less 10 um at each end
   * - ``scan_en``, ``scan_out[15:0]``
     - south
     - M5
     - from the east side of the line buffers to the west side of the error line macros
   * - ``scan_in[15:0]``
     - west
     - M4
     - under the line buffers, near the southwest corner
   * - VDD, VSS
     - top
     - M9
     - 44 straps of each net, 2 um wide, across the core height

Clocks
------

The core clock enters at the southwest corner, and the root clock gate of the block is placed in the first row
beside the ``clk`` pin. You must bring the chip's clock to that corner. ``pclk`` is asynchronous to ``clk``, and no
phase relation between them is assumed in functional mode.

.. list-table::
   :header-rows: 1

   * - Budget (func mode, SS, 5% derate)
     - Limit
   * - ``core_clk`` insertion delay, port to every register and SRAM clock pin
     - 350 ps at most
   * - ``core_clk`` skew over the same pins
     - 80 ps at most
   * - Setup and hold uncertainty, both clocks
     - 27 ps and 8 ps

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The chip side of
each interface must therefore be timed against a clock that reaches its own registers at that mean arrival. The
hand-off SDCs carry the budgets with the mean arrival of the final layout already resolved.

Port budgets
------------

Every budget is counted from the mean clock arrival at the registers of the named clock. The input figure is the
latest time after it at which a signal may reach the pin, and the output figure is the time that the chip needs
between the pin and its capturing register. Minimum delays are 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 16 14

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - AXI read (``rd_*``)
     - north
     - core_clk
     - 410 ps
     - 360 ps
     - func
   * - AXI write (``wr_*``)
     - east
     - core_clk
     - 360 ps
     - 410 ps
     - func
   * - Frame handshake (``frm_*``)
     - south
     - core_clk
     - 455 ps
     - 455 ps
     - func
   * - APB (``apb_*``)
     - south
     - apb_clk
     - 5 ns
     - 5 ns
     - func
   * - Scan ports (``scan_*``), idle
     - south, west
     - core_clk
     - 455 ps
     - 455 ps
     - func
   * - ``rst_n``, ``presetn``
     - south
     - own domain
     - 100 ps
     - none
     - func
   * - Every port
     - all
     - scan_clk
     - 3 ns
     - 3 ns
     - shift

The block was timed with every input driven by a BUFx4_ASAP7_75t_L and every output loaded by 4 fF. The
hand-off Liberty leaves the drivers out, so your own drivers and loads apply at the chip level.

Every valid and ready output is ANDed inside the block with the raw reset input of its domain. A reset therefore
reaches those outputs combinationally, which is why each reset has an input budget. Into its own synchronizer a
reset is asynchronous and is only bounded to 909 ps.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Reset
     - Domain
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - The NoC port beside the block must share this reset, because the AXI masters drop their outstanding
       transactions with it.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - Can be asserted alone at any time. The core keeps its configuration and finishes a frame in flight.

Both resets are active low and can be asserted asynchronously, together or apart, in any order. Each is released
through a two-flop synchronizer of its own domain, so you can release it at any time. Keep the clock of a domain
running while its reset is asserted, because the gated flops are reset synchronously through clock gates that the
reset holds open. What each reset clears is given in the Concarneau-DOF interface (Resets).

Power grid and bumps
--------------------

The block has one supply domain. Its grid runs from rails on M1 and M2 through straps on M5, M6 and M7 up to M8
and M9, which carry power only. Signals route on M2 to M7, with M1 used for pin access.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Block use
     - Chip use over the block
   * - M1 to M7
     - signals, rails, and straps on M5 to M7
     - none
   * - M8
     - horizontal straps, 2 um wide, a VDD and VSS pair every 6 um
     - none
   * - M9
     - vertical straps, 2 um wide, a pair every 6.25 um, exported as the VDD and VSS pins
     - bump landings only

Route no chip wire across the block. The chip supplies the block through flip-chip bumps on a 50 um
checkerboard over the core, 12 for VDD and 12 for VSS, each with a 20 um pad that lies over two or three M9 straps
of its net. In die coordinates the bump centres are:

.. list-table::
   :header-rows: 1

   * - Axis
     - Centres (um)
   * - x (6 columns)
     - 23.851, 73.851, 123.851, 173.851, 223.851, 273.851
   * - y (4 rows)
     - 18.825, 68.825, 118.825, 168.825

The bump at (23.851, 18.825) is VDD, and VDD and VSS alternate along each row and column. The block's drop
analysis feeds every M9 strap under a pad of its net at nine points, every 2.5 um along the pad.

The drop budget of the block is 3% per rail at 1.25 times full-load power, which is 2.4% at full load. The
analysis is static, at the average power of the full-load window. Its feed points stand for the bumps, so the
drop in the bumps, the package and the chip's own grid is outside it and must be budgeted at the chip level. The
SRAM macros are counted at 3 mW (256x64), 5 mW (256x128) and 8 mW (256x256) each.

Scan
----

Every flop of the block is a scan flop, on 16 chains from ``scan_in[i]`` to ``scan_out[i]``. In the grades'
layouts (S30, S36) the chains hold the netlist's 15,517 flops and 90 spare flops, 976 or 975 in each chain, in
the order of each layout's ``dof_scan_chains.txt``. While ``scan_en`` is high, every flop
takes its scan input, every clock gate is open and every SRAM enable is held low. In functional mode ``scan_en``
must be low, and each ``scan_out`` port then reads 0.

To shift the chains, hold the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - In shift
   * - ``clk`` and ``pclk``
     - the tester clock (scan_clk, 10 ns), both ports from one source
   * - ``scan_en``
     - 1
   * - ``rst_n``, ``presetn``
     - 1, both resets released
   * - ``scan_in[15:0]``
     - chain data, 3 ns input budget
   * - ``scan_out[15:0]``
     - chain data, 3 ns output budget
   * - Other inputs
     - held steady (the scan shift simulation also passes with them toggling every cycle)

The shift analysis drives both clock ports from one ideal tester clock, and the ``pclk`` tree is delayed at its
port by SLVT buffers until its mean insertion matches that of the core tree at SS. Skew between the two pins is
not budgeted beyond the 8 ps hold uncertainty, so you must balance the tester clock to ``clk`` and ``pclk``.

The flops are ordered with those of the ``pclk`` tree first, then those of the ``clk`` tree, and the list is cut
into the 16 chains. All APB flops therefore sit at the start of chain 0, which alone passes from one tree to the
other. A DLLx1 lockup latch, clocked by the last APB flop's clock, holds the data at that point. Within each
chain the flops follow the depth-first order of the built clock tree, so that neighbours share most of their
clock path. The layout flow writes the order to ``build/pnr/scan_chains_tree.txt``, one line per flop with its
chain number and instance name, from ``scan_in`` to ``scan_out``, and ``make handoff`` copies it to
``dof_scan_chains.txt``. The lockup latch is not listed.

The shift-mode SDC drops one group of hold checks. The path from the APB side's committed configuration
(``u_cfg_sync.committed``) to the D pins of the core's capture register (``u_cfg_sync.cfg_pending``) is timed in
shift mode, because one clock then drives both trees, but those scan flops ignore D while ``scan_en`` is high.
The kit's Liberty keeps a D hold arc without a condition beside the two that depend on ``SE``, so the SDC names
exactly these 296 clock pins and 296 D pins in a ``set_false_path -hold``. Keep the exception if you merge the
block's SDC into the chip's shift mode.

The kit's scan flop has only an inverted output, so the data inverts at every flop, and a chain of 969 flops
inverts as a whole unless it holds another inverting cell. Take the polarity of each chain from the hand-off
netlist. The project's scan shift check traces every chain in that netlist and prints its polarity.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the layout after the timing ECO. They are not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - View
     - Contents
     - Use
   * - ``dof.gds``
     - final layout after the timing ECO
     - chip GDS merge, chip DRC
   * - ``dof.def``
     - final placement, routing and power grid
     - pin positions, strap positions for the bump landing
   * - ``dof.lef``
     - abstract with the outline, the signal pins on M4 and M5, M1 to M7 obstructed, and the VDD and VSS pins on
       the M8 and M9 straps
     - chip floorplan and routing
   * - ``dof_slow.lib``, ``dof_fast.lib``
     - timing model of the routed block at SS and at FF, each written with its own corner alone, without input
       drivers
     - chip timing with the block as a cell
   * - ``dof.v``
     - flat netlist without physical-only cells
     - flat chip timing and gate-level simulation
   * - ``dof_physical.v``
     - flat netlist with fill, tap, decap and other physical-only cells
     - chip LVS and supply connectivity
   * - ``dof_slow.spef``, ``dof_fast.spef``
     - parasitics of the final layout at SS and FF
     - flat chip timing with ``dof.v``
   * - ``dof_func.sdc``, ``dof_shift.sdc``
     - constraints of each mode, standing alone, with the port budgets resolved to the final layout's clock
       arrival at SS and at FF; set the Tcl variable ``dof_corner`` to ``SS`` (the default) or ``FF`` before
       reading a file
     - block timing, and the chip side of each budget
   * - ``dof_scan_chains.txt``
     - order of the 16 scan chains
     - test pattern generation and scan shift
   * - ``power/``
     - activity files and power reports of the full-load, idle and 4K60 windows
     - supply and thermal planning
   * - ``ir/``
     - voltage of every grid node in the full-load drop analysis, and a short summary
     - checking the bump plan against the chip's own drop budget

The committed constraints compute the budgets from the clock tree of the layout at hand, with a procedure of the
sign-off installation. Outside this project, use the hand-off SDCs, which need neither the layout nor that
installation.

West-facing derivative
----------------------

The second SoC gives the block a tall slot with its NoC router on the west side. For it you take the
west-facing derivative, sign-off level ``dof_west``. It has the base grade's RTL, netlist, 909 ps clock, ports,
port budgets, resets and hand-off views, and everything above applies to it except the outline, the pins, the
clock entry, the scan order and the bumps given here. Its figures are from run S32, a build of the flow inputs
of commit 4a8fbb0, which ended in::

    SIGNOFF PASS dof_west: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run of the derivative is recorded in the runs. The Concarneau-DOF floorplan (West-facing derivative)
gives its macro places and how it was laid out.

Its own placement and clock tree order the scan chains. In S32 the 16 chains hold 15,606 flops, the 15,517 of
the netlist and 89 spare flops, in 6 chains of 976 and 10 of 975, so take the order from the derivative's own
``dof_scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - West-facing derivative
   * - Die
     - 187.650 x 297.540 um (55,833 um2), portrait
   * - Core
     - 183.330 x 293.220 um, 2.16 um inside the die on every side
   * - Sign-off level and configuration
     - ``dof_west``, ``signoff/dof_west.toml``
   * - Build folder
     - ``build/west/``

Build it from the project root with the layout selector, which takes the base grade's netlist from ``build/``:

.. code-block:: sh

   make LAYOUT=west gds
   make LAYOUT=west signoff
   make LAYOUT=west handoff

The hand-off views are those of the Hand-off views section, written into ``build/west/handoff/``.

Pins
~~~~

Both AXI masters face the router on the west edge, and every other pin is on the north edge's western half, by
the clock. The east and south edges have no pins. Every signal pin stands where the derivative's frozen list
(``flow/pins_west.tsv``) puts it, in the order that the pin placer chose within each region in run S15. Take the
exact positions from the derivative's hand-off LEF or DEF. The ranges below are pin centres in die coordinates
in S17 and S32, which are equal.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Ports
     - Edge
     - Layer
     - Range (um)
   * - ``clk``
     - north
     - M5
     - x 3.180, 0.6 um long from the die edge
   * - ``rd_*`` (324)
     - west, northern half
     - M4
     - y 148.812 to 285.324
   * - ``wr_*`` (358)
     - west, southern half
     - M4
     - y 12.204 to 148.716
   * - ``pclk``, ``rst_n``, ``presetn``, ``frm_*`` (21), ``apb_*`` (81)
     - north
     - M5
     - x 5.196 to 93.804, ``pclk`` at 15.948
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - x 6.348 to 93.612
   * - VDD, VSS
     - top
     - M9
     - 27 straps of each net, 2 um wide, across the core height

Clock entry
~~~~~~~~~~~

``clk`` and ``pclk`` both enter at the northwest corner on the north edge, and the root clock gate stands in the
top row beside ``clk``. You must bring the chip's clocks to that corner. The insertion and skew limits of the
Clocks section apply unchanged.

The derivative has no target for its mean clock arrival. Your router's clock must instead be balanced to the
block's, and the mean ``core_clk`` arrival of S32 is the reference for that. The port budgets count from the
same mean, and the hand-off SDCs of the derivative carry it resolved.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` (func mode, routed, S32)
     - SS
     - FF
   * - Mean arrival at the flop and latch clock pins (14,941 pins)
     - 271.3 ps
     - 177.8 ps
   * - Insertion, every register and SRAM clock pin
     - 270.8 to 309.3 ps
     - 172.5 to 210.9 ps
   * - Skew
     - 38.5 ps
     - 38.4 ps

Bumps
~~~~~

The bump grid is the grades' 50 um checkerboard centred on the core, which gives 4 columns and 6 rows on this
outline, 12 bumps for VDD and 12 for VSS. Each 20 um pad lies over two M9 straps of its net in the first column
and three in the others, and the drop analysis feeds them at nine points along the pad
(``signoff/bumps_west.toml``). The centres in die coordinates are:

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 18.825
     - 23.770
   * - VSS
     - 18.825
     - 73.770
   * - VDD
     - 18.825
     - 123.770
   * - VSS
     - 18.825
     - 173.770
   * - VDD
     - 18.825
     - 223.770
   * - VSS
     - 18.825
     - 273.770
   * - VSS
     - 68.825
     - 23.770
   * - VDD
     - 68.825
     - 73.770
   * - VSS
     - 68.825
     - 123.770
   * - VDD
     - 68.825
     - 173.770
   * - VSS
     - 68.825
     - 223.770
   * - VDD
     - 68.825
     - 273.770
   * - VDD
     - 118.825
     - 23.770
   * - VSS
     - 118.825
     - 73.770
   * - VDD
     - 118.825
     - 123.770
   * - VSS
     - 118.825
     - 173.770
   * - VDD
     - 118.825
     - 223.770
   * - VSS
     - 118.825
     - 273.770
   * - VSS
     - 168.825
     - 23.770
   * - VDD
     - 168.825
     - 73.770
   * - VSS
     - 168.825
     - 123.770
   * - VDD
     - 168.825
     - 173.770
   * - VSS
     - 168.825
     - 223.770
   * - VDD
     - 168.825
     - 273.770

The drop budget and the caveats of the Power grid and bumps section apply as they stand.

Revision B
----------

Revision B is the block's first functional change. It adds MONO, bit 1 of DITHER, which writes every chroma byte
of the output as 0x80 and leaves the luma bytes as they are (Concarneau-DOF specification, Output). With MONO clear
the block behaves as revision A in every cycle.

Revision B is built from each of the three layouts of revision A, the base grade (S30), the 1.2 GHz grade (S36)
and the west-facing derivative (S32), by a metal-only change. The change reconnects spare cells that the base layers already
hold and re-ties the revision bits of ``ID``, so the outline, the pins, the LEF abstract, the bumps and the ports
of the timing views are those of the layout it is made from. Your floorplan, routing, bump plan and port budgets
therefore stay as they are. The GDS, DEF, netlist and parasitics of revision B are those that the metal-only ECO
stage writes for each layout (Metal-only ECO, Procedure), and chip timing must use them. Each layout's revision B
has a sign-off configuration of its own with revision A's limits, and its sign-off runs are S40 (base grade), S39
(1.2 GHz grade) and S41 (west-facing derivative).

Revision B is not signed off. The change clocks some of the dither lanes' ``out_chroma`` and ``rest_c`` registers
later through one spare buffer each, and at SS those registers see the clock after the budget of Clock above
allows: up to 392.1 ps, with 103.4 ps of skew, in the base grade, 369.1 and 104.7 ps in the 1.2 GHz grade, and
357.4 and 86.6 ps in the derivative. At FF the tree keeps 80 ps of skew in all three. In the base grade five of
those clock pins also see a slew of 64.6 ps at TT, over the 60 ps limit. None of those registers launches to an
output port or captures from an input port, so the port budgets of the hand-off SDCs hold as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``ID``
     - 0x444F4601
     - 0x444F4602
   * - DITHER bit 1
     - not implemented, reads 0 and ignores writes
     - MONO, read-write, reset 0
   * - Layout
     - S30, S36 and S32
     - S30, S36 and S32 after the metal-only change, base layers unchanged

Software must read ``ID`` before it relies on MONO, because revision A ignores the bit and writes a colour frame.
MONO is staged and committed like every configuration field, and takes effect at the first frame start after its
commit has completed (Concarneau-DOF interface, Ordering rules).

With MONO set the block still fetches the chroma plane, tile for tile as in a colour frame, because skipping that
fetch would need new base layers. C_BASE and C_STRIDE must therefore point at a readable region of a chroma
plane's size and layout (Concarneau-DOF interface, AXI read master), whose content is ignored. A region of zeros
will do, and so will the luma plane itself (``C_BASE = Y_BASE`` and ``C_STRIDE = Y_STRIDE``). An error response
on those reads still sets ``ERROR.READ_ERR`` and the frame's done error, and the read traffic is that of a colour
frame.

The two flops that carry MONO across the clock domains are spare flops that keep their spare names, so the
shift-mode SDC of revision B names them beside ``u_cfg_sync.committed`` and ``u_cfg_sync.cfg_pending`` in its
hold exception. Take the exception from revision B's SDC if you merge it into the chip's shift mode. Those flops
already stood in the scan chains on the tree of their clock, and each layout's chain order is that of revision
A.

Estimates and limits
--------------------

The following figures and checks are estimates or cover less than a full sign-off would.

- The SRAM macros have timing and power views at the typical corner only. The constraints give them a 10% derate
  at every corner, twice that of the cells. Every path that starts or ends at a macro, the power reports and the
  drop analysis are therefore estimates.
- The activity in ``power/`` comes from zero-delay simulation of the final netlist, so glitch power is not
  counted. Power is read at SS.
- The drop analysis is static and stops at the bump feed points (see Power grid and bumps).
- Sign-off judges DRC on a sample of windows of the die, not on the whole die. Markers of rules that stock ASAP7
  blocks also break are not judged.
- The kit has no LVS deck. Sign-off traces the metal and vias of the GDS to the cells' pins instead, so devices
  are not extracted and compared.
- Only the shift mode is constrained for test. No test patterns or fault coverage come with the block.
