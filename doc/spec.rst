Concarneau-DOF specification
============================

Concarneau-DOF is the decoder output formatter of an 8K video decoder SoC. It reads decoded 10-bit 4:2:0 frames
stored in 64 x 4 tiles, crops them, upsamples chroma vertically to 4:2:2, dithers to 8 bits and writes YUYV raster
lines. It is one flat block, ``dof``, in ASAP7 at 1.1 GHz, with 13 SRAM macros. Ports, registers and the rules
that verification relies on are in the interface document. This document gives the function bit-exactly, the
architecture that carries it and the derived sizes. Revision B differs from revision A only in the monochrome
output of the Output section.

Function
--------

Coordinates
~~~~~~~~~~~

The source frame is ``W x H`` luma pixels, ``T = H / 4`` tile rows. Chroma has ``H / 2`` rows of ``W`` samples,
interleaved Cb/Cr, so chroma sample ``s`` of a row belongs to luma column ``s``. The crop window starts at
``(cx, cy)`` and is ``cw x ch``. Output pixel ``(x, y)`` of the crop, with ``0 <= x < cw`` and ``0 <= y < ch``,
comes from source pixel ``(cx + x, cy + y)``. Output rows are processed in row groups of four: group ``n`` holds
output rows ``4n`` to ``4n + 3``, which are source luma tile row ``t = cy / 4 + n``. Row ``r`` of a group is called
lane ``r``.

Vertical chroma filter
~~~~~~~~~~~~~~~~~~~~~~

Output row ``4n + r`` (source tile row ``t``) takes its chroma from four source chroma rows starting at
``b = 2t - 1 + (r >= 2)``, with phase ``p = r mod 2``. Rows outside the frame are replaced by the nearest row:
``row(k) = min(max(b + k, 0), H / 2 - 1)``. With ``Csrc[i][s]`` the 10-bit chroma sample ``s`` of source chroma row
``i`` and ``c[p][k]`` the signed 8-bit coefficients (registers COEF_P0 and COEF_P1)::

    acc   = sum over k = 0..3 of c[p][k] * Csrc[row(k)][cx + x]
    C10   = min(max((acc + 32) >> 6, 0), 1023)        (>> is an arithmetic shift)

Phase 0 falls on chroma row ``b + 1`` and phase 1 half-way between ``b + 1`` and ``b + 2``. With the parameter
``TAPS`` below 4 the taps nearest the output position are kept and the others count as zero: ``TAPS = 3`` keeps taps
0 to 2, ``TAPS = 2`` keeps taps 1 and 2. The luma sample is ``Y10 = Ysrc[cy + y][cx + x]``.

Dither
~~~~~~

Each output row is dithered by Floyd-Steinberg, left to right, separately for Y and for C. The neighbour distance
``d`` is 1 for Y and 2 for C, because C alternates Cb and Cr. For a sample ``v`` (10 bits) at ``(x, y)``::

    E   = 7 e(x - d, y) + 3 e(x + d, y - 1) + 5 e(x, y - 1) + 1 e(x - d, y - 1)
    s   = 16 v + E
    q   = min(max((s + 32) >> 6, 0), 255)               output sample, 8 bits
    e   = min(max((s - 64 q + 8) >> 4, -32), 31)         error of (x, y), 6 bits signed

``e`` is zero outside the crop window (``x < 0``, ``x >= cw``, ``y < 0``), so crop row 0 takes no error from the
source rows above the crop. With DITHER.EN low every ``e`` is zero, so ``q = min((v + 2) >> 2, 255)``.

The upper clamp of ``e`` bounds the error that builds up where ``q`` saturates at 255. The lower one never acts,
because ``s`` is at least -512.

The chroma dither runs as above whatever the value of DITHER.MONO, and its errors pass from row to row and
across row groups as usual. MONO acts only on the bytes that are written.

Output
~~~~~~

Output pixel ``(x, y)`` is the byte pair ``(qY, qC)`` at ``DST_BASE + y * DST_STRIDE + 2x``.

In revision B, a frame started with DITHER.MONO set writes 0x80 in place of every ``qC``, Cb and Cr alike, which
gives a grey picture of the frame's luma. Every ``qY`` is the one that the same frame gives with MONO clear and the
rest of its configuration unchanged, with dither on or off, because the luma dither takes nothing from chroma. The
chroma tiles are still read and filtered (Steps and tile fetch), but their content never reaches the output.

Architecture
------------

The datapath moves one column of four rows per cycle, four pixels, from the tile buffers to the packer. At
1.1 GHz this is 4.4 Gpixel/s. 8K120 (7680 x 4320 at 120 frames per second) needs 3.98 Gpixel/s, 3.62 pixels a
cycle, so about 10% is left for tile refill, bank conflicts and the row-group turn.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Macros
   * - dof_frame_ctrl
     - Frame handshake, configuration check, active configuration, root clock gate enable, done
     - none
   * - dof_regs, dof_cfg_sync
     - APB register file, committed set, configuration transfer into the core, status back
     - none
   * - dof_fetch
     - Tile sequence, AXI read addresses, outstanding bursts per ID, beat unpack, bank write queues
     - none
   * - dof_tile_buf
     - Four luma and two chroma banks, diagonal bank map, group reads
     - 6 x 256x64
   * - dof_raster
     - Step and column sequence, crop, credit check, row-group spacing and frame-end flush
     - none
   * - dof_line_buf
     - Three crop-width chroma lines, prefetch and write-back
     - 4 x 256x256
   * - dof_upsample
     - Vertical filter for four rows, edge replication
     - none
   * - dof_skew
     - Delays lane ``r`` by ``5r`` columns
     - none
   * - dof_dither, dof_dither_lane, dof_err_line
     - Floyd-Steinberg on four lanes, error hand-over between lanes and across row groups
     - 3 x 256x128
   * - dof_pack
     - 64-byte burst assembly per lane, beat queue, credits
     - none
   * - dof_axi_wr
     - AW, W and B channels, outstanding count, write error
     - none
   * - dof_sram_256x64, dof_sram_256x128, dof_sram_256x256, dof_clock_gate, dof_sync_bit, dof_reset_sync
     - Wrappers around kit cells and macros
     - (13)

The macros are ``u_tile_buf/u_luma0`` to ``u_luma3``, ``u_tile_buf/u_chroma0`` and ``u_chroma1``,
``u_line_buf/u_line0`` to ``u_line3`` and ``u_dither/u_err_line/u_err0`` to ``u_err2``, each holding its macro as
``u_macro``.

Steps and tile fetch
~~~~~~~~~~~~~~~~~~~~

A frame is processed as a sequence of steps, one per source tile row ``t``. Step ``t`` reads luma tile row ``t``
(when ``t >= t0 = cy / 4``) and chroma tile row ``t + 1`` (when ``t + 1 <= T - 1``), tile columns ``k0 = cx / 64``
to ``k1 = (cx + cw - 1) / 64``, interleaved luma then chroma for each ``k``. Steps run from ``max(t0 - 2, -1)`` to
``t1 = t0 + ch / 4 - 1``. Steps before ``t0`` are the prologue: they read chroma only, fill the line buffers and
give no output. Step ``-1`` exists only for ``t0 <= 1`` and reads chroma tile row 0.

Each tile read fills one of 16 tile slots in the tile buffers, in order. The luma and chroma tiles of one ``k`` in
one step share a slot. A slot is released once the raster has read every group that it needs from it, and fetch
issues the reads for a slot only when that slot is free, so read data never waits for ring space.

Tile buffers
~~~~~~~~~~~~

Each bank is a 256x64 macro. A bank word holds four 10-bit samples (bits 39:0, bits 63:40 are written as zero) of
one row, a column group. Slot ``j`` holds ring groups ``G = 16 j`` to ``16 j + 15``. Luma word ``G`` of tile row
``r`` is stored in luma bank ``(r + G) mod 4`` at address ``G``, and chroma word ``G`` of chroma row ``r`` (0 or 1)
in chroma bank ``(r + G) mod 2`` at address ``G``. A luma beat, four consecutive words of one row, then writes all
four luma banks in one cycle, and a group read takes one word from every bank in one cycle and rotates them back
into row order. A chroma beat writes two words into each chroma bank over two cycles.

The raster reads one group every four columns and has priority. Fetch writes in the remaining cycles, so the
banks drain 0.75 luma beats and 0.375 chroma beats a cycle, against an average demand of 0.25 and 0.125. A burst
arrives at up to one beat a cycle, so fetch keeps write queues and drives ``rd_rready`` from a register, high only
while the queues have room for every beat that can arrive before the register falls.

Read data is registered in the cycle after the read, because the macro drives unknown data on its outputs after a
cycle without ``ce_in``.

Raster
~~~~~~

The raster walks the steps. For each step it reads the groups that cover source columns ``cx`` to ``cx + cw - 1``
and presents one column per cycle, crop column ``x`` from 0 to ``cw - 1``. The crop origin is even but need not be a
multiple of four, so the raster keeps two groups and selects the column. A column carries the four luma samples of
the step's tile row and the two chroma samples of chroma tile row ``t + 1`` (rows ``2t + 2`` and ``2t + 3``).

Prologue columns are issued like main columns, one a cycle, so the prologue costs about ``2 cw`` cycles a frame
(0.2% of an 8K frame).

Issue stops (no column that cycle) while the needed tiles are not complete or the packer has no credit. These
stops hold the whole downstream pipeline, so they change no result.

Two kinds of empty column advance the pipeline without data:

- Row-group spacing. The first columns of two consecutive row groups are at least ``ROW_MIN_COLS = 48`` issued
  columns apart. A narrower crop pads the end of each row group with empty columns. This lets row 3 of group
  ``n`` write every error word before row 0 of group ``n + 1`` reads it, without stopping the lanes.
- Frame-end flush. After the last column of the frame, ``FLUSH_COLS = 24`` empty columns push the skewed lanes out.

Empty columns are inserted only between row groups and at the end of the frame, never inside a row, so each lane
stays exactly five columns behind the one before it.

Line buffers
~~~~~~~~~~~~

The four 256x256 macros hold three crop-width chroma lines at 24 samples a word (bits 239:0), 320 words a line at
7680 samples. Word ``w`` of a line in slot ``m`` is in macro ``w mod 4`` at address ``80 m + w / 4``. Source chroma
row ``i`` lives in slot ``(i - 2 t0 + 1) mod 3``. During step ``t`` the slots hold rows ``2t - 1``, ``2t`` and
``2t + 1``, the tile buffer gives ``2t + 2`` and ``2t + 3``, and after each word has been read for the step, rows
``2t + 2`` and ``2t + 3`` are written over rows ``2t - 1`` and ``2t``. Edge replication is done at the filter input:
in step 0 row ``-1`` is replaced by row 0, and in step ``T - 1`` rows ``2T`` and ``2T + 1`` by row ``2T - 1``.

Upsample
~~~~~~~~

The filter computes four chroma samples a column, one per lane, with ``TAPS`` taps each. Products are registered
before the adder tree. The latency is fixed, and the column's strobes travel alongside the data.

Skew and dither
~~~~~~~~~~~~~~~

Lane ``r`` runs ``S = 5`` columns behind lane ``r - 1``, because it needs lane ``r - 1``'s Y error at column
``x + 1`` and its C error at column ``x + 2``: the C neighbour two columns ahead, the loop register, the transfer
register and the precompute stage. The skew registers and the lanes advance only on cycles that carry a column
(real or empty). The Y error loop into the next column is one cycle: it holds the add of ``7 e(x - 1)``, the
rounding, the clamps and the error, while the other terms of ``E`` are computed a cycle ahead. The C loop has two
cycles, since its neighbour is two columns away.

Lanes 1 to 3 take the errors of the row above from the lane before through registers. Lane 0 takes the errors of
the last row of the previous group from the error line, which lane 3 writes: three 256x128 macros, 10 pixels of 12
bits (6 bits Y error, 6 bits C error) a word, 768 words, 7680 pixels. Word ``k`` holds pixels ``10k`` to
``10k + 9`` of the row and is in macro ``k mod 3`` at address ``k / 3``. The first group of a frame takes zero
error from above, and lane 3 of the last group writes nothing.

Packer and write master
~~~~~~~~~~~~~~~~~~~~~~~

Each lane assembles 32 pixels into a 512-bit burst register. A full burst moves into a beat queue that holds two
segments (16 beats). The raster takes one credit at the first column of each 32-column segment and the packer
returns it when the segment's eight beats have been accepted on W. The raster starts with two credits. A segment's
bursts are complete 15 columns (plus the lane latency) into the next segment, so a credit never waits on a column
that has not been issued. The write master sends AW, then the two W beats, for each burst in queue order.

Frame control and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A root clock gate beside the clock pin stops every unit when no frame is in flight. The frame handshake, the
configuration receiver, the reset synchronizers and the gate enables stay on the free clock. Behind the root gate
synthesis infers local gates from register enables, so no clock path passes more than two gates. A gate is forced
open while its domain's reset is asserted, so that gated flops see the synchronous reset. In idle no SRAM
``ce_in`` is asserted.

The frame is done when the write master has received the response of the frame's last burst (it counts
``cw / 32 * ch`` of them) and fetch has every beat of every read it issued.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The APB side copies the staging registers into the committed set on a commit and raises a request. The core
synchronizes the request, captures the committed set as its pending configuration, sets its loaded flag and
raises an acknowledge. The APB side drops the request when it sees the acknowledge, and the core drops the
acknowledge when it sees the request low. The committed set is stable from the request's rise until the
acknowledge is seen, and the set crosses under a bound of one core period.

When the APB side holds a committed set, is idle, and sees the core's loaded flag low (after a core reset alone),
it runs the transfer again with the committed set. On an APB reset the request is cleared one ``pclk`` cycle
before the committed set, so the core sees the request fall while the data is still stable and never captures a
mixture.

Frame done count
~~~~~~~~~~~~~~~~

The core reports each done that the decoder took to the APB side by a toggle and the frame's three error bits,
which change together two cycles after the done handshake. The port ANDs ``frm_done_valid`` with the raw
``rst_n``, so a handshake counts only if the core's reset synchronizer shows, two edges later, that ``rst_n`` was
high at the handshake edge. The toggle and the error bits hold through a core reset and clear with the APB
reset, which a two-flop synchronizer brings into the core. The APB side synchronizes the toggle and, in the cycle
after each change, adds one to FRAMES and sets the error bits in ERROR. Done handshakes are at least 129 cycles
apart, so the error bits are stable when the APB side reads them.

Floorplan and clocking
----------------------

The core is a 1.6:1 rectangle whose area is the synthesized cell area (flops counted as their scan twins), the
taps and the macros over 52%. With 8,096 um2 of cells, 277 um2 of taps and 19,599 um2 of macros this gives a core
of 293.4 x 183.3 um. The line buffers stand in two columns at the west facing a 25 um channel, the tile buffers
in three pairs under the fetch at the north, the error line at the south under the dither lanes, and the packer
along the middle of the east edge. Every macro has its pins on its left edge and is placed R0 or MY with the pins
facing a channel. The floorplan document gives every position and its rule.

The clock enters at the southwest corner, and the root gate stands beside the pin. From there the farthest
registers are about 480 um of wire away, at the northeast. Counted on the kit's figures, a path there takes
20 ps from the port, 64 ps through the root gate, 116 ps through three trunk stages on M7, 52 ps through a local
gate and 100 ps through three leaf levels, 352 ps before derate, against a cap of 350 ps. The tree therefore runs
its trunk on M7 and M6 under a non-default rule, uses SLVT clock buffers and gates, and balances every gated
branch, and no clock path passes more than two gates.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Throughput
     - 4 pixels a cycle, 3,620 per 1,000 cycles needed
     - 7680 x 4320 x 120 / 1.1 GHz
   * - Busy time at 8K120
     - 8.29 M of 9.17 M cycles a frame period, 90.5%
     - 7680 x 4320 / 4 cycles against 1.1 GHz / 120
   * - Busy time at 4K60
     - 2.07 M of 18.33 M cycles, 11.3%
     - 3840 x 2160 / 4 against 1.1 GHz / 60
   * - Tile ring
     - 16 slots, 1,024 columns
     - 4 x 256 words of 4 pixels over four rows
   * - Line buffers
     - 960 of 1,024 words
     - 3 lines x 320 words of 24 samples
   * - Error line
     - 768 words
     - 7680 pixels / 10
   * - Skew
     - S = 5, 15 columns from lane 0 to lane 3
     - neighbour, loop, transfer and precompute stages
