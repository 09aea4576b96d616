Concarneau-DOF verification
===========================

The sign-off testbench ``dof_tb`` drives ``dof`` through its ports only. It holds a source frame in a memory model
behind the AXI read port, collects the output behind the AXI write port, programs the registers over APB and starts
frames through the frame handshake. Every output byte is compared with a reference computed by the bench from the
Function section of the specification, and every port is checked against the rules of the interface document.

The bench consists of these files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/dof_tb_pkg.sv``
     - Configuration type, register images, the source memory and the reference computation. Also the idle flag
       that the SRAM models read.
   * - ``tb/dof_tb.sv``
     - Clocks, resets, AXI read and write slaves, APB master, frame handshake monitor and every protocol check.
   * - ``tb/dof_tb_runs.svh``
     - The runs, one task each.
   * - ``sim/fakeram_256x64.v``, ``sim/fakeram_256x128.v``, ``sim/fakeram7_256x256.v``
     - Models of the three SRAM macros with the kit's pins. A write stores ``wd_in``, a read returns the old word
       one cycle later, and ``rd_out`` goes unknown after a cycle with ``ce_in`` low.
   * - ``sim/kit_cells.sv``
     - A latch-based model of the kit clock gate, for runs outside sign-off. Sign-off builds kit cells from
       Liberty instead.

Running the bench
-----------------

Sign-off builds the bench with ``verilator --binary --timing`` and runs it once for each entry of the bench's
plusargs in ``design.json``, with ``+period_ns`` added last. To build it yourself on the RTL, use the file list of
``design.json``, then the SRAM models and the clock gate model:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb --top-module dof_tb -j 2 \
     --Mdir build/tb/obj tb/dof_tb_pkg.sv <RTL files> sim/*.v sim/kit_cells.sv tb/dof_tb.sv
   build/tb/obj/Vdof_tb +test=crop +period_ns=0.909

Run the bench from the project root, because the coefficient run reads ``tests/cases``. A run prints its
progress, ``FIGURE`` lines where it has figures, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A failure line
gives the simulation time and what was expected and seen. The run stops 200 cycles after its first failure.
``+seed=N`` changes the random choices (default 1).

The same file list also builds in the four-state simulator (see ``tools/``), where the bench runs unchanged.

The SRAM models must be named as the macros' models in the sign-off configuration. They import
``dof_tb_pkg``, and the idle and pace runs fail when the SRAM enable check has not run.

Runs
----

All runs together take about 7 seconds in Verilator on the RTL, well inside the 40 second budget.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it does
   * - workload
     - Two 7680 x 128 frames, full crop, started at the 8K120 pace: after each done the bench waits
       ``busy (1 / 0.905 - 1)`` cycles. Prints ``pixels_per_kcycle`` over the busy cycles and fails below 3620.
       This run gives the full-load activity for power.
   * - pace4k
     - Two 3840 x 8 frames at the 4K60 pace (11.3% busy), with the SRAM enable check between frames.
   * - crop
     - Eleven crops: width 32 and 96, origin x equal to 2 mod 4, origin y at 0 and at the bottom edge, full frames,
       a 7 x 13 tile source, a single tile row, a 4320-row source, and a crop ending at the right edge. Then two
       frames with tile addresses across a 32 MB boundary, one with a luma tile and one with a chroma tile placed
       exactly on it, and tile rows on both sides.
   * - coef
     - Random coefficients for both phases, saturating coefficients, dither off, then every case listed in
       ``tests/cases/cases.txt``.
   * - axi_stress
     - Runs twice, with seeds 1 and 7. Heavy random stalls on every channel, interleaved and non-interleaved read
       data, back-to-back bursts, read latency up to 800 cycles and write responses held up to 600 cycles.
       ``rd_rlast`` takes random values on every beat, since the design counts beats.
   * - axi_error
     - SLVERR and DECERR on reads and writes, then three rejected configurations, then seven crops whose
       ``y + height`` is exactly the source height or one row group more (crop y of 8, 12, 4300 and 4312), then a
       clean frame. Checks the done error bit, the ERROR bits and their write-1-to-clear.
   * - core_reset
     - ``rst_n`` alone for 8 cycles in mid-frame, with ``frm_start_valid`` raised in the first cycle after it and no
       reprogramming. The same with half a new configuration written to the staging registers. Then a core reset
       at every clock cycle of a commit crossing. Each following frame must use the committed configuration. Then
       a core reset 1 to 61 cycles after the done handshake of a frame whose first write response is SLVERR, at
       every fourth cycle: FRAMES must count the frame and ERROR show WRITE_ERR.
   * - apb_reset
     - ``presetn`` alone for 4 ``pclk`` cycles in mid-frame, with a STATUS read in the first cycle after it that
       must show BUSY and LOADED. Checks the reset values, that the running frame completes and that the next
       frame runs from the kept pending configuration. Then an APB reset at 14 points of a commit crossing: the
       first STATUS read must show LOADED alone, and the frame must use the old or the new configuration as a
       whole. Then an APB reset at 6 points of a commit, while the core acknowledges it, followed by a commit in
       the first access: the core must load the reset values of the staging registers and reject the frame. Then
       six rejected frames whose done handshakes complete 3 to 9 ``pclk`` cycles after an APB reset: FRAMES must
       count each and ERROR show CONFIG_ERR.
   * - reset_mix
     - Starts from a random state (``+verilator+rand+reset+2``) with both resets held from time 0 for their minimum
       lengths. Then both resets together, in either order, at every clock cycle of a commit crossing. The
       design must then hold either no configuration (the frame start is refused) or the committed one whole.
   * - idle
     - Three 1024 x 8 frames with a 60,000-cycle idle gap. Prints ``idle_start_ns`` and ``idle_end_ns`` for the
       power scripts.
   * - regs
     - Reset values, write and read of every register with its field mask, address bits 1:0 ignored, read-only
       registers, unmapped addresses, a commit refused while one is in flight, a staging write during a commit,
       STATUS during a frame and a commit during a frame. Then 18 commits raced against a frame start, which is
       raised from 11 ``clk`` cycles before the commit completes on APB to 6 cycles after it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Figure
     - Run
     - Meaning
   * - ``pixels_per_kcycle``
     - workload
     - Output pixels per 1,000 cycles from the start handshake to the done handshake, over both frames.
       Must reach 3,620.
   * - ``cycles``
     - workload
     - Busy cycles of one 7680 x 128 frame.
   * - ``workload_busy_pct``, ``workload_start_ns``, ``workload_end_ns``
     - workload
     - Busy share and the time window of the two frame periods, for full-load power.
   * - ``pace4k_pixels_per_kcycle``, ``pace4k_busy_pct``, ``pace4k_start_ns``, ``pace4k_end_ns``
     - pace4k
     - The same at the 4K60 pace.
   * - ``idle_start_ns``, ``idle_end_ns``
     - idle
     - A window of 60,000 cycles with no frame in flight and both clocks running.

Checks on every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Area
     - Checks
   * - Output data
     - Every 32-byte word written is compared with the reference. A word outside the crop, a word written twice
       or a word missing at done fails.
   * - Read traffic
     - The tile reads follow the order of the specification's tile fetch exactly (luma then chroma for each tile
       column, step by step). ``arlen`` 15 for ID 0 and 7 for ID 1, ``arsize`` 5, INCR, no 4 KB crossing, at most
       16 bursts outstanding per ID.
   * - Write traffic
     - Bursts in row-group order, ``awlen`` 1, ``awsize`` 5, INCR, ID 0, 64-byte aligned, all strobes, ``wlast``
       on the second beat, W never offered before its AW, at most 16 bursts waiting for a response.
   * - Handshakes
     - Valid and payload stable until ready on AR, AW, W and frame done. ``frm_start_ready`` low while a frame is
       in flight.
   * - Frame done
     - Tag equal to the start tag, error bit equal to the bench's record of error responses and rejection, no read
       or write outstanding. FRAMES counts the frame and ERROR shows its error bits.
   * - Resets
     - No handshake completes on any port at a clock edge with its reset input low. Every valid and ready output
       is low at those edges and at the two synchronizer edges after release. ``wr_bready`` and ``apb_pready`` are
       high from the fourth edge after release.
   * - APB
     - Setup phase before access, address and data stable through the access phase, no ``penable`` without
       ``psel``. Read data and ``pslverr`` are known when ``pready`` is high.
   * - Other outputs
     - Control outputs known after reset, ``scan_out`` zero.
   * - SRAM enable
     - In the idle and pace runs, no macro has ``ce_in`` high while no frame is in flight.

The SRAM enable check is done inside the SRAM models: ``dof_tb_pkg::idle_window`` is set by the bench from two
cycles after a frame's done until the next start, and each model checks ``ce_in`` at its own clock edges and in
the middle of every cycle of the free clock. The second check is needed because a gated macro clock gives no edge
in idle.

Reference
---------

The reference reads the source through the same tile addressing as the design, from an 8 MB window that holds
16-bit containers. The window starts 4 MB below a 32 MB boundary, and a read outside it fails. For each crop row
the reference computes the luma samples and the vertical chroma filter with edge replication and the COEF
registers (all four taps, since the design is built with ``TAPS = 4``), then runs Floyd-Steinberg along the row
with distance 1 for Y and 2 for C, the clamps of ``q`` and ``e``, and zero error outside the crop and above the
first row. With dither off every error is zero. The bytes are packed as YUYV into 32-byte words keyed by
address, together with the expected read and write burst sequences.

For a model-generated case the bench loads the registers, the source image and the expected output from
``tests/cases``, compares its own reference with the expected output and reports any difference, then checks the
design against the case file.

Where a reset or a commit racing a frame start can leave either of two configurations pending, the bench builds
both and picks the one whose first tile read matches. The two always differ in their base addresses. When a
commit races a start, the configuration that was committed must be used by the following frame, so the choices
chain from one frame to the next.

Scan shift
----------

The testbench holds scan mode off, so the chains are checked on the routed netlist by a bench of their own
(``scripts/scan_shift.py``, ``make scan-shift``). It traces each of the 16 chains from ``scan_out`` back to
``scan_in`` through buffers, inverters and the lockup latch, shifts a random pattern through all of them at the
10 ns tester clock with ``scan_en``, ``rst_n`` and ``presetn`` held high, and checks every bit that leaves a chain.
On every shift cycle it also drives every functional input (331 bits) with new random values and runs APB
transfers (setup and access phases, reads and writes), so a chain that a functional path could disturb while it
shifts fails the run. The run backs the shift-mode exception on the configuration capture register: the timing
constraints drop the hold check from ``u_cfg_sync.committed`` to the D pins of ``u_cfg_sync.cfg_pending``, whose
scan flops ignore D while ``scan_en`` is high.

``make scan-shift-broken`` runs the same bench on a copy of the netlist in which eight ``cfg_pending`` flops have
``SE`` tied low (``tests/scan/break_netlist.py``), and passes only when the shift fails there. On the release
layout (commit 53bc69a) the copy fails with 2,087 wrong bits in the four chains that hold those flops. The copy fails in the same
way with the functional inputs held at 0, because the committed set itself shifts through a chain, so the traffic
adds no detection for this fault.

ECO trial test
--------------

The trial metal-only ECO changes the register file in two places. ID reads 0x444F4602 (revision 0x02), and
ERROR gains bit 3, APB_ERR, which is set when an APB transfer completes with ``apb_pslverr`` high (an unmapped
address or a refused commit). Writing 1 to the bit clears it, writing 0 leaves it, and ``presetn`` resets it to 0.
Every other register, the transfer timing and the error response stay as they are. The sign-off testbench tests
the released function and is not changed, so the trial is tested by a directed bench of its own,
``tests/eco/dof_trial_tb.sv``, which was written from this description and not from the trial RTL.

The bench drives ``dof`` through its ports with both clocks running, ``scan_en`` low and the AXI and frame ports
idle, so no frame is started. It resets both domains and then runs the steps below as APB3 transfers. Every
transfer must complete without a wait state, with ``apb_prdata`` and ``apb_pslverr`` known. The bench prints
each step and each ERROR value as it runs, reports every failure with ``$error`` and its group, and ends with
``ECO_TRIAL PASS`` or ``ECO_TRIAL FAIL (N errors)``.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Step
     - Checks
     - Groups
   * - Reset values
     - ID reads 0x444F4602 and ERROR reads 0. STATUS, FRAMES and Y_STRIDE read 0, DITHER 1 and COEF_P1
       0xFC2424FC.
     - id, apb_err, regs
   * - Unmapped read
     - A read of 0x3FC completes with ``apb_pslverr`` and reads 0. ERROR then reads 0x8, with bits 2:0 and
       31:4 at 0.
     - bus, apb_err, error
   * - Writes to ERROR
     - Writing 0 and then 0x7 leaves bit 3 set. Writing 0x8 clears it, and a second 0x8 leaves it clear.
     - apb_err
   * - Other unmapped accesses
     - A write to 0x054, a read of 0x018 and a write to 0xFFC each complete with ``apb_pslverr`` and set bit 3.
       DITHER is unchanged by the write to 0x054.
     - bus, apb_err, regs
   * - Mapped accesses
     - Y_STRIDE, C_STRIDE, CROP_XY, DITHER and CTRL are written and read back through their field masks. ERROR
       stays 0.
     - regs, apb_err
   * - Refused commit
     - Two commits back to back, the second refused with ``apb_pslverr``. Once the transfer is done STATUS reads
       LOADED alone and ERROR bit 3 is set.
     - bus, regs, apb_err
   * - Accepted commit
     - A commit with no transfer in flight leaves bit 3 clear.
     - apb_err
   * - APB reset
     - With bit 3 set, ``presetn`` is held low for 4 ``pclk`` cycles. ``apb_pready`` must be low in reset and high
       within 4 edges of the release. ERROR then reads 0, ID keeps the trial value, Y_STRIDE and DITHER read their
       reset values and STATUS still shows LOADED.
     - bus, apb_err, id, regs

You run the bench with the targets below. A run that ends without a verdict line, or does not build, fails. The
netlist runs use the kit's cell models without timing, as the four-state check on the netlist does.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make eco-trial-test``
     - The netlist given as ``ECO_NETLIST``, by default the ECO stage's output ``$(BUILD)/eco/trial/dof.v``.
       Passes on ``ECO_TRIAL PASS``.
   * - ``make eco-trial-test-rtl``
     - The RTL with the trial's patch (``eco/trial/rtl.patch``) applied to a copy. Passes on ``ECO_TRIAL PASS``.
   * - ``make eco-trial-test-base``
     - The released netlist (``ECO_BASE_NETLIST``, by default ``$(NETLIST)``). Passes only when the bench reports
       FAIL and every failure lies in the groups id and apb_err, which shows that the bench catches a missing change
       and that the unchanged checks hold on the base.

On the synthesized netlist of the release 1.2 RTL the base run fails with 10 errors, 2 in id and 8 in apb_err. The
bench starts no frame, so bits 2:0 of ERROR are only seen at 0, and APB_ERR is not tested beside a frame error.
Address bits 1:0 are always 0 in its transfers.

Done count test
---------------

``tests/done/dof_done_tb.sv`` checks that FRAMES and ERROR count exactly the done handshakes that the frame port
showed. ``frm_done_valid`` is the core's valid ANDed with the raw ``rst_n``, so where ``rst_n`` falls just before a
done handshake the core's own valid and ready are both high while the decoder takes nothing. The bench commits
the reset configuration, which the frame limits reject, holds ``frm_done_ready`` high, and starts 14 frames. The
first runs without a reset; for each of the others ``rst_n`` falls 0 to 12 cycles after the start handshake, 0.11
of a period after the edge, for 8 cycles. It counts the done handshakes at the ports as the decoder samples them,
and after each step FRAMES must equal that count and ERROR must hold CONFIG_ERR exactly when the step's frame
counted. It fails if the sweep does not reach both a step whose done was shown and one whose done was lost in the
reset. On the RTL, 3 steps lose the done and 10 count it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make done-count``
     - The RTL. Passes on ``DONE_COUNT PASS``.
   * - ``make done-count-netlist``
     - The netlist given as ``DONE_NETLIST``, by default the synthesized one, with the kit's cell models without
       timing. Passes on ``DONE_COUNT PASS``.
   * - ``make done-count-broken``
     - A copy of the RTL whose frame control counts every handshake of the core's own valid and ready, also where
       ``rst_n`` was low at the handshake edge. Passes only when the bench reports FAIL; it fails at the step where
       ``rst_n`` falls 2 cycles after the start.

``make ci`` runs all three.

Row address test
----------------

``tests/fetch/dof_row_addr_tb.sv`` checks every tile read at the read port against the steps of the specification
(Tile fetch), in order, at the tile addresses of the interface document (AXI read master): ID, address, length,
size and burst type. Fetch forms the first rows as the base plus the crop's top tile row times the stride, by an
11-step shift and add with each add split at bit 16 of the tile address, and later rows by adding the stride. The
locked bench's source memory is an 8 MB window and its strides keep a frame within 2 MB, so its products stay
below bit 13 of the tile address. This test has no memory: it answers every read with zero data, takes every write
and answers it, and judges no pixel. The expected reads and the register images come from the bench package
(``build_expected`` and ``cfg_to_regs``), which the SRAM models already load. After each frame the done must carry
the frame's tag and no error, the reads must number what the steps give, and FRAMES and ERROR must read the frames
run and 0.

It runs five fixed frames and eight random ones, all below the 40-bit wrap of the address:

- crop row 4312 of a 4320-row source (tile row 1078), strides of 3.3 MB and 1.6 MB, where the stride that a
  multiply step adds passes bit 15 of the tile address from the fifth step on;
- crop row 4092 (tile row 1023, every multiplier bit but the top one), bases one tile below a 32 MB boundary,
  strides of 15 MB and 7.7 MB, four row groups;
- the largest strides, 4 GB less one tile, from tile row 165;
- tile row 1, where the prologue reads chroma tile row 0 in step -1, with strides of 2 GB and 1 GB;
- tile row 682 (alternate multiplier bits) over six tile columns;
- eight frames of 4320-row sources with random widths, crops, bases and strides, drawn from ``+seed`` (1 by
  default, ``ROW_ADDR_SEED``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make row-address``
     - The RTL. Passes on ``ROW_ADDR PASS``.
   * - ``make row-address-broken``
     - A copy of the RTL whose multiply steps add the luma stride's bits 30:15, not 30:16, to the upper half of the
       row address (``dof_fetch.sv``, state ``S_MUL_HI``). Passes only when the bench reports FAIL; it fails at
       the first frame's first luma read.

``make ci`` runs both. Other one-line faults were run on copies of ``dof_fetch.sv`` with seed 1: the same change
to the chroma stride in the multiply and to either stride in the row advance (``S_ADV_HI``), a lost low-half carry
in the multiply, a low-half addend shifted by one bit, ten multiply steps instead of eleven, and a lost carry in
the luma tile column's upper half were all caught. The same change in the state that adds the first tile column
(``S_BASE_HI``) is not caught for luma or chroma: there the addend is ``cx / 64``, at most 127, so its bits 15 and
up are always 0 and the fault changes no address.

Revision B bench
----------------

Revision B (MONO, bit 1 of DITHER) is verified by the locked bench with the patch ``eco/mono/bench.patch``,
which make applies to a copy in ``build/eco/mono/tb/``. The patch sets the expected ``ID`` to 0x444F4602 and the
DITHER mask of the register test to 0x3, carries MONO in the bench's configuration, register images and reference
(every chroma byte 0x80 in a MONO frame), and adds the MONO tests in four parts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What it checks
   * - ``mono_raster``
     - The same frame with MONO = 0 and then 1, with dither on and then off. Every luma byte must equal the
       MONO = 0 frame's and every chroma byte must be 0x80. The chroma plane gets new data in between, so its
       content is seen to be ignored.
   * - ``mono_switch``
     - A DITHER write without a commit leaves the next frame alone. MONO is then committed during a frame, and
       changes 0, 1, 0 over three back-to-back frames, each byte checked, so the change takes effect at the next
       frame start and never inside a frame.
   * - ``mono_resets``
     - An APB reset alone returns DITHER to 1 (MONO 0) while the pending set stays mono; a core reset alone in
       mid-frame sends the committed MONO = 1 set again, and the next frame is mono.
   * - ``mono_refused``
     - A commit refused while another is in flight leaves the committed MONO as it was, for both values.

The bench is held to 12 runs and the released bench already has 12, so the four parts run inside the register run:
``+test=regs`` runs the register tests and then ``mono``. Each part can also be run alone (``+test=mono`` or
``+test=mono_raster`` and so on). The patched bench fails on revision A's RTL in ``regs``, ``apb_reset`` and
``reset_mix`` (``ID``) and in every MONO part, for example ``DITHER with MONO set: register 050 reads 00000001,
expected 00000003``.

``make bench ECO=mono`` runs the patched bench with coverage and mutants on the patched RTL. At 909 ps, on commit
78b960c, it passed the bench (16 of 16 items), coverage (100% of lines and branches) and mutants (29 of 30 drawn
over all modules and 18 of 20 in control logic caught). At 833 ps (``GRADE=1g2``) the bench, coverage and mutants
gave the same figures with the MONO tests as a run of their own, before they moved into the register run. The draw took no mutant in revision B's new
logic, so hand-made mutants of it were run on copies: a wrong reset value, a lost APB reset, the wrong write bit,
bit 1 read as 0, MONO never reaching the core, MONO written by other registers, a wrong force constant and an
inverted condition were all caught. Three mutants of the dither unit's frame-start copy of MONO were not caught: a
lost reset, a reset to 1, and a load in every cycle. A frame start always loads the copy before a pixel is
written, and the active configuration changes only at a frame start, so no port shows them. This was reasoned,
not proved.

Known gaps
----------

- FRAMES wrapping at 65,536 frames is not reached.
- The latency from a frame start to STATUS.BUSY is not bounded by the specification, so the bench polls for it.
- Scan mode is held off in the testbench. The chains are shifted on the routed netlist (see Scan shift), without
  timing.
- The core clock always runs at its period, so a configuration handshake that meets a stopped or slow core clock
  is not driven.
- Rows whose offset from the base passes the locked bench's 8 MB source window are checked by the row address
  test, which returns zero data: their read addresses and order are judged, their pixels are not.

Surviving mutants
-----------------

The mutation check of sign-off catches 29 of the 30 mutants drawn over all modules and 18 of the 20 drawn in
control logic in the runs of the current layouts (S30, S32, S36 and S38 to S41). It leaves the mutants below alive. The
second was drawn in the runs up to release 1.5 and is not drawn now, and it stays listed because it would still
survive. Each of them changes no port under the clocks and resets of the interface document, so they stay listed
with their reasons instead of getting a test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``dof_raster.sv``, ``col_x`` of an empty column is 1 instead of 0
     - The line buffer uses ``x`` only on data columns, and the skew rebuilds the positions of lanes 1 to 3 from
       the row starts of real columns. In lane 0 of the dither the value only clears the first-column flag of the
       empty column, which changes the error of that column alone. The next real column in lane 0 is always
       column 0 of a row, which takes no error from the left, and lane 1 never adds the error of a column that is
       not real (the design's ``a_window`` assertion, which holds on every run).
   * - ``dof_cfg_sync.sv``, the ``pclk`` synchronizer of the acknowledge ignores the APB reset
     - The synchronizer differs from a reset one only at the first ``pclk`` edge after the reset, where it
       holds the acknowledge sampled at the last reset edge. The reset clears the request at its first edge, at
       least three ``pclk`` cycles earlier, and the core drops the acknowledge within four ``clk`` cycles of the
       request falling. A probe on the internal signals, outside the bench, saw 137 APB reset releases over
       the runs, none of them with the acknowledge high.
   * - ``dof_dither_lane.sv``, lane 3 loses its last-column flag while the lanes stand still
     - Lane 3 runs 15 issued columns behind lane 0, so the flag of its last column is held in the precompute
       stage only between columns 14 and 15 of the next row group, or between the last two of the 16 pad
       columns of a 32-pixel crop. The raster stops only before the first column of a group of four, a row or a
       32-column segment, and it issues pad and flush columns back to back, so the lanes never stand still
       there. A probe found no such cycle on any run after the first reset.
   * - ``dof_fetch.sv``, the luma tile carry is registered in every state except ``S_NEXT``
     - ``S_NEXT`` is entered only from ``S_ISSUE_C``, which leaves ``tile_y`` alone, so the carry held through
       ``S_NEXT`` is the one that ``S_NEXT`` would register. The mutant is equivalent. The crop run places
       tiles on a 32 MB boundary, where a lost carry gives a wrong read address.
