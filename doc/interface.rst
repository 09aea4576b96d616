Concarneau-DOF interface
========================

The block has two clock domains. ``clk`` (core_clk, 1.1 GHz) runs the datapath, both AXI4 masters and the frame
handshake. ``pclk`` (apb_clk, 100 MHz) runs the APB register file. The two are asynchronous. Every output is driven
from a register or from a register ANDed with the raw reset input of its domain.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - Core clock, 909 ps. Enters at the southwest corner.
   * - rst_n
     - in
     - 1
     - Core reset, active low, asynchronous assertion. See `Resets`_.
   * - pclk
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - presetn
     - in
     - 1
     - APB reset, active low, asynchronous assertion.
   * - rd_arvalid, rd_arready
     - out, in
     - 1, 1
     - AXI4 read address handshake.
   * - rd_araddr
     - out
     - 40
     - Byte address of a tile.
   * - rd_arid
     - out
     - 4
     - 0 for a luma tile, 1 for a chroma tile.
   * - rd_arlen
     - out
     - 8
     - 15 for a luma tile (16 beats), 7 for a chroma tile (8 beats).
   * - rd_arsize, rd_arburst
     - out
     - 3, 2
     - Always 5 (32 bytes) and 1 (INCR).
   * - rd_rvalid, rd_rready
     - in, out
     - 1, 1
     - AXI4 read data handshake.
   * - rd_rdata
     - in
     - 256
     - Read data, byte 0 in bits 7:0.
   * - rd_rid, rd_rresp, rd_rlast
     - in
     - 4, 2, 1
     - Read ID, response and last-beat flag.
   * - wr_awvalid, wr_awready
     - out, in
     - 1, 1
     - AXI4 write address handshake.
   * - wr_awaddr
     - out
     - 40
     - Byte address of a 64-byte burst, 64-byte aligned.
   * - wr_awid, wr_awlen, wr_awsize, wr_awburst
     - out
     - 4, 8, 3, 2
     - Always 0, 1 (2 beats), 5 and 1 (INCR).
   * - wr_wvalid, wr_wready
     - out, in
     - 1, 1
     - AXI4 write data handshake.
   * - wr_wdata, wr_wstrb, wr_wlast
     - out
     - 256, 32, 1
     - Write data, byte 0 in bits 7:0. Strobes are all ones. ``wr_wlast`` marks the second beat.
   * - wr_bvalid, wr_bready
     - in, out
     - 1, 1
     - AXI4 write response handshake.
   * - wr_bid, wr_bresp
     - in
     - 4, 2
     - Write response ID (not checked) and response.
   * - frm_start_valid, frm_start_ready
     - in, out
     - 1, 1
     - Frame start handshake from the decoder.
   * - frm_start_tag
     - in
     - 8
     - Tag of the frame, returned with its done.
   * - frm_done_valid, frm_done_ready
     - out, in
     - 1, 1
     - Frame done handshake to the decoder.
   * - frm_done_tag
     - out
     - 8
     - Tag of the frame that has finished.
   * - frm_done_error
     - out
     - 1
     - The frame had an AXI error response or a rejected configuration.
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1, 1, 1
     - APB3 control.
   * - apb_paddr
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - apb_pwdata, apb_prdata
     - in, out
     - 32, 32
     - APB data.
   * - apb_pready, apb_pslverr
     - out
     - 1, 1
     - APB completion and error.
   * - scan_en
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - Scan chain ends. ``scan_out`` reads 0 in functional mode.

AXI read master
---------------

Every read is one whole tile. A luma tile is 64 x 4 pixels in 16-bit little-endian containers (value in bits
15:6, bits 5:0 ignored), 512 bytes, row-major: beat ``b`` holds row ``b / 4``, columns ``16 (b mod 4)`` to
``16 (b mod 4) + 15``, column ``16 (b mod 4) + j`` in ``rd_rdata[16j+15:16j]``.
A chroma tile covers the same 64 columns and two chroma rows of interleaved Cb/Cr samples, 256 bytes: beat ``b``
holds chroma row ``b / 4``, samples ``16 (b mod 4)`` to ``16 (b mod 4) + 15``. Sample ``s`` of a chroma row is Cb
when ``s`` is even and Cr when odd, and belongs to luma column ``s``.

Tile addresses are ``Y_BASE + t * Y_STRIDE + k * 512`` for luma tile row ``t``, tile column ``k``, and
``C_BASE + u * C_STRIDE + k * 256`` for chroma tile row ``u``. With the aligned registers no burst crosses a 4 KB
boundary.

Up to 16 bursts per ID may be outstanding. The rate of the specification, 3,620 pixels per 1,000 cycles, holds
while read data arrives within 600 cycles of its address: on back-to-back 7680 x 128 frames at 909 ps the block
keeps 3,866 with read data 600 cycles and write responses 120 cycles late, and 3,611 with read data 1,000 cycles
late (run N1 of the runs record). Responses are in order within an ID and may interleave between IDs. The
block accepts any ``rd_rid`` of 0 or 1, and counts beats, not ``rd_rlast``. ``rd_rready`` can be low for any number of
cycles. A response of SLVERR or DECERR sets the frame's read error. The frame still runs to its end, with the data as
returned.

Which tiles are read, and in which order, is given in the specification (Tile fetch). Only tiles that overlap the
crop window are read, plus the chroma tile rows that the filter needs above and below it.

AXI write master
----------------

Output is YUYV. Pixel ``x`` of crop row ``y`` is stored at ``DST_BASE + y * DST_STRIDE + 2 x`` as two bytes: the luma
sample, then the chroma sample (Cb for even ``x``, Cr for odd ``x``). Every burst is 64 bytes, 32 pixels of one row,
starting at a multiple of 32 pixels. The write address of a burst is sent before its first data beat is offered
(``wr_wvalid`` is never high for a burst whose AW handshake has not happened). The bursts of a row group go out in
the order segment 0 rows 0 to 3, segment 1 rows 0 to 3 and so on, where a segment is 32 columns.

Up to 16 bursts may wait for their write response. The rate of the specification holds while each write response
arrives within 120 cycles of the burst's last W beat; with responses 140 cycles late it falls to 3,426 pixels per
1,000 cycles (run N1). ``wr_bready`` is high whenever the core is out of reset. A
response of SLVERR or DECERR sets the frame's write error.

Frame handshake
---------------

``frm_start_ready`` rises one cycle after the core is out of reset, no frame is in flight, no frame done is waiting
for ``frm_done_ready`` and the core holds a loaded configuration. It falls in the cycle after a start. A frame starts on the cycle where
``frm_start_valid`` and ``frm_start_ready`` are both high. The core then copies its pending configuration into
the active one and checks it against the frame limits.

The frame is done when the last write response has arrived and every issued read burst has returned its last
beat. ``frm_done_valid`` then rises, 4 cycles after the last response (4 cycles after the start for a rejected
configuration), but never earlier than 129 cycles after the previous done handshake or 128 cycles after the core
leaves reset (130 cycles after ``rst_n`` rises), with ``frm_done_tag`` equal to the start tag and ``frm_done_error`` set if any
read or write response of the frame was an error or the configuration was rejected. They hold until
``frm_done_ready`` is high. A rejected configuration gives no memory traffic and a done with the error set.

Frame limits, checked at frame start:

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - Source width
     - 64 to 8192, multiple of 64
   * - Source height
     - 4 to 4320, multiple of 4
   * - Crop origin
     - x even, y multiple of 4 (enforced by the registers)
   * - Crop width
     - 32 to 7680, multiple of 32, x + width no more than the source width
   * - Crop height
     - 4 or more, multiple of 4, y + height no more than the source height

Registers
---------

APB3, zero wait states: ``apb_pready`` is high whenever the APB side is out of reset. Registers are 32 bits at
word addresses. Fields not listed read 0 and ignore writes. An access to an address not in the table completes
with ``apb_pslverr`` set, reads 0 and changes nothing. Every other access completes without ``apb_pslverr``, apart
from a refused commit (below). This includes a write to a read-only register and a write of 0 to ``CTRL.COMMIT``,
and such a write changes nothing.

The block has two revisions, which ``ID`` tells apart. Revision B adds the MONO bit of DITHER, and every other
register is the same in both. Revision A does not implement that bit, so it reads 0 there and ignores writes.

Configuration registers are staging registers. Software writes them in any order and then writes 1 to
``CTRL.COMMIT``. The commit copies the staging registers into a committed set on the APB side and sends that set
to the core, where it becomes the pending configuration. A frame start copies the pending configuration into
the active one. Writes to staging registers are accepted at any time and never disturb the committed set. A
write of 1 to ``CTRL.COMMIT`` while a transfer to the core is in flight (``STATUS.COMMIT_BUSY`` high) is refused
with ``apb_pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 8 58

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x000
     - ID
     - 31:8
     - 0x444F46
     - Read-only part number.
   * -
     -
     - 7:0
     - 0x01, 0x02
     - Read-only revision, 0x01 in revision A and 0x02 in revision B. ``ID`` reads 0x444F4601 in revision A
       and 0x444F4602 in revision B.
   * - 0x004
     - CTRL
     - 0
     - 0
     - COMMIT. Write 1 to commit the staging registers. Reads 0.
   * - 0x008
     - STATUS
     - 0
     - 0
     - BUSY, read-only. A frame is in flight in the core, from its start handshake until ``frm_done_valid``
       rises.
   * -
     -
     - 1
     - 0
     - COMMIT_BUSY, read-only. A transfer of the committed set to the core is in flight.
   * -
     -
     - 2
     - 0
     - LOADED, read-only. The core holds a pending configuration.
   * - 0x00C
     - FRAMES
     - 15:0
     - 0
     - Read-only count of frames done, wrapping.
   * - 0x010
     - ERROR
     - 0
     - 0
     - READ_ERR, sticky, write 1 to clear. A frame had a read error response.
   * -
     -
     - 1
     - 0
     - WRITE_ERR, sticky, write 1 to clear.
   * -
     -
     - 2
     - 0
     - CONFIG_ERR, sticky, write 1 to clear. A frame start found the configuration outside the frame limits.
   * - 0x020
     - Y_BASE_LO
     - 31:9
     - 0
     - Luma base address bits 31:9. Bits 8:0 read 0.
   * - 0x024
     - Y_BASE_HI
     - 7:0
     - 0
     - Luma base address bits 39:32.
   * - 0x028
     - C_BASE_LO
     - 31:8
     - 0
     - Chroma base address bits 31:8. Bits 7:0 read 0.
   * - 0x02C
     - C_BASE_HI
     - 7:0
     - 0
     - Chroma base address bits 39:32.
   * - 0x030
     - Y_STRIDE
     - 31:9
     - 0
     - Bytes between luma tile rows. Bits 8:0 read 0.
   * - 0x034
     - C_STRIDE
     - 31:8
     - 0
     - Bytes between chroma tile rows. Bits 7:0 read 0.
   * - 0x038
     - SRC_SIZE
     - 13:6
     - 0
     - Source width in pixels. Bits 5:0 read 0.
   * -
     -
     - 28:18
     - 0
     - Source height in pixels, held in bits 28:16. Bits 17:16 read 0.
   * - 0x03C
     - CROP_XY
     - 12:1
     - 0
     - Crop origin x. Bit 0 reads 0.
   * -
     -
     - 28:18
     - 0
     - Crop origin y, held in bits 28:16. Bits 17:16 read 0.
   * - 0x040
     - CROP_SIZE
     - 12:5
     - 0
     - Crop width. Bits 4:0 read 0.
   * -
     -
     - 28:18
     - 0
     - Crop height, held in bits 28:16. Bits 17:16 read 0.
   * - 0x044
     - DST_BASE_LO
     - 31:6
     - 0
     - Destination base bits 31:6. Bits 5:0 read 0.
   * - 0x048
     - DST_BASE_HI
     - 7:0
     - 0
     - Destination base bits 39:32.
   * - 0x04C
     - DST_STRIDE
     - 31:6
     - 0
     - Bytes between output rows. Bits 5:0 read 0.
   * - 0x050
     - DITHER
     - 0
     - 1
     - EN. Dither enable. When 0 every error term is zero and the output is the rounded sample.
   * -
     -
     - 1
     - 0
     - MONO, revision B only, read-write. When 1 every chroma byte of the output is 0x80 (specification,
       Output).
   * - 0x060
     - COEF_P0
     - 31:0
     - 0x00004000
     - Phase 0 taps 0 to 3, one signed byte each, tap 0 in bits 7:0. Six fractional bits.
   * - 0x064
     - COEF_P1
     - 31:0
     - 0xFC2424FC
     - Phase 1 taps 0 to 3, as COEF_P0.

Field notes:

- A size register holds a width in bits 13:0 and a height in bits 28:16, so ``SRC_SIZE = w | (h << 16)``. Width
  8192 is 0x2000.
- FRAMES and ERROR count frames whose done handshake has completed in the core. The error bits of a frame become
  visible in ERROR no later than FRAMES counts it.

Ordering rules
--------------

Where two requests meet on one resource the outcome is fixed as follows. Verification may rely on these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A commit against a frame start
     - A frame start uses the pending configuration as it was on the start cycle. A commit that completes later
       changes only the next frame. ``frm_start_ready`` stays high while a commit is in flight if an earlier
       configuration is loaded.
   * - Two commits
     - The second is refused with ``apb_pslverr`` while the first is in flight. Once ``COMMIT_BUSY`` is low, a
       commit replaces the pending configuration as a whole.
   * - A staging write against a commit in flight
     - The write is accepted and changes only the staging register. The transfer carries the committed set.
   * - A change of ``DITHER.EN`` or ``DITHER.MONO`` against a frame in flight
     - Both bits are configuration fields and follow the rules above. The frame keeps the values of its start,
       and new values take effect at the first frame start after the commit that carries them has completed.
   * - AXI read responses on ID 0 and ID 1
     - Any interleaving gives the same output.
   * - A tile-buffer write against a raster read of the same bank
     - The read is served and the write waits. A group is read only after every beat of its tile has been
       written, so the order never changes data.
   * - A line-buffer read against its write-back
     - Each word of a line is read for the current row group before the next chroma row is written over it.
   * - An error-line write by row 3 against the read by row 0 of the next group
     - Row 0 of group n + 1 reads each error word after row 3 of group n has written it, and row 3 of group
       n + 1 writes it only after that read. The raster spaces row groups (specification, Dither) so that this
       holds without stopping the lanes.
   * - A write response against frame done
     - Done waits for the last write response and the last read beat.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously at its port and
released through a two-flop synchronizer in its own domain. Every valid and ready output is low while its
domain's reset input is low or its synchronizer still holds the domain in reset, so no port accepts or offers a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - What it does alone
   * - rst_n
     - 8 ``clk`` cycles
     - Abandons a frame in flight, drops every AXI valid and ready and the frame handshake, and loses the pending
       and active configurations (``STATUS.LOADED`` goes low). A done that was waiting is lost, and a done whose
       handshake completed counts in FRAMES and ERROR as without the reset. The APB registers keep their values.
       If software has committed a configuration, the APB side sends the committed set again after the reset, with
       no software action, and ``frm_start_ready`` rises once it has arrived. ``STATUS.COMMIT_BUSY`` rises within
       4 ``pclk`` cycles of the fall of ``rst_n`` and stays high until the committed set has arrived, so a commit in
       that time is refused. The NoC beside the block shares this reset and drops its outstanding transactions.
   * - presetn
     - 4 ``pclk`` cycles
     - Returns every register to its reset value and clears the committed set. A transfer to the core in flight
       is completed with the whole committed set or dropped as a whole. The core keeps its pending and active
       configurations, finishes a frame in flight and can start further frames with the pending one. FRAMES and
       ERROR count from 0 again. A frame whose done handshake completes in the 3 ``pclk`` cycles before
       ``presetn`` falls may miss the count that the reset clears, one that completes while ``presetn`` is low or
       in the 3 ``pclk`` cycles after it rises may or may not count, and every later frame counts once.

The reset lengths cover the two-flop synchronizer, the one cycle in which the APB side holds the committed set
after dropping its request, and the pipeline clear. Both resets may be asserted together in any order.
