// Known control outputs after reset
`timescale 1ns / 1ps

module dof_xcheck_tb;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 3000;
  localparam int APB_CHECK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Hold every input idle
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
    .frm_start_valid (1'b0),
    .frm_start_ready (frm_start_ready),
    .frm_start_tag   (8'd0),
    .frm_done_valid  (frm_done_valid),
    .frm_done_ready  (1'b0),
    .frm_done_tag    (frm_done_tag),
    .frm_done_error  (frm_done_error),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  wire [6:0] core_controls = {rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, frm_start_ready,
                              frm_done_valid};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  string core_names[7] = '{"frm_done_valid", "frm_start_ready", "wr_bready", "wr_wvalid", "wr_awvalid",
                           "rd_rready", "rd_arvalid"};
  string apb_names[2] = '{"apb_pslverr", "apb_pready"};

  int core_checks;
  int apb_checks;
  int failures;

  task automatic report(string name, logic value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XCHECK FAIL %t: %s is %b", $realtime, name, value);
  endtask

  // Release both resets after their minimum lengths, a quarter period away from the clock edges
  int core_reset_edges;
  int apb_reset_edges;

  always @(posedge clk)
    if (!rst_n)
      core_reset_edges++;

  always @(posedge pclk)
    if (!presetn)
      apb_reset_edges++;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    $display("xcheck: both resets asserted at time 0");
    #(CORE_RESET_CYCLES * CLK_PERIOD + CLK_PERIOD / 4) rst_n = 1'b1;
    $display("xcheck: rst_n released at %t, %0d clk edges in reset", $realtime, core_reset_edges);
  end

  initial begin
    #(APB_RESET_CYCLES * PCLK_PERIOD + PCLK_PERIOD / 4) presetn = 1'b1;
    $display("xcheck: presetn released at %t, %0d pclk edges in reset", $realtime, apb_reset_edges);
  end

  // Check the core outputs at every clk edge after the release, sampled mid-cycle
  initial begin
    @(posedge rst_n);
    repeat (CORE_CHECK_CYCLES) begin
      @(negedge clk);
      core_checks++;
      foreach (core_names[i])
        if ($isunknown(core_controls[i]))
          report(core_names[i], core_controls[i]);
      if (core_checks % 1000 == 0)
        $display("xcheck: %0d clk cycles checked, %0d failures", core_checks, failures);
    end
  end

  // Check the APB outputs at every pclk edge after the release
  initial begin
    @(posedge presetn);
    repeat (APB_CHECK_CYCLES) begin
      @(negedge pclk);
      apb_checks++;
      foreach (apb_names[i])
        if ($isunknown(apb_controls[i]))
          report(apb_names[i], apb_controls[i]);
      if (apb_checks % 100 == 0)
        $display("xcheck: %0d pclk cycles checked, %0d failures", apb_checks, failures);
    end
  end

  // Finish once both domains have been checked
  initial begin
    wait (core_checks == CORE_CHECK_CYCLES && apb_checks == APB_CHECK_CYCLES);
    #1;
    $display("xcheck: outputs after reset: rd_arvalid=%b rd_rready=%b wr_awvalid=%b wr_wvalid=%b wr_bready=%b",
             rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready);
    $display("xcheck: frm_start_ready=%b frm_done_valid=%b apb_pready=%b apb_pslverr=%b",
             frm_start_ready, frm_done_valid, apb_pready, apb_pslverr);
    if (core_reset_edges < CORE_RESET_CYCLES || apb_reset_edges < APB_RESET_CYCLES) begin
      failures++;
      $display("XCHECK FAIL: resets held for %0d clk and %0d pclk edges", core_reset_edges, apb_reset_edges);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d clk and %0d pclk cycles, no unknown control output", core_checks, apb_checks);
    end else begin
      $error("XCHECK FAIL: %0d failures in %0d clk and %0d pclk cycles", failures, core_checks,
             apb_checks);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CORE_CHECK_CYCLES * CLK_PERIOD + APB_CHECK_CYCLES * PCLK_PERIOD + 1us);
    $error("XCHECK FAIL: time-out at %t, %0d clk and %0d pclk cycles checked", $realtime, core_checks,
           apb_checks);
    $finish;
  end

endmodule
