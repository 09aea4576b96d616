Concarneau-DOF unit interfaces
==============================

The units connect as the top module ``dof`` shows. This page gives the timing and meaning of each signal between
units, so that a unit can be written and tested on its own. Every unit below the root clock gate runs on ``gclk``
and resets synchronously on ``core_rst``. Sample ``i`` of a 40-bit group word is in bits ``10i + 9`` to ``10i``.

Frame
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - From, to
     - Meaning
   * - frame_start
     - frame control, all
     - One-cycle pulse when a frame with a valid configuration starts. The root gate is open in that cycle.
       Units clear their per-frame state on it.
   * - cfg_active
     - frame control, all
     - The frame's configuration. Stable from the ``frame_start`` cycle to the end of the frame.
   * - fetch_done
     - fetch, frame control
     - High once every read of the frame has been issued and every beat has returned. Low from ``frame_start``.
   * - write_done
     - write master, frame control
     - High once the write responses of the frame number ``cw / 32 * ch`` and no burst is pending. Low from
       ``frame_start``.
   * - rd_error, wr_error
     - fetch, write master
     - Sticky for the frame: an error response was seen. Cleared on ``frame_start``.

Fetch and tile buffers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - From, to
     - Meaning
   * - luma_we, luma_waddr, luma_wdata
     - fetch, tile buffer
     - One write per luma bank. Performed at the clock edge unless ``wr_block`` is high, in which case fetch holds
       it and offers it again.
   * - chroma_we, chroma_waddr, chroma_wdata
     - fetch, tile buffer
     - The same for the two chroma banks.
   * - wr_block
     - tile buffer, fetch
     - Equal to ``rd_en``: a raster read takes every bank this cycle.
   * - rd_en, rd_group
     - raster, tile buffer
     - Read ring group ``rd_group`` from all six banks. ``rd_en`` comes from a register.
   * - rd_valid, rd_luma, rd_chroma
     - tile buffer, raster
     - Two cycles after ``rd_en``: the group's words in row order, ``rd_luma[r]`` for tile row ``r`` and
       ``rd_chroma[r]`` for chroma row ``r`` of the chroma tile.
   * - slot_filled
     - fetch, raster
     - Count, modulo 32, of tile slots whose every beat has been written to the banks, in slot order, since
       ``frame_start``. A slot counts once its luma and chroma tiles (those that its step reads) are written.
   * - slot_release
     - raster, fetch
     - One pulse per slot, in slot order, once the raster needs nothing more from it. Fetch issues the reads of
       slot ``j`` only while fewer than 16 slots are filled or in flight and not released.

Slot ``j`` holds ring groups ``16 (j mod 16)`` to ``16 (j mod 16) + 15``. Source column ``c`` of a tile is in group
``16 (j mod 16) + (c mod 64) / 4``, sample ``c mod 4``.

Raster to line buffers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - From, to
     - Meaning
   * - col_valid
     - raster, line buffer
     - A column is presented this cycle.
   * - col_main, col_empty
     - raster, line buffer
     - A main-step column with output, or an empty column (row-group spacing or flush). A valid column with
       neither is a prologue column, which only writes the line buffers.
   * - col_x, col_group
     - raster, line buffer
     - Crop column ``x`` and row group ``n``. In prologue steps ``col_group`` holds ``t - t0`` in two's complement.
   * - col_first, col_last
     - raster, line buffer
     - Row group 0, and the last row group of the frame.
   * - col_top, col_bottom
     - raster, line buffer
     - Step ``t`` is 0, or ``T - 1``: the filter replicates the edge row.
   * - col_luma, col_chroma
     - raster, line buffer
     - The four luma samples of the column and the two chroma samples of rows ``2t + 2`` and ``2t + 3``.
   * - seg_credit
     - packer, raster
     - One pulse per credit returned. The raster starts a frame with ``PACK_CREDITS`` and takes one at the first
       column of each 32-column segment of a main step.

The raster, the line buffers and the filter are one group: the signals between them may change together.

Filter to skew
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - From, to
     - Meaning
   * - out_adv
     - upsample, skew
     - The pipeline advances one column this cycle. Main and empty columns advance it; prologue columns do not.
   * - out_real
     - upsample, skew
     - The column carries pixels (a main column).
   * - out_x, out_group, out_first, out_last
     - upsample, skew
     - As ``col_x`` and so on, for the column.
   * - out_luma, out_chroma
     - upsample, skew
     - ``Y10`` and the filtered ``C10`` for lanes 0 to 3.

Skew, dither and packer
-----------------------

``dof_skew`` shifts on ``in_adv``. Its lane ``r`` outputs the column that entered ``5r`` advances before, with the
advance strobe alongside. The lanes advance on the same strobe. Empty columns carry ``real`` low in every lane.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signal
     - From, to
     - Meaning
   * - out_valid[r]
     - dither, packer
     - Lane ``r`` gives one output pixel this cycle.
   * - out_x[r], out_row[r]
     - dither, packer
     - Its crop column and crop row (``4n + r``).
   * - out_luma[r], out_chroma[r]
     - dither, packer
     - ``qY`` and ``qC``.
   * - burst_valid, burst_ready, burst_addr, burst_data
     - packer, write master
     - One 64-byte burst: byte address and data, beat 0 in bits 255:0.
