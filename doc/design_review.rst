Design review
=============

The plan was worked through by hand before the RTL was written, case by case: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second
reading of the plan against the requirements added four cases (rows R1 to R4), the base layers of release 1.2
added row R5, the 1.2 GHz speed grade of release 1.3 rows G1 to G6, and the west-facing derivative of release 1.4
rows W1 to W6, and the frame done count across resets row D1. Revision B has a section of its own. Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run, assertion or flow check that covers it. Run names are the bench's
(Verification).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The wavefront skew was counted in cycles. When the raster pauses between columns ``x`` and ``x + 1``, lane
       ``r`` reaches column ``x`` before lane ``r - 1`` has produced the error of ``x + 1``, and the error line
       carries the wrong value into later groups.
     - serious
     - Skew registers and lanes advance only on column strobes, which travel with the data. Empty columns are
       issued only between row groups and at the frame end, never inside a row.
     - ``axi_stress`` and ``workload`` (random issue stops, bit-exact in all four rows); lane assertion that the
       row above is ahead of the lane.
   * - 2
     - A skew of 4 covers Y but not C: C takes 3/16 of the error at ``x + 2`` of the row above, one column after
       lane ``r - 1`` has made it.
     - serious
     - S = 5, counted in columns. Credits and row-group spacing are derived from it.
     - ``coef`` and ``crop`` compare C of rows 1 to 3 bit-exact; the lane assertion covers C.
   * - 3
     - The bank write queues overflow under a read burst: a 16-beat luma burst at one beat a cycle leaves 4 beats
       unwritten, an 8-beat chroma burst 5.
     - serious
     - ``rd_rready`` comes from a register and falls while the queues still have room for every beat in flight.
     - ``workload`` and ``axi_stress`` with back-to-back bursts; every output byte checked.
   * - 4
     - The reset synchronizer delays the reset by up to three cycles, so valid and ready outputs stay high in
       reset and a frame start can be accepted and lost.
     - serious
     - Every valid and ready output is ANDed with its domain's raw reset input; those paths are bounded by
       ``set_max_delay``.
     - Protocol assertion in every run: no handshake completes while its domain's reset input is low;
       ``core_reset``, ``apb_reset``, ``reset_mix``.
   * - 5
     - A core reset alone loses the committed configuration and the decoder waits forever for
       ``frm_start_ready``.
     - serious
     - The core returns a loaded flag; the APB side sends its committed set again while it holds one and the flag
       is low.
     - ``core_reset``: reset mid-frame and in each cycle of a commit, then a frame with no reprogramming.
   * - 6
     - Back-to-back frames make full-load power about 10% high, so the idle and partial-load ratios are easier
       than at the real pace.
     - serious
     - The workload starts frames at the 8K120 pace (busy 90.5%), the pace run at 4K60 (11.3%); throughput is
       taken over each frame's busy time.
     - ``workload`` prints ``pixels_per_kcycle``; ``pace4k`` and ``idle`` give the power windows.
   * - 7
     - Clock insertion to the far corner estimates at 352 ps before derate, over the 350 ps cap.
     - serious
     - Trunk on M7 and M6 with a non-default rule, SLVT clock cells, every gated net listed to the tree builder,
       the packer on the middle of the east edge, a trial tree on the placed design.
     - Trial clock tree record in the run records; insertion and skew script on the routed design.
   * - 8
     - One source stride for both planes reads the wrong chroma tile row.
     - minor
     - Separate luma and chroma strides.
     - ``crop`` and ``workload`` use different strides.
   * - 9
     - Unaligned bases or strides make bursts cross 4 KB.
     - minor
     - Base and stride registers hold only aligned bits; low bits read 0.
     - ``regs`` reads the zeros back; AXI assertion on 4 KB crossings in every run.
   * - 10
     - The cell ceiling is loose and the SRAM hold buffers are not counted.
     - minor
     - Size held near 50,000 by ``TAPS``; hold buffers counted after routing and in the channel budget.
     - Run table: cells at synthesis, placement and routing, by unit.
   * - 11
     - The kit's SRAM model ORs each write into the stored word.
     - minor
     - Own simulation models that follow the macros' pins.
     - Every run rewrites each buffer address many times and compares bit-exact.
   * - R1
     - After a core reset, the replay could carry a configuration that software had only half written (new base,
       old stride), and the next frame writes the wrong memory.
     - serious
     - A commit copies the staging registers into a separate committed set on the APB side, and every transfer,
       first or replayed, carries that set.
     - ``core_reset``: a half-written configuration when the reset comes, then a frame that must use the
       committed one.
   * - R2
     - With a 32-pixel crop, a raster that stops to wait for the error line also stops lane 3, which must write
       the word, so the frame never finishes.
     - serious
     - The raster never waits on the error line. It spaces the first columns of consecutive row groups at least
       48 columns apart by padding narrow rows with empty columns, which advance the lanes.
     - ``crop`` with width 32; error-line assertion that a word is written before it is read.
   * - R3
     - An APB reset near the end of a core reset clears the request and the committed set on one edge, so the
       core can capture a mixture of old and reset bits.
     - serious
     - The APB side clears the request one ``pclk`` cycle before the committed set; the minimum APB reset is four
       ``pclk`` cycles.
     - ``reset_mix``: both resets in each cycle of a commit; the next frame's output is checked.
   * - R4
     - With a crop that uses part of the last tile, the frame could finish and stop the clock while unused read
       beats are still due, leaving ``rd_rready`` frozen.
     - serious
     - Done waits for the last write response and for every read burst's last beat.
     - ``crop`` with width 96 at x = 66 and 130, whose last tile is partly used, and ``axi_stress`` with random
       read latency; the bench fails a done that arrives with a read burst outstanding.
   * - R5
     - The revision in ``ID`` was a constant that synthesis folded into the read logic, and the base layers held
       no spare cells, so a functional fix found after the base masks would need a full respin.
     - moderate
     - Each of the eight revision bits comes from a tie cell of its own (``u_regs.g_revision[N].g_tie.u_tie``),
       which synthesis and layout keep, with a tie cell of the other value in the nearest spare-cell island. Spare
       islands cover the standard-cell rows, and a scripted metal-only ECO stage maps a change onto them.
     - ``regs`` reads ``ID`` as 0x444F4601; equivalence of netlist and RTL; the metal-only ECO trial re-ties two
       revision bits and reads 0x444F4602 in its own gate-level test.
   * - G1
     - A 1.2 GHz layout with release 1.0's mix (LVT data cells, 7% SLVT) leaks about 1.24 mW. A ceiling scaled
       with the clock would pass it, although leakage does not scale with the clock and the SoC gives either grade
       the same place.
     - serious
     - Both grades hold standard-cell leakage at SS to 0.75 mW, reported by flavour.
     - Own check ``power_leakage`` of the clean runs S11 (base) and S12 (1.2 GHz), by flavour.
   * - G2
     - The chip balances the NoC router's clock to the block's mean register arrival. A 1.2 GHz tree with a mean
       41 ps later than the base grade's passes the 350 ps insertion cap, yet shifts every ``wr_*`` output 41 ps
       late and takes 41 ps of hold from the ``rd_*`` inputs.
     - serious
     - The grade's mean ``core_clk`` arrival at the registers stays within 20 ps of the base grade's at SS and FF.
     - Own checks ``clock_tree_ss`` and ``clock_tree_ff`` of S12 against the base grade's record
       (``runs/clock_arrival_base.tsv``, from S11); both means in the README.
   * - G3
     - A setup miss listed as pending fails ``--release``, while the grade's terms let the release go out with a
       listed miss.
     - serious
     - A grade with a listed item has its release run recorded with its verdict and is said not to be signed off;
       the base grade's release run must pass.
     - Release runs S13 (base) and S14 (1.2 GHz).
   * - G4
     - The bench paces frames for 1.1 GHz (90.5% and 11.3% busy). At 1.2 GHz 8K120 and 4K60 are 82.9% and 10.35%
       busy, so an idle ratio of 14.0% on the bench's window is 15.1% of the real 8K120 load.
     - serious
     - The ratios are judged against 8K120 and 4K60 at the grade's clock, scaled from the bench windows by busy
       share (Power, Speed grades).
     - Own checks ``power_idle`` and ``power_4k60`` of S12, which print the scale and the scaled loads.
   * - G5
     - Sign-off holds port registers within the larger of 5% of the period and 30 ps of the mean arrival (41.6 ps
       at 833 ps). Delaying the ``rd_rdata`` capture clocks by 50 ps meets the 80 ps skew target and fails port
       skew.
     - serious
     - Useful skew only on registers without a port path. The grade closed without useful skew.
     - Sign-off's clocks check (port skew) in S12.
   * - G6
     - Release 1.2 starts placement at 51.9% in the base outline, and the floorplan check's tolerance leaves about
       7% of cell-area growth for synthesis and sizing at 833 ps.
     - minor
     - The outline stays the base grade's; a netlist that needs more area is listed with its figure and cause.
     - Own check ``floorplan`` of S12 (utilization at the start of placement) and ``make check-abstracts``.
   * - W1
     - The bump feed points of the drop analysis stood in the settings that every layout includes, where no
       configuration can replace them. On the 187.65 um wide portrait die, 108 of the 306 VDD points lie past
       the east edge, nothing feeds the rows above y = 178.8 um, and the VSS points land on VDD straps.
     - serious
     - The points belong to an outline: ``signoff/bumps_landscape.toml`` for both grades and
       ``signoff/bumps_west.toml`` for the derivative, each written by ``make bumps`` from its own power-grid
       stage and checked against it by ``make check-bumps`` before the early and the whole sign-off run. The
       integration notes list the derivative's 4 x 6 bumps.
     - Drop analysis of the derivative's clean run S17; the grades' release runs S19 and S20 with their drop
       figures equal to S11's and S12's.
   * - W2
     - Settings of the new layout touch placement inputs that both grades read. A rebuilt base grade whose mean
       arrival moved from 279.2 to 285 ps would still pass its own checks, yet would put the 1.2 GHz grade
       (264.2 ps) 20.8 ps from it and move the first SoC's reference.
     - serious
     - The derivative's settings sit behind the layout selector (``LAYOUT=west``), one settings file and one
       macro script per layout, and the base grade's arrival record is not rewritten.
     - Final DEFs of both grades built at the release commit, equal to S11's (sha256 2ac5a6fceb2d) and S12's
       (2d25b8e884d0), in the runs table.
   * - W3
     - ``--release`` allows nothing open, so a target of the derivative that stays listed would make its release
       run fail, and the run could pass only by deleting the row.
     - serious
     - The derivative's release run is recorded with its verdict either way; with a listed item the README says
       that the derivative is not signed off.
     - Release run S18 of the derivative.
   * - W4
     - The base core turned on end is 1,086.6 rows tall, and 1,087 rows give a 55,884 um2 die, over the 55,870 um2
       goal.
     - minor
     - 1,086 rows: core 183.330 x 293.220 um, die 187.650 x 297.540 um (55,833 um2).
     - Own check ``floorplan`` (aspect and utilization at the start of placement) and sign-off's die area goal in
       S17.
   * - W5
     - The plan counted too few pins for the shared west edge: the interface has 324 ``rd_*`` and 358 ``wr_*``
       pins there, and the north edge takes 139 with the scan pins.
     - minor
     - Counts corrected; the west edge's pins are on M4, as on the grades' east edge.
     - Own check ``floorplan`` (pin sides and halves) in S17, and ``make LAYOUT=west floorplan-broken``, which
       moves one ``rd_*`` pin into the southern half and must fail.
   * - W6
     - Continuous integration of release 1.3 took up to 18.5 minutes, and another synthesis, placement and early
       run would add about 3 minutes.
     - minor
     - The derivative takes the base grade's netlist and runs no bench of its own; CI covers it through
       placement, its floorplan check and its early sign-off run (``make LAYOUT=west ci-west``).
     - Time of ``.ci/run`` at the release commit.
   * - D1
     - The done count lost a frame whose done handshake had completed: a core reset soon after the handshake
       cleared the core's toggle and error bits before the APB side had counted them, and a done in the first
       ``pclk`` cycles after an APB reset was absorbed as the value before the reset. The crossing's reason
       ("the error bits are stable from the toggle on") did not hold under ``rst_n``.
     - serious
     - The toggle and error bits hold through a core reset and clear with the APB reset, brought into the core
       through a synchronizer; a handshake counts only if ``rst_n`` was high at its edge, as the port shows it;
       the APB side counts every change of the synchronized toggle (specification, Frame done count).
     - ``core_reset`` (core reset 1 to 61 cycles after a done with a write error), ``apb_reset`` (rejected frames
       done 3 to 9 ``pclk`` cycles after an APB reset), and the done count test with its broken copy
       (Verification, Done count test).

Revision B
----------

Revision B adds DITHER.MONO to the three layouts of release 1.4 by a metal-only change. The review was held on its
plan, and the plan was changed for each of the four findings below. The patch adds a twin beside each of the five
registers on the path of the dither enable: the staging register and the committed set on the APB side, and the
pending configuration, the active configuration and the dither unit's frame-start copy in the core. Each twin is
made from a spare flop already on its twin's clock tree. The patch forces the chroma bytes to 0x80 on the D inputs
of the four lanes' ``out_chroma`` registers (32 bits), after the chroma error resolve, whose error outputs do not
change. S11, S12 and S17 are revision A's clean runs of the base grade, the 1.2 GHz grade and the derivative, and
S21, S22 and S23 are revision B's sign-off runs of the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Forcing the chroma bytes after the lane registers would change the chroma half of every packer slot
       register, 8 slots x 32 pixels x 8 bits or 2,048 register inputs. Each of 32 x1 spares would then drive 64
       D pins.
     - serious
     - The force stands on the D inputs of the 32 ``out_chroma`` registers, after the chroma error resolve. The
       setup slack of the paths into those registers is read in S11, S12 and S17 before the change is mapped.
       Each path needs about 45 ps, the 20 ps margin of sign-off and some 20 to 25 ps for a spare and its wire.
     - The ECO stage's report of changed registers and used spares on each layout, and sign-off setup at SS in
       S21, S22 and S23.
   * - B2
     - With revision B as the product RTL, ``make`` would build a new layout instead of S11's, the ECO stage would
       find no change against its base, a grade build would no longer give its release DEF, and the locked bench,
       which expects ``ID`` 0x444F4601, would fail. This breaks both the ECO rule and the rebuild.
     - serious
     - Revision A's RTL, bench, constraints and scripts stay as released. Revision B is a set of patches in
       ``eco/mono/``, applied to copies, with one sign-off configuration per layout. Each keeps revision A's
       limits, starts its frozen table from the layout's 1.4 DEF and runs the function group on the patched
       bench.
     - The final DEF hashes of the three revision A builds in S21 to S23, and the lock item of each run.
   * - B3
     - The crossing scheme of the committed set and the shift-mode hold exception name ``u_cfg_sync.committed``
       and ``cfg_pending``, and a used spare keeps its spare name. The committed and pending twins would then be
       an unlisted crossing, and their hold path would be timed in shift mode.
     - serious
     - Revision B's sign-off configurations and shift-mode constraints name the twins in the same crossing scheme
       and hold exception as the bit 0 registers that they stand beside, with the same reasons.
     - Sign-off's crossings and exceptions items and shift hold at FF in S21 to S23.
   * - B4
     - Spare flops were chosen by distance, with the same penalty for another leaf as for another clock. An APB
       twin could therefore land on a core-clock spare and be moved to ``pclk``, and its scan chain would cross
       trees without a lockup latch. Against some 19 ps of tree offset, shift hold at FF is only +8.0 ps in the
       base grade and +6.5 ps in the derivative.
     - minor
     - Twins are taken only from spares already on their twin's clock tree, listed for each layout before the
       run.
     - Shift hold at FF and the scan shift simulation of S21 to S23.
