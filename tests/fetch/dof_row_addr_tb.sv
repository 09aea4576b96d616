// Row address test: every tile read that the block issues, in order, is the one that the specification's steps
// give, at the address Y_BASE + t * Y_STRIDE + 512 k or C_BASE + u * C_STRIDE + 256 k of the interface document,
// for strides and crop origins whose products reach the upper bits of the 40-bit address
`timescale 1ns / 1ps

module dof_row_addr_tb;
  import dof_tb_pkg::*;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime TIME_LIMIT = 2ms;
  localparam int FRAME_CYCLES = 100_000;
  localparam int STATUS_POLLS = 200;
  localparam int RANDOM_FRAMES = 8;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMES = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic         frm_start_valid = 1'b0;
  logic         frm_start_ready;
  logic [7:0]   frm_start_tag = '0;
  logic         frm_done_valid;
  logic [7:0]   frm_done_tag;
  logic         frm_done_error;

  logic         rd_arvalid;
  logic         rd_arready = 1'b0;
  logic [39:0]  rd_araddr;
  logic [3:0]   rd_arid;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic [1:0]   rd_arburst;
  logic         rd_rvalid = 1'b0;
  logic         rd_rready;
  logic [3:0]   rd_rid = '0;
  logic         rd_rlast = 1'b0;
  logic         wr_awvalid;
  logic         wr_awready = 1'b0;
  logic [39:0]  wr_awaddr;
  logic [3:0]   wr_awid;
  logic [7:0]   wr_awlen;
  logic [2:0]   wr_awsize;
  logic [1:0]   wr_awburst;
  logic         wr_wvalid;
  logic         wr_wready = 1'b0;
  logic [255:0] wr_wdata;
  logic [31:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_bvalid = 1'b0;
  logic         wr_bready;
  logic [3:0]   wr_bid = '0;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Offset pclk from clk, as the two clocks are unrelated
  initial begin
    #3.37;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // The read data is all zero: this test judges the addresses, not the pixels
  dof u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .rd_arvalid      (rd_arvalid),
    .rd_arready      (rd_arready),
    .rd_araddr       (rd_araddr),
    .rd_arid         (rd_arid),
    .rd_arlen        (rd_arlen),
    .rd_arsize       (rd_arsize),
    .rd_arburst      (rd_arburst),
    .rd_rvalid       (rd_rvalid),
    .rd_rready       (rd_rready),
    .rd_rdata        (256'd0),
    .rd_rid          (rd_rid),
    .rd_rresp        (2'd0),
    .rd_rlast        (rd_rlast),
    .wr_awvalid      (wr_awvalid),
    .wr_awready      (wr_awready),
    .wr_awaddr       (wr_awaddr),
    .wr_awid         (wr_awid),
    .wr_awlen        (wr_awlen),
    .wr_awsize       (wr_awsize),
    .wr_awburst      (wr_awburst),
    .wr_wvalid       (wr_wvalid),
    .wr_wready       (wr_wready),
    .wr_wdata        (wr_wdata),
    .wr_wstrb        (wr_wstrb),
    .wr_wlast        (wr_wlast),
    .wr_bvalid       (wr_bvalid),
    .wr_bready       (wr_bready),
    .wr_bid          (wr_bid),
    .wr_bresp        (2'd0),
    .frm_start_valid (frm_start_valid),
    .frm_start_ready (frm_start_ready),
    .frm_start_tag   (frm_start_tag),
    .frm_done_valid  (frm_done_valid),
    .frm_done_ready  (1'b1),
    .frm_done_tag    (frm_done_tag),
    .frm_done_error  (frm_done_error),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  int errors;

  task automatic fail(string message);
    errors++;
    $error("ROW_ADDR CHECK: %s at %t", message, $realtime);
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("ROW_ADDR PASS");
    else
      $display("ROW_ADDR FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Frames, in the configuration type of the bench package, whose build_expected gives the reads of the
  // specification's steps in exp_ar

  // The output goes to one fixed place, and DITHER and the coefficients keep their reset values
  function automatic cfg_t frame(int w, int h, int cx, int cy, int cw, int ch, logic [39:0] y_base,
                                 logic [39:0] c_base, logic [31:0] y_stride, logic [31:0] c_stride);
    cfg_t c;
    c.src_w = w;
    c.src_h = h;
    c.cx = cx;
    c.cy = cy;
    c.cw = cw;
    c.ch = ch;
    c.y_base = y_base;
    c.c_base = c_base;
    c.y_stride = y_stride;
    c.c_stride = c_stride;
    c.dst_base = 40'h07_0012_3440;
    c.dst_stride = 32'(2 * cw + 64);
    c.dither = 1;
    c.coef0 = 32'h0000_4000;
    c.coef1 = 32'hFC24_24FC;
    return c;
  endfunction

  int read_count;

  // The largest address of the frame's reads, to keep clear of the wrap at 2^40
  function automatic logic [40:0] top_address(cfg_t f);
    int rows = f.src_h / 4;
    int t1 = f.cy / 4 + f.ch / 4 - 1;
    int u1 = (t1 + 1 <= rows - 1) ? t1 + 1 : rows - 1;
    logic [40:0] y_top = 41'(f.y_base) + 41'(t1) * 41'(f.y_stride) + 41'(512 * (f.src_w / 64));
    logic [40:0] c_top = 41'(f.c_base) + 41'(u1) * 41'(f.c_stride) + 41'(256 * (f.src_w / 64));
    return (y_top > c_top) ? y_top : c_top;
  endfunction

  // ------------------------------------------------------------------
  // AXI read slave: addresses are taken at once and checked in order; each burst is answered after the ones
  // before it, one beat a cycle while rd_rready is high

  typedef struct {
    logic [3:0] id;
    int         beats;
  } burst_t;

  burst_t bursts [$];

  always @(posedge clk) begin
    if (rd_arvalid === 1'b1 && rd_arready === 1'b1) begin
      if (read_count >= exp_ar.size())
        fail($sformatf("read %0d at %010h ID %0d, the frame has only %0d reads", read_count, rd_araddr, rd_arid,
                       exp_ar.size()));
      else if (rd_araddr !== exp_ar[read_count].addr || rd_arid !== exp_ar[read_count].id)
        fail($sformatf("read %0d at %010h ID %0d, expected %010h ID %0d", read_count, rd_araddr, rd_arid,
                       exp_ar[read_count].addr, exp_ar[read_count].id));
      if (rd_arlen !== (rd_arid == 4'd0 ? 8'd15 : 8'd7) || rd_arsize !== 3'd5 || rd_arburst !== 2'd1)
        fail($sformatf("read %0d: length %0d, size %0d, burst %0d", read_count, rd_arlen, rd_arsize,
                       rd_arburst));
      bursts.push_back('{rd_arid, int'(rd_arlen) + 1});
      read_count++;
    end
  end

  int beat;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rd_rvalid <= 1'b0;
      rd_rlast <= 1'b0;
      beat = 0;
    end else begin
      if (rd_rvalid === 1'b1 && rd_rready === 1'b1) begin
        beat++;
        if (beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end
      if (bursts.size() > 0) begin
        rd_rvalid <= 1'b1;
        rd_rid <= bursts[0].id;
        rd_rlast <= (beat == bursts[0].beats - 1);
      end else begin
        rd_rvalid <= 1'b0;
        rd_rlast <= 1'b0;
      end
    end
  end

  always @(posedge clk)
    rd_arready <= (rst_n === 1'b1);

  // AXI write slave: takes every address and beat, and answers each burst after its last beat
  int wr_lasts;
  int wr_answered;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      wr_awready <= 1'b0;
      wr_wready <= 1'b0;
      wr_bvalid <= 1'b0;
      wr_lasts = 0;
      wr_answered = 0;
    end else begin
      wr_awready <= 1'b1;
      wr_wready <= 1'b1;
      if (wr_wvalid === 1'b1 && wr_wready === 1'b1 && wr_wlast === 1'b1)
        wr_lasts++;
      if (wr_bvalid === 1'b1 && wr_bready === 1'b1)
        wr_answered++;
      wr_bvalid <= (wr_answered < wr_lasts);
    end
  end

  // ------------------------------------------------------------------
  // APB and the frame handshakes

  `include "dof_apb_tasks.svh"

  // The frame's registers as the bench package images them, then a commit, then LOADED with no commit in flight
  task automatic configure(cfg_t f);
    bit [31:0] words [REG_COUNT];
    logic [31:0] status;
    int polls;
    cfg_to_regs(f, words);
    for (int i = 0; i < 15; i++)
      write_reg(reg_offset(i), words[i]);
    write_reg(ADDR_CTRL, 32'h1);
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
    end while ((status & 32'h6) !== 32'h4 && polls < STATUS_POLLS);
    if ((status & 32'h6) !== 32'h4)
      fail($sformatf("commit: STATUS reads %08h", status));
  endtask

  int frames_run;

  task automatic run_frame(string name, cfg_t f);
    logic [40:0] top = top_address(f);
    logic [31:0] frames;
    logic [31:0] error;
    bit done_seen = 0;
    bit [7:0] tag = 8'(8'h60 + frames_run);
    int errors_before = errors;

    $display("row_addr: %s: src %0dx%0d crop %0d,%0d %0dx%0d, Y_BASE %010h Y_STRIDE %08h, C_BASE %010h C_STRIDE %08h",
             name, f.src_w, f.src_h, f.cx, f.cy, f.cw, f.ch, f.y_base, f.y_stride, f.c_base, f.c_stride);
    if (top[40])
      fail($sformatf("%s: the frame's reads pass 2^40, which this test does not judge", name));
    configure(f);
    build_expected(f);
    read_count = 0;

    @(posedge clk);
    #(CLK_PERIOD * 0.2);
    frm_start_tag = tag;
    frm_start_valid = 1'b1;
    @(posedge clk);
    while (frm_start_ready !== 1'b1)
      @(posedge clk);
    #(CLK_PERIOD * 0.2);
    frm_start_valid = 1'b0;

    for (int c = 0; c < FRAME_CYCLES && !done_seen; c++) begin
      @(posedge clk);
      if (frm_done_valid === 1'b1) begin
        done_seen = 1;
        if (frm_done_tag !== tag || frm_done_error !== 1'b0)
          fail($sformatf("%s: done with tag %02h, error %b, expected tag %02h and no error", name, frm_done_tag,
                         frm_done_error, tag));
      end
    end
    if (!done_seen)
      fail($sformatf("%s: no done within %0d cycles", name, FRAME_CYCLES));
    if (read_count != exp_ar.size())
      fail($sformatf("%s: %0d reads, expected %0d", name, read_count, exp_ar.size()));
    frames_run++;
    repeat (20) @(posedge pclk);
    read_reg(ADDR_FRAMES, frames);
    read_reg(ADDR_ERROR, error);
    if (frames !== 32'(frames_run) || error !== 32'h0)
      fail($sformatf("%s: FRAMES %0d and ERROR %08h after %0d frames", name, frames, error, frames_run));
    if (errors == errors_before)
      $display("row_addr: %s: %0d reads as expected", name, read_count);
    else
      $display("row_addr: %s: %0d reads, %0d errors", name, read_count, errors - errors_before);
  endtask

  // ------------------------------------------------------------------

  // A random frame of a 4320-row source whose reads stay below 2^40
  function automatic cfg_t random_frame();
    cfg_t f;
    int w = 64 * $urandom_range(1, 8);
    int cw = 32 * $urandom_range(1, w / 32);
    int cx = 2 * $urandom_range(0, (w - cw) / 2);
    int ch = 4 * $urandom_range(1, 3);
    int cy = 4 * $urandom_range(0, (4320 - ch) / 4);
    f = frame(w, 4320, cx, cy, cw, ch, '0, '0, '0, '0);
    do begin
      f.y_stride = (32'($urandom_range(32'h7F_FFFF, 1)) << 9) >> $urandom_range(12);
      f.c_stride = (32'($urandom_range(32'hFF_FFFF, 1)) << 8) >> $urandom_range(12);
      f.y_base = {8'($urandom_range(255)), 32'($urandom)} >> $urandom_range(8);
      f.c_base = {8'($urandom_range(255)), 32'($urandom)} >> $urandom_range(8);
      f.y_stride[8:0] = '0;
      f.c_stride[7:0] = '0;
      f.y_base[8:0] = '0;
      f.c_base[7:0] = '0;
    end while (top_address(f) >= 41'h100_0000_0000 || f.y_stride == 0 || f.c_stride == 0);
    return f;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #(8 * CLK_PERIOD + CLK_PERIOD / 4);
    rst_n = 1'b1;
  end

  initial begin
    #(3.37 + 4 * PCLK_PERIOD + PCLK_PERIOD / 4);
    presetn = 1'b1;
  end

  initial begin
    cfg_t f;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (4) @(posedge pclk);

    // Crop origin row 4312 (tile row 1078): the stride that a multiply step adds passes bit 15 of the tile address
    // from the fifth step on
    f = frame(192, 4320, 66, 4312, 96, 8, 40'h12_3456_7A00, 40'h23_4567_8900, 32'h0034_B600, 32'h001A_5B00);
    run_frame("tile row 1078", f);

    // Tile row 1023 sets every multiplier bit but the top one; bases one tile below a 32 MB boundary, whose tile
    // addresses have a low half of all ones, carry into the upper half of the adders
    f = frame(192, 4320, 66, 4092, 96, 16, 40'h05_FFFF_FE00, 40'h06_FFFF_FF00, 32'h00F5_A600, 32'h007A_D300);
    run_frame("tile row 1023", f);

    // The largest strides, 4 GB less one tile, from tile row 165
    f = frame(256, 800, 2, 660, 224, 8, 40'h10_0000_0000, 40'h00_0000_0100, 32'hFFFF_FE00, 32'hFFFF_FF00);
    run_frame("largest strides", f);

    // Tile row 1, where the prologue reads chroma row 0 in step -1, with strides of 2 GB and 1 GB
    f = frame(128, 64, 0, 4, 128, 8, 40'hFF_0000_0000 - 40'h0_8000_0000 * 3, 40'h7F_FFFF_FF00, 32'h7FFF_FE00,
          32'h3FFF_FF00);
    run_frame("tile row 1", f);

    // Tile row 682, alternate multiplier bits
    f = frame(512, 4320, 130, 2728, 320, 12, 40'h00_0000_0000, 40'h00_0000_0000, 32'h1234_5600, 32'h0ABC_DE00);
    run_frame("tile row 682", f);

    for (int i = 0; i < RANDOM_FRAMES; i++)
      run_frame($sformatf("random %0d", i), random_frame());

    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    fail("the run did not end");
    finish_run();
  end

endmodule
