// ECO trial register test
`timescale 1ns / 1ps

module dof_trial_tb;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime TIME_LIMIT = 50us;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int READY_EDGES = 4;
  localparam int STATUS_POLLS = 20;

  localparam logic [31:0] TRIAL_ID = 32'h444F_4602;
  localparam logic [31:0] APB_ERR = 32'h0000_0008;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMES = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_Y_STRIDE = 12'h030;
  localparam logic [11:0] ADDR_C_STRIDE = 12'h034;
  localparam logic [11:0] ADDR_CROP_XY = 12'h03C;
  localparam logic [11:0] ADDR_DITHER = 12'h050;
  localparam logic [11:0] ADDR_COEF_P1 = 12'h064;

  localparam logic [31:0] STATUS_LOADED = 32'h4;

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
  logic         frm_start_ready;
  logic         frm_done_valid;
  logic [7:0]   frm_done_tag;
  logic         frm_done_error;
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

  // Keep AXI and frame ports idle
  dof u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .rd_arvalid      (rd_arvalid),
    .rd_arready      (1'b1),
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
    .wr_awready      (1'b1),
    .wr_awaddr       (wr_awaddr),
    .wr_awid         (wr_awid),
    .wr_awlen        (wr_awlen),
    .wr_awsize       (wr_awsize),
    .wr_awburst      (wr_awburst),
    .wr_wvalid       (wr_wvalid),
    .wr_wready       (1'b1),
    .wr_wdata        (wr_wdata),
    .wr_wstrb        (wr_wstrb),
    .wr_wlast        (wr_wlast),
    .wr_bvalid       (1'b0),
    .wr_bready       (wr_bready),
    .wr_bid          (4'd0),
    .wr_bresp        (2'd0),
    .frm_start_valid (1'b0),
    .frm_start_ready (frm_start_ready),
    .frm_start_tag   (8'd0),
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

  // Failures, by group
  int errors;

  task automatic fail(string group, string message);
    errors++;
    $error("ECO_TRIAL CHECK %s: %s at %t", group, message, $realtime);
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("ECO_TRIAL PASS");
    else
      $display("ECO_TRIAL FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // APB transfer with setup and access phases, inputs driven 1 ns after the edge. Unless back_to_back is set,
  // the bus is idle for a cycle first.
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err, input bit back_to_back = 0);
    int waits;
    if (!back_to_back) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    if (waits > 0)
      fail("bus", $sformatf("%s %03h took %0d wait states", write ? "write" : "read", addr, waits));
    rdata = apb_prdata;
    err = apb_pslverr;
    if ($isunknown(err) || (!write && $isunknown(rdata)))
      fail("bus", $sformatf("%s %03h: pslverr %b, prdata %h", write ? "write" : "read", addr, err, rdata));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic expect_err = 1'b0,
                           bit back_to_back = 0);
    logic [31:0] rdata;
    logic err;
    apb_transfer(1'b1, addr, data, rdata, err, back_to_back);
    if (err !== expect_err)
      fail("bus", $sformatf("write %03h = %08h: pslverr %b, expected %b", addr, data, err, expect_err));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input logic expect_err = 1'b0);
    logic err;
    apb_transfer(1'b0, addr, 32'd0, data, err);
    if (err !== expect_err)
      fail("bus", $sformatf("read %03h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value)
      fail("regs", $sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // Read ERROR and check APB_ERR apart from the other bits
  task automatic expect_error(logic apb_err, string step);
    logic [31:0] data;
    read_reg(ADDR_ERROR, data);
    $display("eco_trial: %s: ERROR reads %08h", step, data);
    if (data[3] !== apb_err)
      fail("apb_err", $sformatf("%s: ERROR bit 3 is %b, expected %b", step, data[3], apb_err));
    if (data[31:4] !== '0 || data[2:0] !== '0)
      fail("error", $sformatf("%s: ERROR reads %08h, only bit 3 may be set", step, data));
  endtask

  task automatic clear_apb_err(string step);
    write_reg(ADDR_ERROR, APB_ERR);
    expect_error(1'b0, step);
  endtask

  // Wait for pready after the APB reset, which must come within four edges of the release
  task automatic wait_apb_ready();
    int edges;
    wait (presetn === 1'b1);
    while (apb_pready !== 1'b1 && edges < 16) begin
      @(posedge pclk);
      edges++;
    end
    if (edges > READY_EDGES)
      fail("bus", $sformatf("apb_pready high only %0d pclk edges after the reset", edges));
    if (apb_pready !== 1'b1)
      fail("bus", "apb_pready stays low after the reset");
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    #2.9;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        fail("bus", "apb_pready high while presetn is low");
    end
    #3.1;
    presetn = 1'b1;
    wait_apb_ready();
  endtask

  // Poll STATUS until the commit has reached the core
  task automatic wait_commit_done(string step);
    logic [31:0] status;
    int polls;
    do begin
      read_reg(ADDR_STATUS, status);
      polls++;
    end while (status !== STATUS_LOADED && polls < STATUS_POLLS);
    $display("eco_trial: %s: STATUS reads %08h after %0d reads", step, status, polls);
    if (status !== STATUS_LOADED)
      fail("regs", $sformatf("%s: STATUS reads %08h, expected %08h", step, status, STATUS_LOADED));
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
    logic [31:0] data;
    logic refused;

    $timeformat(-9, 1, " ns", 10);
    $display("eco_trial: both resets asserted");
    wait (rst_n === 1'b1);
    wait_apb_ready();
    $display("eco_trial: APB side ready at %t", $realtime);

    // Check the identifier
    read_reg(ADDR_ID, data);
    $display("eco_trial: ID reads %08h", data);
    if (data !== TRIAL_ID)
      fail("id", $sformatf("ID reads %08h, expected %08h", data, TRIAL_ID));

    // Check reset values
    expect_error(1'b0, "after reset");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
    expect_reg(ADDR_FRAMES, 32'h0, "FRAMES");
    expect_reg(ADDR_Y_STRIDE, 32'h0, "Y_STRIDE");
    expect_reg(ADDR_DITHER, 32'h1, "DITHER");
    expect_reg(ADDR_COEF_P1, 32'hFC24_24FC, "COEF_P1");

    // Read an unmapped address
    read_reg(12'h3FC, data, 1'b1);
    if (data !== 32'h0)
      fail("regs", $sformatf("unmapped read 3fc returns %08h", data));
    expect_error(1'b1, "unmapped read 3fc");

    // Write 0, then the frame error bits, which must leave APB_ERR set
    write_reg(ADDR_ERROR, 32'h0);
    expect_error(1'b1, "ERROR written with 0");
    write_reg(ADDR_ERROR, 32'h7);
    expect_error(1'b1, "ERROR written with 7");

    // Clear it, then write 1 again while it is clear
    clear_apb_err("ERROR written with 8");
    clear_apb_err("ERROR written with 8 again");

    // Write an unmapped address, which must change nothing else
    write_reg(12'h054, 32'h0, 1'b1);
    expect_error(1'b1, "unmapped write 054");
    expect_reg(ADDR_DITHER, 32'h1, "DITHER after the unmapped write");
    write_reg(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_error(1'b0, "ERROR written with ffffffff");

    read_reg(12'h018, data, 1'b1);
    expect_error(1'b1, "unmapped read 018");
    clear_apb_err("cleared after 018");

    write_reg(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    expect_error(1'b1, "unmapped write ffc");
    clear_apb_err("cleared after ffc");

    // Write and read back mapped registers with their field masks
    $display("eco_trial: mapped registers");
    write_reg(ADDR_Y_STRIDE, 32'hFFFF_FFFF);
    expect_reg(ADDR_Y_STRIDE, 32'hFFFF_FE00, "Y_STRIDE");
    write_reg(ADDR_Y_STRIDE, 32'h1234_5678);
    expect_reg(ADDR_Y_STRIDE, 32'h1234_5600, "Y_STRIDE");
    write_reg(ADDR_C_STRIDE, 32'hFFFF_FFFF);
    expect_reg(ADDR_C_STRIDE, 32'hFFFF_FF00, "C_STRIDE");
    write_reg(ADDR_CROP_XY, 32'hFFFF_FFFF);
    expect_reg(ADDR_CROP_XY, 32'h1FFC_1FFE, "CROP_XY");
    write_reg(ADDR_DITHER, 32'h0);
    expect_reg(ADDR_DITHER, 32'h0, "DITHER");
    write_reg(ADDR_DITHER, 32'hFFFF_FFFE);
    expect_reg(ADDR_DITHER, 32'h0, "DITHER");
    write_reg(ADDR_DITHER, 32'h1);
    expect_reg(ADDR_DITHER, 32'h1, "DITHER");
    write_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
    expect_error(1'b0, "after mapped accesses");

    // Commit twice back to back. The second write finds the first transfer in flight and must be refused.
    $display("eco_trial: refused commit");
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h1, 1'b1, 1);
    wait_commit_done("first commit");
    expect_error(1'b1, "refused commit");
    clear_apb_err("cleared after the refused commit");

    // Commit once with the transfer idle
    write_reg(ADDR_CTRL, 32'h1);
    wait_commit_done("second commit");
    expect_error(1'b0, "accepted commit");

    // Set APB_ERR, then reset the APB side alone
    $display("eco_trial: APB reset");
    read_reg(12'h3FC, data, 1'b1);
    expect_error(1'b1, "before the APB reset");
    apb_reset();
    expect_error(1'b0, "after the APB reset");
    read_reg(ADDR_ID, data);
    if (data !== TRIAL_ID)
      fail("id", $sformatf("ID reads %08h after the APB reset, expected %08h", data, TRIAL_ID));
    expect_reg(ADDR_Y_STRIDE, 32'h0, "Y_STRIDE after the APB reset");
    expect_reg(ADDR_DITHER, 32'h1, "DITHER after the APB reset");
    expect_reg(ADDR_STATUS, STATUS_LOADED, "STATUS after the APB reset");

    $display("eco_trial: done at %t", $realtime);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    fail("time", "the run did not end");
    finish_run();
  end

endmodule
