// Done count test: FRAMES and ERROR count exactly the done handshakes that the frame port showed
`timescale 1ns / 1ps

module dof_done_tb;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime TIME_LIMIT = 200us;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int STATUS_POLLS = 40;
  // rst_n falls this many clk cycles after the start handshake, 0.31 of a period after the edge
  localparam int FIRST_DELAY = 0;
  localparam int LAST_DELAY = 12;
  // Cycles after the release of rst_n before the next step, longer than the core's wait and the replay
  localparam int SETTLE_CYCLES = 400;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMES = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [31:0] STATUS_LOADED = 32'h4;
  localparam logic [31:0] CONFIG_ERR = 32'h4;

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
  logic         frm_done_valid;
  logic [7:0]   frm_done_tag;
  logic         frm_done_error;

  logic         rd_arvalid;
  logic [39:0]  rd_araddr;
  logic [3:0]   rd_arid;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic [1:0]   rd_arburst;
  logic         rd_rready;
  logic         wr_awvalid;
  logic [39:0]  wr_awaddr;
  logic [3:0]   wr_awid;
  logic [7:0]   wr_awlen;
  logic [2:0]   wr_awsize;
  logic [1:0]   wr_awburst;
  logic         wr_wvalid;
  logic [255:0] wr_wdata;
  logic [31:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_bready;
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

  // Every configuration is the reset one, which the frame limits reject, so a frame makes no AXI traffic and
  // its done comes a few cycles after its start. The decoder takes every done at once.
  dof u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .rd_arvalid      (rd_arvalid),
    .rd_arready      (1'b0),
    .rd_araddr       (rd_araddr),
    .rd_arid         (rd_arid),
    .rd_arlen        (rd_arlen),
    .rd_arsize       (rd_arsize),
    .rd_arburst      (rd_arburst),
    .rd_rvalid       (1'b0),
    .rd_rready       (rd_rready),
    .rd_rdata        (256'd0),
    .rd_rid          (4'd0),
    .rd_rresp        (2'd0),
    .rd_rlast        (1'b0),
    .wr_awvalid      (wr_awvalid),
    .wr_awready      (1'b0),
    .wr_awaddr       (wr_awaddr),
    .wr_awid         (wr_awid),
    .wr_awlen        (wr_awlen),
    .wr_awsize       (wr_awsize),
    .wr_awburst      (wr_awburst),
    .wr_wvalid       (wr_wvalid),
    .wr_wready       (1'b0),
    .wr_wdata        (wr_wdata),
    .wr_wstrb        (wr_wstrb),
    .wr_wlast        (wr_wlast),
    .wr_bvalid       (1'b0),
    .wr_bready       (wr_bready),
    .wr_bid          (4'd0),
    .wr_bresp        (2'd0),
    .frm_start_valid (frm_start_valid),
    .frm_start_ready (frm_start_ready),
    .frm_start_tag   (8'h5A),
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
    $error("DONE_COUNT CHECK: %s at %t", message, $realtime);
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("DONE_COUNT PASS");
    else
      $display("DONE_COUNT FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Count the handshakes that the ports show, sampled at the clk edge as the decoder samples them
  int shown;
  int started;

  always @(posedge clk) begin
    if (frm_done_valid === 1'b1)
      shown++;
    if (frm_start_valid === 1'b1 && frm_start_ready === 1'b1)
      started++;
    if ($isunknown(frm_done_valid) && rst_n === 1'b1)
      fail("frm_done_valid is unknown");
  end

  `include "dof_apb_tasks.svh"

  task automatic wait_loaded(string step);
    logic [31:0] status;
    int polls;
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
    end while (status !== STATUS_LOADED && polls < STATUS_POLLS);
    if (status !== STATUS_LOADED)
      fail($sformatf("%s: STATUS reads %08h, expected %08h", step, status, STATUS_LOADED));
  endtask

  // FRAMES must equal the handshakes shown so far, and ERROR must hold CONFIG_ERR exactly when this step's
  // frame was counted
  task automatic check_count(string step, int prior);
    logic [31:0] frames;
    logic [31:0] error;
    repeat (20) @(posedge pclk);
    read_reg(ADDR_FRAMES, frames);
    read_reg(ADDR_ERROR, error);
    $display("done_count: %s: %0d shown, FRAMES %0d, ERROR %08h", step, shown, frames, error);
    if (frames !== 32'(shown))
      fail($sformatf("%s: FRAMES reads %0d, the ports showed %0d done handshakes", step, frames, shown));
    if (error !== (shown != prior ? CONFIG_ERR : 32'h0))
      fail($sformatf("%s: ERROR reads %08h with %0d new handshakes", step, error, shown - prior));
    write_reg(ADDR_ERROR, 32'h7);
  endtask

  // Start a frame at a clk edge and return at the edge of its start handshake
  task automatic start_frame();
    int prior = started;
    @(posedge clk);
    #(CLK_PERIOD * 0.2);
    frm_start_valid = 1'b1;
    while (started == prior)
      @(posedge clk);
    #(CLK_PERIOD * 0.2);
    frm_start_valid = 1'b0;
  endtask

  task automatic core_reset();
    #(CLK_PERIOD * 0.11);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.43);
    rst_n = 1'b1;
  endtask

  // Release the resets a quarter period away from their clock edges
  initial begin
    #(CORE_RESET_CYCLES * CLK_PERIOD + CLK_PERIOD / 4);
    rst_n = 1'b1;
  end

  initial begin
    #(3.37 + APB_RESET_CYCLES * PCLK_PERIOD + PCLK_PERIOD / 4);
    presetn = 1'b1;
  end

  initial begin
    int prior;
    int counted_steps;
    int lost_steps;

    $timeformat(-9, 1, " ns", 10);
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (4) @(posedge pclk);
    write_reg(ADDR_CTRL, 32'h1);
    wait_loaded("first commit");

    // A frame with no reset, which must count
    prior = shown;
    start_frame();
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_count("no reset", prior);

    // rst_n falls d cycles after the start handshake, in the cycles around the done handshake
    for (int d = FIRST_DELAY; d <= LAST_DELAY; d++) begin
      prior = shown;
      start_frame();
      repeat (d) @(posedge clk);
      core_reset();
      repeat (SETTLE_CYCLES) @(posedge clk);
      if (shown != prior)
        counted_steps++;
      else
        lost_steps++;
      check_count($sformatf("rst_n %0d cycles after the start", d), prior);
      wait_loaded($sformatf("replay after the reset at %0d", d));
    end

    // Both kinds of step must have run, or the sweep missed the done handshake
    $display("done_count: %0d steps with the done shown, %0d with the done lost in the reset", counted_steps,
             lost_steps);
    if (counted_steps == 0 || lost_steps == 0)
      fail("the sweep did not reach both sides of the done handshake");
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    fail("the run did not end");
    finish_run();
  end

endmodule
