Metal-only ECO
==============

From release 1.2 on, the base layers of the block carry islands of spare cells, and each revision bit of ``ID``
comes from a tie cell of its own. A functional fix found after the base masks are made can therefore be built in
metal only: you write the change as a patch to the RTL, and a scripted stage maps it onto free spares of the
released layout, reconnects them, reroutes the touched nets and writes a new variant. Sign-off then proves that
no base layer changed and that the new layout equals the new RTL. The figures below are from run S9, the layout of
release 1.2, and from the trial change E1 on it.

Spare cells
-----------

There are 90 islands of 15 cells, 1,350 spares in all (165.3 um2, 1.85% of the standard-cell area). Every placed
standard cell lies within 15.1 um of a spare. Each island holds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Flavour
     - Typical use
   * - SDFHx1 (``spare_NNN_flop``)
     - LVT
     - a new register bit
   * - ICGx1 (``spare_NNN_gate``)
     - LVT
     - the clock gate of a new group of registers
   * - AO22x1, AOI22x1, OAI22x1
     - LVT
     - a read-mux term, a compare term, an enable folded into D
   * - NAND2x1, NOR2x1, XOR2x1
     - LVT
     - enable, gating, compare or count bits
   * - INVx1, INVx3, BUFx2, BUFx4
     - LVT
     - polarity and drive
   * - HB1xp67 (``spare_NNN_hold``)
     - RVT
     - hold delay on a short path
   * - TIEHIx1, TIELOx1 (``spare_NNN_tiehi``, ``spare_NNN_tielo``)
     - RVT
     - the island's ties, and the other value for a revision bit

A metal change cannot alter a cell's flavour or size, so the logic spares are LVT, fast enough for a path near the
30 ps setup margin of the release. Spare inputs are tied to the island's nets ``spare_NNN_low`` and
``spare_NNN_high`` and the outputs are unloaded. The spare gates, the ties and their nets carry dont-touch in the
database: clear it on what you reconnect, as the stage does, and set it again afterwards.

Each spare flop is clocked from the start. It hangs on the clock of its nearest functional flop above that flop's
own enable gate (the root-gated core clock for 80 flops, a clock port's leaf for 10), is balanced by the tree
builder, shifts in a scan chain and has D tied low. Each clock port's tree keeps at least three spare flops
(``DOF_SPARE_TREE_FLOPS``), since a new configuration bit takes two on the APB clock, one in the register file and
one in the synchronizer. A tree short of them takes the flops of the islands nearest its own flops from a tree that
keeps its minimum; the placement log names each island moved. A fix that uses it changes only D and the loads of QN, so it
stays within the insertion and skew targets and keeps its scan coverage. A register with an enable takes it from
the island's clock gate or from an AO22 term that holds the old value. The stage moves a used flop to the leaf of
the nearest register of the new register's clock and gate when its own clock differs.

``make check-spares`` measures the islands on the final DEF and writes the inventory, and ``make handoff`` hands it
off as ``dof_spares.txt``. The inventory lists each island (centre, cells, area, the clock net of its flop), each
spare cell (island, name, master, place, area) and the revision ties.

Revision cells
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 24 20

   * - Bit
     - Value
     - Tie cell
     - Other value
     - Distance (um)
   * - 0
     - 1
     - ``u_regs.g_revision[0].g_tie.u_tie``
     - ``spare_034_tielo``
     - 9.0
   * - 1
     - 0
     - ``u_regs.g_revision[1].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 11.6
   * - 2
     - 0
     - ``u_regs.g_revision[2].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 11.2
   * - 3
     - 0
     - ``u_regs.g_revision[3].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 10.9
   * - 4
     - 0
     - ``u_regs.g_revision[4].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 11.7
   * - 5
     - 0
     - ``u_regs.g_revision[5].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 8.1
   * - 6
     - 0
     - ``u_regs.g_revision[6].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 4.0
   * - 7
     - 0
     - ``u_regs.g_revision[7].g_tie.u_tie``
     - ``spare_034_tiehi``
     - 4.2

A new revision is an edit of ``REVISION`` in the register file. The stage sees a tie cell of the same name with
the other value and moves that bit's load onto the island tie of that value. The old tie stays in place, unloaded.

Procedure
---------

1. Write the fix as a unified diff against the RTL, ``eco/NAME/rtl.patch``, with paths ``a/rtl/FILE`` and
   ``b/rtl/FILE``. The released RTL stays as it is, so that ``make`` still rebuilds the released layout. A change
   of function also needs a bench patch, ``eco/NAME/bench.patch`` against ``tb/``, and a change that touches the
   constraints one patch of them for each layout, ``eco/NAME/constraints_LAYOUT.patch`` (``base``, ``1g2`` or
   ``west``), because spare cells keep their names and these differ from layout to layout.
2. Build the released layout with ``make gds`` if ``build/`` does not hold it. The stage only reads it.
3. If the change adds registers, pair each with the base register it stands beside in ``eco/NAME/twins.txt`` and
   run ``make metal-eco-twins ECO=NAME``. It lists for each new register the free spare flop nearest its partner
   among those on the same clock tree, so that no scan chain gains a crossing between trees. Where the tree has
   no free spare flop left, it takes the nearest of another tree and says so. The stage then clocks that flop from
   the register's own tree, and its two scan neighbours cross between the trees without a lockup latch. The
   stage's shift-mode hold repair covers those two paths, but the floorplan check fails the chain, so list that
   as open or move the flop in the chain. Read the list and commit it as ``eco/NAME/twins_LAYOUT.tsv``: the
   stage takes exactly that list.
4. Run ``make metal-eco ECO=NAME``. It applies the patches to copies in ``build/eco/NAME/``, synthesizes the RTL
   with the release's synthesis script, finds the registers, outputs and macro pins whose function changed, solves
   the patch over nets of the base netlist and maps it onto the kinds of free spare in the layout. The cells on the
   tightest paths, by the release's setup slack at the pins they will drive, take the nearest spares first. A net
   with more than six loads in the patch, such as an enable that reaches every bit of a register, gets a tree of
   spare buffers. The edits are applied inside an incremental global route, and the touched nets alone lose their
   wires and are routed again. Further rounds mend what the round before left:

   - a register under 20 ps of setup at SS is clocked later, through a spare buffer in front of its clock pin,
     when the paths that it launches and its own hold can give up that delay and it sets no port budget (it
     launches to no output port and captures from no input port, in either mode): port budgets count from the
     mean clock arrival, so a later clock there spends the port skew. A register gets one such buffer at most: one
     that its later clock still leaves under 20 ps is not clocked later again, but its sink goes on a list whose
     cells take the nearest spares ahead of all others, and the stage lays the patch again and starts from the
     first round, at most three times (``build/eco/NAME/edits/first.txt``, and the report lists it);
   - a pin under 5 ps of hold at FF gets a spare delay cell on the branch of each short path that no path under
     220 ps of setup shares, so that the delay costs no tight path;
   - a net that the change took over a slew or load limit gets a spare buffer in front of the change's loads.

   The stage stops on any base cell added, removed or moved, on any router or antenna violation, on a setup miss
   that none of this can mend, on a register that stays under 20 ps with its cells first and a later clock, and
   after five rounds. For the 1.2 GHz grade, run
   ``make GRADE=1g2 metal-eco ECO=NAME``, which reads that grade's layout in ``build/1g2/`` and works in
   ``build/1g2/eco/NAME/``. For the west-facing derivative, run ``make LAYOUT=west metal-eco ECO=NAME``, which works
   in ``build/west/eco/NAME/``.
5. Read ``build/eco/NAME/report.txt``: the registers whose function changed and those added, spares used by kind,
   use and island, revision bits re-tied, nets rerouted, the worst setup and hold before and after at SS and FF in
   both modes, and the final check, which proves the new layout equal to the new netlist point by point. The new
   database, DEF, GDS, SPEF and netlist are ``build/eco/NAME/dof.*``. ``make metal-eco-slack ECO=NAME
   ENDPOINTS=PATTERNS`` reads the slack at chosen register pins on the released layout, or with ``SLACK_OF=eco`` on
   the changed one.
6. Sign off the change with its own configuration, ``signoff/dof_NAME.toml``, ``dof_1g2_NAME.toml`` or
   ``dof_west_NAME.toml``. It includes the layout's locked limits and bump points, names the new RTL, bench and
   netlist, reads the patched constraints, and starts ``[frozen]`` from the release's final DEF with the base
   layers, ports, pins and outline kept. ``make signoff ECO=NAME`` (with ``GRADE=1g2`` or ``LAYOUT=west``) builds the
   released layout, checks its final DEF against the release's hash in ``eco/NAME/base_defs.tsv``
   (``make eco-base``), runs the stage, the own checks on the changed layout and the whole sign-off run.
   ``make handoff ECO=NAME`` writes the changed layout's views into ``build/handoff-NAME/``, the spare inventory
   among them, with each spare marked used or free. ``make bench ECO=NAME`` runs the patched bench alone.
   ``make eco-drc-windows ECO=NAME`` lists which touched nets lie in the windows that a sign-off run's DRC drew.

A change without a bench patch, such as the trials below, tests the released function only, so its sign-off
leaves the function group out and a directed gate-level test stands in for it (``tests/eco/dof_trial_tb.sv`` is
the trials'). The trial configurations are ``signoff/dof_trial.toml``, ``dof_1g2_trial.toml`` and
``dof_west_trial.toml``.

Trial change
------------

The trial (``eco/trial/rtl.patch``) adds bit 3 of ``ERROR``, a sticky flag of transfers that ended with an APB
error, and moves the revision to 0x02. It is not released. On the layout of release 1.2 the stage used 18 spares
(the flop of island 034, 3 AOI22, 2 OAI22, 3 NAND2, 3 NOR2, an XOR2 in place of an inverter, 4 inverters and, in
its second round, a BUFx2 for slew), re-tied bits 0 and 1 to the ties of island 034, and rerouted 36 nets, in 5.0
minutes. By the stage's own timing, setup stayed at +30.0 ps (func, SS) and the worst hold went from +2.0 to
+1.9 ps (shift, SS). The record, with the sign-off excerpt, is in
the runs (Metal-only ECO trial).

Speed grades
------------

Both grades carry the same islands, and a metal-only fix is made on each grade's own layout. The spare logic cells
are LVT. At SS one of them with its wire to the nearest island adds some 20 to 25 ps to a path, which the +20 ps of
setup that both grades keep at sign-off covers for a path near the margin. In the 1.2 GHz grade the flavour pass
leaves most raised cells at LVT (6,822 LVT against 2,016 SLVT in its clean run S12), so an LVT spare is as fast as the
cells around it. A fix on a path that needed SLVT cells would have to be bought with its margin, since a metal
change cannot alter a flavour. SLVT spares would leak about ten times as much (990 logic spares would add about
0.15 mW to both grades), so the island mix stays as it is.

The trial change E2 on the 1.2 GHz layout of S12 used 10 spares (the flop of island 023, 2 AOI22, 2 OAI22,
2 NAND2, a NOR2 and 2 inverters), re-tied bit 0 to island 034 and bit 1 to island 023, and rerouted 25 nets in
4.4 minutes, with setup at +30.1 ps and hold at +7.8 ps (FF) and +10.7 ps (shift, SS) by the stage's own timing.
Its own sign-off configuration passed 22 checks with nothing failed (setup +34.8 ps), and of the 25 touched nets 11
lie partly in the DRC deck's windows, 12 in none and 2 have no wires (runs, Metal-only ECO trial). The trial's
logic lies in the APB domain, so it does not test a fix at 833 ps on a core path.

West-facing derivative
----------------------

The west-facing derivative places its own islands on its portrait core, with the same mix of 15 cells and the
same rules. It carries 89 islands, one fewer than the grades, and a fix is made on its own layout. The
figures below are from its run S17 (a fresh build of commit afeeb39, signed off), whose inventory
``make LAYOUT=west check-spares`` wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - West-facing (S17)
     - Base grade of release 1.2 (S9)
   * - Islands
     - 89, 72 of them on the 27 um grid
     - 90
   * - Spare cells
     - 1,335
     - 1,350
   * - Spare area, share of the standard cells
     - 163.5 um2, 1.83% of 8,942.2 um2
     - 165.3 um2, 1.85%
   * - Farthest standard cell from a spare
     - 14.9 um (``u_upsample._07241_``)
     - 15.1 um
   * - Spare flops on the root-gated core clock, on a clock port's leaf
     - 83, 6 (4 on ``clk``, 2 on ``pclk``)
     - 80, 10

The register file lies near the middle of the west edge, under the tile buffers, so every revision tie has an
island tie of the other value within 15 um. All but bit 2 find it in island 039.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 24 20

   * - Bit
     - Value
     - Tie cell
     - Other value
     - Distance (um)
   * - 0
     - 1
     - ``u_regs.g_revision[0].g_tie.u_tie``
     - ``spare_039_tielo``
     - 7.2
   * - 1
     - 0
     - ``u_regs.g_revision[1].g_tie.u_tie``
     - ``spare_039_tiehi``
     - 13.7
   * - 2
     - 0
     - ``u_regs.g_revision[2].g_tie.u_tie``
     - ``spare_044_tiehi``
     - 14.1
   * - 3
     - 0
     - ``u_regs.g_revision[3].g_tie.u_tie``
     - ``spare_039_tiehi``
     - 11.7
   * - 4
     - 0
     - ``u_regs.g_revision[4].g_tie.u_tie``
     - ``spare_039_tiehi``
     - 11.5
   * - 5
     - 0
     - ``u_regs.g_revision[5].g_tie.u_tie``
     - ``spare_039_tiehi``
     - 5.6
   * - 6
     - 0
     - ``u_regs.g_revision[6].g_tie.u_tie``
     - ``spare_039_tiehi``
     - 11.7
   * - 7
     - 0
     - ``u_regs.g_revision[7].g_tie.u_tie``
     - ``spare_039_tiehi``
     - 11.4

The trial change E3 was run on the derivative with ``make LAYOUT=west metal-eco`` on the layout of commit
afeeb39, whose final DEF is that of S17 byte for byte. The stage used 18 spares from islands 039, 043 and 044
(the flop of island 039, 2 AO22, 2 AOI22, 2 OAI22, 2 NAND2, 3 NOR2, 2 XOR2, 2 INVx1 and 2 INVx3), re-tied bits 0
and 1 to the ties of island 039, and rerouted 36 nets in one round (19 with their old wires dropped and 17 made by
the ECO), in 3.4 minutes. The final check compared 17,891 points and found none that differ. An earlier E3 on the
layout of 0f2b7b0, which afeeb39 replaced, used 19 spares and rerouted 38 nets.

.. list-table::
   :header-rows: 1

   * - Worst slack by the stage's own timing (ps)
     - Before
     - After
   * - Setup, func, SS
     - +30.1
     - +29.4
   * - Hold, func, FF
     - +6.4
     - +6.4
   * - Hold, shift, FF
     - +6.4
     - +6.4

The directed test of the change passes on the trial's netlist (``make LAYOUT=west eco-trial-test``) and fails
the release netlist on ``ID`` and ``APB_ERR`` alone (``make LAYOUT=west eco-trial-test-base``), so it sees the new
bit and the new revision and nothing else.

The trial is judged by its own configuration, ``signoff/dof_west_trial.toml``, which starts ``[frozen]`` from the
derivative's final DEF and includes the derivative's locked limits and bump feed points. Run it with an output
folder of its own, ``signoff run signoff/dof_west_trial.toml --only ... --out build/west/signoff/eco-trial``, and
``make LAYOUT=west eco-drc-windows ECO=trial`` then lists the touched nets against the DRC windows.

Revision B
----------

Revision B, the ECO ``mono``, is the first change of function made this way, on all three layouts. It adds MONO,
bit 1 of DITHER, which writes every chroma byte of the output as 0x80 (Concarneau-DOF specification, Output), and
moves the revision to 0x02. Its patches are ``eco/mono/rtl.patch``, ``bench.patch`` and one
``constraints_LAYOUT.patch`` a layout. The RTL adds a twin beside each of the five registers on the dither
enable's path (staging and committed on the APB side, pending, active and the dither unit's frame-start copy in
the core). MONO is the first field of the configuration, so that no other field's register changes its name, and
it forces the chroma bytes on the D input of the four lanes' ``out_chroma`` registers. It is made on the layouts
of runs S30 (base grade), S36 (1.2 GHz grade) and S32 (derivative), and the figures below are from the stage
reports of its sign-off runs S40, S39 and S41.

.. list-table::
   :header-rows: 1

   * - 
     - Base grade (S40)
     - 1.2 GHz grade (S39)
     - Derivative (S41)
   * - Spares used (patch, later clock, hold, slew)
     - 139 (94, 10, 34, 1) in 28 islands
     - 147 (104, 9, 33, 1) in 27 islands
     - 134 (96, 8, 30, 0) in 29 islands
   * - Patch laid again, sinks first
     - twice, 2 sinks
     - no
     - no
   * - Rounds of the last laying, nets rerouted
     - 3, 283
     - 3, 295
     - 3, 275
   * - Setup at SS before, after (ps)
     - +30.2, +23.4
     - +29.9, +19.3
     - +30.0, +26.9
   * - Hold at FF before, after (ps)
     - +5.4, +5.4
     - +4.5, +5.2
     - +4.3, +5.0

The trials left three parts of the stage unexercised, and revision B exercised all three. It is a core-domain
change at speed: the forcing added a spare gate to paths that had some 30 ps, and the stage only closed them by
clocking the lanes' output registers later through spare buffers (they see the clock about 54 ps before the
registers that launch those paths). A spare buffer adds 37 to 96 ps there, so this takes those registers over the
clock tree's 350 ps insertion and 80 ps skew limits at SS, which stay open for revision B (runs, Revision B); at FF
the tree keeps them. In the base grade one bit's gates found only islands 46 and 24 um away, and one later clock
left it short, so the patch was laid again with that bit first, and a second time with a bit of lane 3 (runs, One
later clock per register). Three of its new registers sit behind existing clock gates:
the committed, pending and active twins each moved from the root-gated core clock to the leaf of their set's gate.
The hold round met pins that newly failed hold on all three layouts and mended them with delay cells on branches
free of tight setup paths. The run record (Revision B) has the steps that got the stage there.

The spare inventory of each changed layout (``make handoff ECO=mono``, ``dof_spares.txt``) marks every spare
used or free, the used ones being those above and the two ties that took revision bits 0 and 1. The islands near
the dither lanes gave most of their logic cells, so a later change on those lanes has fewer spares at hand.

Limits
------

- The patch is solved by ABC's ``runeco``. A large change may defeat it, and the stage then stops.
- Patches onto an output port or a macro pin are written but were exercised by neither the trials nor revision B.
- A later clock takes its buffer from the nearest island. Its delay is estimated at 60 ps (SS) and 25 ps of hold
  (FF) before the round measures it. Revision B's later clocks on the 1.2 GHz grade's layout of S36 measured +37 to
  +96 ps at SS, so the estimate at SS can still fall short for a buffer that drives several registers from a far
  island; the next round then sees the paths that the register launches, but mends only those under 0 ps. The
  hold estimate was not measured. A clock pin gets at most one such buffer, and none once its arrival at SS would
  pass ``METAL_CLOCK_CAP`` (450 ps). At 340 ps, under the insertion limit, revision B's setup did not close.
- A base register whose path the change slowed only by loading one of its nets (on S36, a copy of the core reset
  took ``u_axi_wr.room`` from +32.3 to +19.5 ps) is left as it is while it keeps 0 ps: the stage neither moves the
  load to a nearer copy of the net nor buffers it.
- The stage times SS and FF only, and the SDC sets no clock slew limit, so it does not see sign-off's 60 ps clock
  slew limit at TT. A later clock takes the nearest free plain buffer, a BUFx2 as readily as a BUFx4, and in the
  base grade's revision B (S40) a BUFx2 61 um from five registers gave them 64.6 ps at TT.
- The hold branch rule judges setup with a fixed cost of 200 ps for a delay cell and its wire.
- The router's pin-access stop (DRT-1231) that an ECO can meet on untouched nets is not handled; it did not occur.
- The trials' variants ran sign-off without the function group. Revision B's configurations run it on the patched
  bench.
