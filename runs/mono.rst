Revision B: monochrome output as a metal-only ECO
=================================================

Revision B adds MONO, bit 1 of DITHER, which writes every chroma byte of the output as 0x80. It is made as the
metal-only ECO ``mono`` on the three layouts of release 1.4: the base grade (S11's layout), the 1.2 GHz grade
(S12's) and the west-facing derivative (S17's). Runs S21 (base grade), S22 (1.2 GHz grade) and S23 (derivative)
are ``make signoff ECO=mono SIGNOFF_FLAGS=--record`` in fresh clones of commit 6e35c4c with empty build folders.
Each builds revision A, checks its final DEF against the release's hash, applies the ECO and runs the own checks
and the whole sign-off of revision B. Those layouts lose a finished frame in FRAMES and ERROR around a reset
(``done_count.rst``), so revision B was made again on the mended layouts of S30 to S32, in runs S33 to S35 (the
last section). The 1.2 GHz grade's revision B is now that of run S37, on that grade's layout of S36, which carries
three spare flops on each clock tree (``spare_trees.rst``).

Slack before the patch
----------------------

The forcing sits on the D input of the four lanes' ``out_chroma`` registers, so a spare gate and its wire land on
paths that revision A closed near the +30 ps margin of the timing ECO. ``make metal-eco-slack ECO=mono
ENDPOINTS='u_dither.g_lane*.u_lane.out_chroma*/D'`` read them on each release layout, with the flow's own
extraction, before the patch was written:

.. list-table::
   :header-rows: 1

   * - Layout (run)
     - Worst setup at SS
     - Pins under 45 ps, of 32
     - Worst hold at FF
   * - Base grade (S11)
     - +32.3 ps, lane 3 bit 5
     - 16
     - +24.4 ps
   * - 1.2 GHz grade (S12)
     - +31.7 ps, lane 3 bit 6
     - 12
     - +26.9 ps
   * - Derivative (S17)
     - +30.9 ps, lane 1 bit 5
     - 12
     - +22.8 ps

Every layout has paths under the 45 ps that a spare and its wire need, all of them on bits 4 to 7, the carry end
of the chroma resolve. The same read showed where the margin can come from. The lanes' output registers hang on
clock-gate branches that reach them about 54 ps before the registers that launch these paths (246.8 against
301.2 ps at SS for lane 3 in the base grade), and the paths that the output registers launch have at least 169 ps
of setup. A register left short is therefore clocked later through a spare buffer. The tree's limits leave
little room for that: its latest registers see the clock at 305.7 to 318.5 ps at SS against the 350 ps insertion
limit, and the output registers at about 285 ps.

What the stage needed
---------------------

The stage as the trials ran it could not carry this change. Each step below was judged on the base grade by the
stage's own timing after its first round (func mode, SS).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Setup after round 1
     - Cause
     - Change
   * - -208.2 ps
     - The active MONO bit, a spare flop with an x1 output, drove about 40 gate inputs spread over 120 x 70 um
       (slew 679 ps over the limit), and those gates were pulled towards it, up to 100 um from the lanes.
     - A net with more than six patch loads gets a tree of spare buffers and pulls no cell towards it.
   * - -78.3 ps
     - Gates were laid scarcest kind first, so the lanes' nearest islands went to other cells. An AOI22 standing for
       a NAND2 and an XOR2 standing for an inverter cost 30 ps each on the critical bits.
     - Cells are laid tightest path first, by the release slack of the pins that they drive, and a stand-in counts
       6 um farther for each input it has over the kind's own.
   * - -42.3 ps
     - The forcing itself: a two-stage AND where the driver of D does not invert, on paths with +32 ps.
     - Registers under 20 ps of setup are clocked later through a spare buffer where their own paths allow (later
       rounds), with hold delay cells on the branches of short paths that no tight setup path shares.

A two-input AND on the island's AO22 was also tried in place of NAND2 and inverter. Every island holds one AO22,
so the 31 AND terms spread over 31 islands, and round 1 ended at -115.7 ps. It was not kept. Two more faults
were found on the way and mended: a hold delay cell once stood in for a clock buffer, and a branch's setup was
first judged in shift mode. The last step was a hold margin of 3 ps in the stage, after a quick sign-off run on
the base grade read -0.3 ps on a scan input that the stage had put at +0.8 ps.

The stage on each layout
------------------------

From the stage reports of S21, S22 and S23. Setup is at SS in func mode, hold at FF in both modes, by the stage's
own extraction.

.. list-table::
   :header-rows: 1

   * - 
     - Base grade (S21)
     - 1.2 GHz grade (S22)
     - Derivative (S23)
   * - Registers changed, added
     - 33 (32 ``out_chroma`` bits, ``u_regs.prdata_q[1]``), 5
     - 33, 5
     - 33, 5
   * - MONO twins (staging, committed, pending, active, frame-start copy)
     - ``spare_014``, ``034``, ``035``, ``045``, ``036`` flops
     - ``spare_023``, ``034``, ``035``, ``045``, ``047`` flops
     - ``spare_051``, ``039``, ``029``, ``030``, ``022`` flops
   * - Spares: patch logic, flops and buffer trees
     - 93
     - 109
     - 98
   * - Spares: later clock, hold delay, slew
     - 9, 19, 1
     - 10, 32, 1
     - 9, 16, 0
   * - Spares in all, islands
     - 122, 23
     - 152, 28
     - 123, 21
   * - Revision ties
     - bits 0 and 1 to island 034
     - bit 0 to island 034, bit 1 to island 023
     - bits 0 and 1 to island 039
   * - Rounds, nets rerouted
     - 3, 248
     - 5, 290
     - 3, 241
   * - Setup after round 1, 2, last
     - -42.3, +10.8, +27.7 ps
     - -64.3, -10.3, +23.1 ps
     - -51.1, -2.6, +23.8 ps
   * - Setup before, after
     - +30.0, +27.7 ps
     - +30.1, +23.1 ps
     - +30.1, +23.8 ps
   * - Hold before, after
     - +7.7, +4.5 ps
     - +7.8, +3.4 ps
     - +6.4, +4.1 ps
   * - Final check
     - 17,895 points equal
     - 17,895 points equal
     - 17,895 points equal
   * - Stage time
     - 6.0 min
     - 6.9 min
     - 6.1 min

Every twin came from a spare flop already on its twin's tree, from the lists committed before the runs
(``eco/mono/twins_LAYOUT.tsv``). The APB twins stayed on their ``pclk`` leaves. The committed, pending and active
twins moved from the root-gated core clock to the leaf of their set's clock gate, and the frame-start copy kept
its leaf. In the 1.2 GHz grade, lane 0's registers ended round 1 at -64.3 ps and needed two later-clock buffers in a row,
and their short paths then needed many delay cells, hence its five rounds and 32 delay cells.

Setup against the clock tree
----------------------------

No attempt met both the +20 ps setup target and the clock tree's limits (350 ps insertion, 80 ps skew at SS),
because a spare buffer in front of a clock pin adds some 50 to 70 ps there, more than the room under the
insertion limit. The own clock-tree check was run on each attempt's layout.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Attempt
     - Setup at SS (base, 1.2 GHz, derivative)
     - Clock tree at SS
   * - No later clock (the stage's first round)
     - -42.3, -64.3, -51.1 ps: the stage stops
     - the release's
   * - Later clock while the register's arrival stays under 340 ps
     - 11, 1 and 1 pins still short after round 2: the stage stops
     - not reached
   * - Later clock while the arrival stays under 450 ps (S21 to S23)
     - +27.7, +23.1, +23.8 ps
     - insertion up to 412.2, 426.1 and 391.7 ps, skew 132.8, 157.5 and 122.9 ps

Revision B is built from the third attempt, so that every path meets timing at both corners, and the clock tree's
insertion and skew stand in the pending list (``signoff/pending``) with these figures. The registers clocked later
are some of the lanes' ``out_chroma`` registers alone, whose own paths into the packer had at least 169 ps. The 1.2 GHz grade's skew at FF also rose to
82.2 ps, over 80 ps, and is listed too. The mean arrival, which the second SoC and the 1.2 GHz grade's rule
balance against, moved by under 1 ps.

Revision A under the ECO
------------------------

In all three clones, ``make eco-base`` found the rebuilt final DEF equal to the release's, with the four
script findings of 1.4 mended (the clock port name in the scan order, the two synchronizer swaps as one
procedure, the own checks' limit table and the floorplan check's first-stage rule)::

  eco-base: build/pnr/final.def is the released DEF (2ac5a6fceb2d28fee6300be22f485f5522c2dc94c1bcd9e4d13f9d33cc66fbba)
  eco-base: build/1g2/pnr/final.def is the released DEF (2d25b8e884d063680fbfe387f725308f1277ab5c0961eff0edc40b6765aeca36)
  eco-base: build/west/pnr/final.def is the released DEF (96091ce64acc5128a9850af915d8431e07800f34b7c1b35017a0190d5a2e8e82)

Sign-off
--------

S21, the base grade's revision B, took 46 min 53 s from the empty build folder. Sign-off passed 28 checks and
failed one, the clock slew at TT on the four clock pins behind a later clock's spare BUFx2::

  FAIL  clocks       11 of 13 items passed, 495 s
          fail slew/func/TT: 65.735 ps (at most 60), u_dither.g_lane[3].u_lane.out_chroma[5]$_DFFE_PP_/CLK; 4 of 15607 pins over
          fail slew/shift/TT: 65.735 ps (at most 60), u_dither.g_lane[3].u_lane.out_chroma[5]$_DFFE_PP_/CLK; 4 of 15607 pins over
  SIGNOFF FAIL dof_mono (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +34.0 ps and hold +4.6 ps at FF (+14.9 ps at SS), the drop 1.12%, and the function group passed
on the patched bench (bench 16 of 16, gatesim 24 of 24, coverage and mutants), as did frozen, crossings,
exceptions, equivalence and the decks. The own checks passed 11 of 12, all but the clock tree at SS
(279.2 to 412.9 ps, skew 133.7 ps). Both misses stand in the pending list.

S22, the 1.2 GHz grade's revision B, took 45 min 44 s and ended the same way: 28 checks passed and the clock
slew at TT failed on five clock pins of lane 0 (77.9 ps). Setup at SS was +30.9 ps at 833 ps and hold +2.7 ps at
FF, the drop 1.37% (1.71% at 1.25 x), and the function group passed at 833 ps. The own checks passed 10 of 12: the
clock tree at SS (268.7 to 451.1 ps, skew 182.4 ps) and, in this grade alone, at FF (skew 95.4 ps). The mean
arrival stayed within its rule (264.8 ps at SS, 14.4 ps before the base grade's record).

S23, the derivative's revision B, took 49 min 44 s and passed the whole sign-off run, the first revision B to do
so::

  SIGNOFF PASS dof_west_mono: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +30.2 ps, hold +4.1 ps at FF (+18.8 ps in shift at SS), the port skew 43.2 ps against its 45.5 ps
limit, the drop 1.12% (1.40% at 1.25 x), and the function group passed. Its own checks passed 11 of 12, all but the
clock tree at SS (268.8 to 391.4 ps, skew 122.7 ps), so the derivative's revision B is not signed off either.

A spare BUFx4 alone for the later clock was tried on all three layouts with ``--only clocks,slack`` and taken
back: the base grade passed the clock checks but its setup fell to +18.8 ps, under the target, the 1.2 GHz grade's
slew rose to 75.5 ps behind a far BUFx4, and the derivative's port skew reached 54.7 ps against 45.5 ps on an
``out_chroma`` register that ends a scan chain.

Hand-off
--------

``make handoff ECO=mono`` in the S21 clone wrote and checked every view of the base grade's revision B into
``build/handoff-mono/``, with the stand-alone SDC's slacks equal to sign-off's in both modes at both corners (setup
+34.027 ps and hold +4.571 ps at the worst). Its spare inventory, ``dof_spares.txt``, marks 124 of the 1,350
spares used. The first attempt stopped at the view check, because the power and drop files went to revision A's
hand-off folder; commits 08c7d61 and aa5ff7b give an ECO folders of its own, and the second attempt ran with
those two files on the same layout. The 1.2 GHz grade's hand-off in the S22 clone, with the same two files, wrote
and checked every view with the SDC's slacks equal to sign-off's (setup +30.940 ps, hold +2.721 ps at the worst)
and 154 of its 1,350 spares marked used.

The derivative's hand-off in the S23 clone wrote and checked every view as well, with the SDC's slacks equal to
sign-off's (setup +30.207 ps, hold +4.088 ps at the worst). It ran after the clone had been moved to the release
commit, whose ECO scripts carry newer file dates, so make ran the derivative's ECO stage again first. Its DEF came
out byte-equal to S23's (sha256 c315353af95c), and its GDS was written again.

Release runs
------------

The release runs are ``signoff run signoff/dof_NAME_mono.toml --release`` at the release commit 9b09341 in the
clones of S21 to S23, one at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Time
   * - S24
     - derivative (S23's layout)
     - SIGNOFF PASS, 30 passed, record included
     - 39 min
   * - S25
     - base grade (S21's layout)
     - SIGNOFF FAIL, 29 passed, clocks failed (the clock slew at TT of S21, 65.7 ps, listed as open)
     - 49 min
   * - S26
     - 1.2 GHz grade (S22's layout)
     - SIGNOFF FAIL, 29 passed, clocks failed (the clock slew at TT of S22, listed as open)
     - 43 min

S24 read the DEF of S23 (sha256 c315353af95c) and the GDS that the stage wrote again during it (7a632becd73e).
The derivative's revision B passes sign-off at its release, and is still not signed off because its own clock-tree
check at SS is open. S25 and S26 failed only the clock slew at TT that S21 and S22 found and the pending list names;
a release run takes no open item.

DRC windows
-----------

``make eco-drc-windows ECO=mono`` set the nets that the stage touched against the windows that each sign-off
run's DRC drew:

.. list-table::
   :header-rows: 1

   * - Run
     - Touched nets
     - Wholly in a window
     - Partly
     - Outside
     - Without wires
   * - S21
     - 248
     - 74
     - 126
     - 34
     - 14
   * - S22
     - 290
     - 87
     - 151
     - 42
     - 10
   * - S23
     - 241
     - 43
     - 120
     - 66
     - 12

Revision B on the layouts of S30 to S32
---------------------------------------

Revision A's RTL carries the mend of the frame done count, and revision B's RTL patch applies to it unchanged, so
the ECO ``mono`` was made again on the three layouts of S30 (base grade), S31 (1.2 GHz grade) and S32
(derivative), whose final DEF hashes ``eco/mono/base_defs.tsv`` now gives. ``make metal-eco-twins ECO=mono`` listed
each layout's twins before the stage ran, and they were committed with the shift-constraint patches and the
crossing entries of the three configurations that name them (commit 4e038af).

The 1.2 GHz grade's layout has one free spare flop on the ``pclk`` tree, and revision B needs two there, so the
twins command stopped. It now takes the nearest spare flop of another tree in that case (commit 62ce0ec), and the
stage clocks it from the register's own tree as it does any flop off its clock net. ``u_regs.mono`` thus sits on
``spare_014_flop`` of the core tree, clocked from ``clknet_leaf_12_pclk``, and its scan neighbours cross between
the trees without a lockup latch. The stage's shift-mode hold covers those two paths.

The stage's first run on that layout failed in its second round at -146.6 ps of setup. The slew repair had put a
spare delay cell (HB1xp67) in front of the six buffers that the MONO flop drives, 667 ps over the slew limit::

    eco: the ECO makes 12 pins miss setup, which spares cannot mend: ['spare_047_flop/D', ...]

The slew repair now takes only a plain spare buffer, as the later clock already did (commit 4ece6f2). The
stage then closed in four rounds, and it gave the base grade and the derivative the same edits as before.

.. list-table::
   :header-rows: 1

   * - 
     - Base grade (on S30)
     - 1.2 GHz grade (on S31)
     - Derivative (on S32)
   * - MONO twins (staging, committed, pending, active, frame-start copy)
     - ``spare_023``, ``034``, ``035``, ``036``, ``037`` flops
     - ``spare_014`` (core tree), ``023``, ``025``, ``026``, ``047`` flops
     - ``spare_044``, ``040``, ``029``, ``030``, ``022`` flops
   * - Spares: patch logic, flops and buffer trees
     - 95
     - 105
     - 96
   * - Spares: later clock, hold delay, slew
     - 10, 29, 1
     - 8, 17, 1
     - 8, 19, 0
   * - Spares in all, islands
     - 135, 27
     - 131, 26
     - 123, 22
   * - Revision ties
     - bits 0 and 1 to island 034
     - bits 0 and 1 to island 023
     - bits 0 and 1 to island 039
   * - Rounds, nets rerouted
     - 4, 272
     - 4, 262
     - 3, 247
   * - Setup at SS before, after (the stage's extraction)
     - +30.2, +22.0 ps
     - +30.0, +18.7 ps
     - +30.0, +26.9 ps
   * - Hold at FF before, after
     - +5.4, +3.6 ps
     - +4.1, +4.1 ps
     - +4.3, +3.5 ps
   * - Final check
     - 17,897 points equal
     - 17,897 points equal
     - 17,897 points equal
   * - Stage time
     - 8.5 min
     - 9.1 min
     - 6.3 min

The 1.2 GHz grade's last round left one register under the stage's 20 ps aim (``out_chroma[7]`` of lane 1 at
+18.7 ps, already behind a later clock), because the last round mends only hold and limits. Sign-off reads that
layout at +25.8 ps (``signoff run --only slack`` before S34).

Sign-off on the new layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run is ``signoff run signoff/dof_NAME_mono.toml -j 12 --record`` with ``make ir-map``, one at a time, and the
own checks (``make own-checks ECO=mono``) ran beside another layout's sign-off run.

S33, the base grade's revision B on S30, took 60 min. Every check passed but one item of the clocks group, which
failed only because the two pending rows of the clock slew at TT that S21 had needed found nothing to cover::

  FAIL  clocks       13 of 15 items passed, 1043 s
          fail pending/slew/func/TT: nothing fails under the pending row dof_mono:clocks:slew/func/TT: remove the row
          fail pending/slew/shift/TT: nothing fails under the pending row dof_mono:clocks:slew/shift/TT: remove the row
  SIGNOFF FAIL dof_mono (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The clock slew at TT now passes (50.3 ps at worst against 60 ps), so the rows were removed, and
``signoff run signoff/dof_mono.toml --only clocks`` on the same layout then passed 13 of 13 items. Setup at SS was
+32.1 ps, hold +15.0 (func SS), +8.0 (shift SS) and +4.4 ps (FF), the port skew 16.1 ps on ``core_clk``, the drop
1.39% (1.74% at 1.25 x), and the patched bench, gatesim, coverage, mutants (29 of 30, 18 of 20), equivalence,
crossings and frozen layers passed. The own checks passed 10 of 12: the clock tree at SS (288.5 to 449.9 ps,
skew 161.5 ps) and at FF (191.1 to 280.2 ps, skew 89.1 ps) stand open.

S34, the 1.2 GHz grade's revision B on S31, took 41 min and ended open, with every failure on the pending list::

  OPEN  clocks       11 of 13 items passed, 784 s
          fail port_skew/func/SS/core_clk: 0.059019 ns (at most 0.04165), u_dither.g_lane[1].u_lane.out_chroma[3]$_DFFE_PP_/CLK at 0.3317, mean 0.2727; 1 of 741 port registers over [open: ...]
          fail port_skew/func/TT/core_clk: 0.044483 ns (at most 0.04165), ... [open: ...]
  SIGNOFF OPEN dof_1g2_mono (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

The later clock of lane 1 put ``out_chroma[3]``, which ends a scan chain and so counts as a port register, 59.0 ps
after the mean arrival. Setup at SS was +25.8 ps at 833 ps, where the stage had read +18.7 ps, and hold +12.1 (func
SS), +11.1 (shift SS) and +3.3 ps (FF). The crossings check passed 7 of 7 with the MONO flop taken from the core
tree, and the drop was 1.24% (1.55% at 1.25 x). The own checks passed 10 of 12: the clock tree at SS (273.0 to
371.3 ps, skew 98.3 ps) and the floorplan check, which fails chain 1 at that flop::

  FAIL chain 1 passes from clk to pclk without a lockup latch at spare_014_flop
  FAIL chain 1 passes from pclk to clk without a lockup latch at u_sync_count_rst.stage1$_DFF_P_

The chains still shift clean in the scan shift simulation, and the clock tree at FF passes (skew 57.6 ps). Both
misses are gone in S37, revision B on the 1.2 GHz grade's new layout S36 (``spare_trees.rst``).

S35, the derivative's revision B on S32, took 47 min and passed the whole sign-off run::

  SIGNOFF PASS dof_west_mono: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +27.8 ps, hold +6.5 (func SS), +7.3 (shift SS) and +0.9 ps (FF), the sign-off skew 82.8 ps and the
port skew 21.1 ps against 45.5 ps, and the drop 1.43% (1.79% at 1.25 x). Its own checks passed 11 of 12, all but
the clock tree at SS (270.9 to 357.4 ps, skew 86.5 ps), so the derivative's revision B is not signed off either.

In S33 to S35 the locked bench's ``core_reset`` and ``apb_reset`` runs, with revision B's bench patch, pass on
the patched RTL (bench) and on the synthesized and final netlists (gatesim ``synth/test=core_reset``,
``final/test=core_reset`` and the same for ``apb_reset``). They fail on the RTL of release 1.5
(``done_count.rst``).

Rebuilt from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a fresh clone of commit 6583e29 with an empty build folder, ``make synth`` and then ``make eco-base ECO=mono``
for each layout rebuilt the three revision A DEFs equal to ``eco/mono/base_defs.tsv`` (the 1.2 GHz grade's hash
compared by hand), and ``make eco-layout ECO=mono`` on each gave revision B's DEFs byte-equal to those that S33,
S34 and S35 signed off (sha256 078fbee45d2c, acef7ad37eae and 5f297f0ec00a), in 10.8, 11.2 and 10.0 min with the
three side by side.

