The frame done count across resets
==================================

FRAMES and ERROR count the frames whose done handshake has completed (interface, Field notes). Up to commit
0aab9ae they lost such a frame in two cases, at 909 and 833 ps, in revision A (the runs below) and in revision B,
whose patch leaves this logic as it is:

- ``rst_n`` falling within about 50 cycles after the done handshake. The frame control cleared its done toggle
  and error bits with the core reset, and the register file counted a toggle only while the synchronized loaded
  flag was high, which the same reset cleared. A reset soon after the handshake lost the frame; a later one could
  count it with ERROR at 0, because the register file sampled the error bits with no synchronizer after the reset
  had cleared them.
- A done in the first few ``pclk`` cycles after ``presetn`` rose. The register file reset the toggle's
  synchronizer and its delay flops with the APB reset and counted nothing until a settle counter reached 7, so it
  took the toggle of such a frame for the value before the reset.

The mend is in revision A's RTL, from which both revisions are built (revision B's patch applies to it as it
stands):

- The frame control reports a done two cycles after its handshake, once its reset synchronizer shows whether
  ``rst_n`` was high at the handshake edge. ``frm_done_valid`` is ANDed with the raw ``rst_n``, so in the two
  cycles before the synchronized reset acts the core's own valid and ready can both be high while the decoder
  takes nothing; such a handshake does not count.
- The toggle and the error bits change together and hold through a core reset. The APB reset clears them; a new
  two-flop synchronizer (``u_sync_count_rst``) brings it into the core.
- The register file counts every change of the synchronized toggle; the settle counter, the delay flops and the
  loaded-flag condition are gone. An APB reset clears the synchronizer and the seen flop while the core holds the
  toggle at 0, so the count restarts from 0 with nothing to absorb.
- The sign-off crossings list the APB reset's synchronizer, and the reason of the ``st_done_err`` crossing says what
  holds now: the error bits change only with the toggle (or clear with it), hold through a core reset until the
  next done at least 128 core cycles later, and are read in the cycle after the synchronized toggle changes,
  within three ``pclk`` cycles of it.

Bench runs
----------

The locked bench's ``core_reset`` run now resets the core 1 to 61 cycles after the done handshake of a frame
with a write error, and its ``apb_reset`` run finishes a rejected frame 3 to 9 ``pclk`` cycles after an APB reset.
Both were run on the RTL before and after the change, in Verilator from the file list of the design description:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 0aab9ae, 909 ps and 833 ps
     - Mended RTL, 909 ps and 833 ps
   * - ``core_reset``
     - FAIL: FRAMES reads 108, expected 109, and ERROR 0, expected 2 (833 ps: 117 and 118)
     - PASS
   * - ``apb_reset``
     - FAIL: FRAMES reads 0, expected 1, and ERROR 0, expected 4
     - PASS

The other ten runs pass on the mended RTL, and so does the four-state run. The done count test
(``tests/done/dof_done_tb.sv``, verification document, Done count test) sweeps the fall of ``rst_n`` over the
cycles around a rejected frame's done and passes on the RTL and on the synthesized netlist; the copy that counts
the core's own handshake without the reset check fails where ``rst_n`` falls 2 cycles after the start
(``make done-count-broken``).

NoC latency (N1)
----------------

``make noc-latency`` at 909 ps on the mended RTL, back-to-back 7680 x 128 frames, fixed latencies (read: cycles
from the AR handshake to the first beat offered; write: cycles from a burst's last W beat to its response):

.. list-table::
   :header-rows: 1

   * - Read latency
     - Write response latency
     - Pixels per 1,000 cycles
   * - 600
     - 120
     - 3,866
   * - 600
     - 140
     - 3,426
   * - 1,000
     - 120
     - 3,611

Layouts (S27 to S29)
--------------------

The mend adds seven flops in the core and changes the register file's count logic. It was made as a new layout
run of each layout, not as a metal-only change: the three layouts were built again from the mended RTL by the
unchanged flow, each with an empty build folder and the flow inputs of commit 990d6e9, at four threads
(``make gds``, the three side by side). S27 is ``make signoff SIGNOFF_FLAGS=--record`` of the base grade. S28
and S29 ran the same steps in parts, so that their own checks (``make own-checks``) ran beside S27's sign-off
run: then ``signoff run signoff/dof_1g2.toml --record`` (``dof_west.toml``), ``make ir-map`` and the own
checks' table, one whole sign-off run at a time. The base grade's mean clock arrival record
(``clock_arrival_base.tsv``) was written from S27's own checks before the 1.2 GHz grade's were run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade (S27)
     - 1.2 GHz grade (S28)
     - Derivative (S29)
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Final DEF (sha256)
     - dd03bc0807dc
     - 58c0fe9b7f57
     - bdc9dc1c0bb8
   * - Setup at SS (func)
     - +34.8 ps at 909 ps
     - +16.7 ps at 833 ps (``rst_n`` to ``wr_bready``), +32.8 ps on register paths
     - +33.1 ps at 909 ps
   * - Hold: func SS, shift SS, FF
     - +20.9, +14.3, +4.7 ps
     - +22.8, +9.6, +5.7 ps
     - +20.0, +20.5, +7.1 ps
   * - Clock skew (sign-off), port skew
     - 61.1 ps; 15.6 ps on ``core_clk``, 26.4 ps on ``scan_clk``
     - 52.2 ps; 14.6 ps on ``core_clk``, 14.5 ps on ``scan_clk``
     - 43.3 ps; 21.9 ps on ``core_clk``, 21.8 ps on ``scan_clk``
   * - Mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Own checks
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Hold buffers (sram, scan, data, other)
     - 2,051 (440, 86, 1,142, 383)
     - 2,238
     - 1,617
   * - Synthesized, placed cells
     - 37,930; 46,197
     - 38,049; 46,686
     - 37,930; 45,992

The crossings check finds the new synchronizer and passes in each run (6 of 6 items). Against the layouts of
release 1.4 (S11, S12, S17) setup and the clock tree's limits are met with the same margins, and the hold at FF
is lower in the base grade (+4.7 against +8.0 ps). The hold buffers rose in the two grades, past the project's
target of 2,000. The largest groups, counted by the first register or macro pin that each delays
(``make hold-buffer-registers``), are:

.. list-table::
   :header-rows: 1

   * - Pins delayed
     - S27
     - S28
     - S29
   * - AXI read data registers (``u_fetch.beat_words``)
     - 474
     - 570
     - 472
   * - Line buffer 2 write data
     - 201
     - 217
     - 232
   * - Skew registers (``u_skew.g_lane.samples``)
     - 220
     - 54
     - 40
   * - Filter coefficient copy (``u_upsample.coef_q``)
     - 43
     - 130
     - 23

They stood open in ``signoff/pending``, and no attempt to cut them was made in this change. Runs H1 and S30 to S32 mend
both misses (``hold_route.rst``).

S28 also misses the +20 ps setup target on one port path, from ``rst_n`` through its AND gate to ``wr_bready``
(+16.7 ps at SS at 833 ps; register paths end at +32.8 ps). The path runs from the south edge to the east edge
through six inverters of a repair, all RVT. The timing ECO's Vt pass ended at +19.6 ps on it and raised no
further cell, and the stage's own report after the ECO gave +30.0 ps, while the flow's extraction of the final
layout gives +13.5 ps (``make GRADE=1g2 path-groups``) and sign-off +16.7 ps. In the base grade the same path
has +70.5 ps at 909 ps. The item stands open in ``signoff/pending``.

Excerpt of S27 (``build/signoff.log``)::

    PASS  crossings    6 of 6 items passed, 242 s
    PASS  bench        16 of 16 items passed, 396 s
    PASS  slack        36 of 36 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  clocks       13 of 13 items passed, 1173 s
    PASS  gatesim      24 of 24 items passed, 2189 s
    PASS  mutants      2 of 2 items passed, 2340 s
    PASS  ir           2 of 2 items passed, 3574 s
    SIGNOFF PASS dof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S28 and S29 ended in::

    SIGNOFF PASS dof_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dof_west: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their sign-off runs took 56 and 54 minutes, S27's 60 minutes beside the other layouts' own checks and a CI run.
``make handoff`` wrote and checked the views of S27, S28 and S29, with the stand-alone SDC slacks equal to
sign-off's, and ``make check-abstracts`` passed on the LEFs of S27 and S28.

``.ci/run`` passed in fresh clones with an empty ``HOME``: of 9f09f78 in 28 min 11 s and of 1d3d2a1 in 28 min
53 s, with the early and bench sign-off runs on four threads, and of b8e2dd2, which gives them eight, in 21 min
48 s. The locked bench's longer reset runs had lengthened the bench and mutant runs.

The pictures of the routed layouts are ``routed_s27.png``, ``routed_1g2_s28.png`` and ``routed_west_s29.png``.
