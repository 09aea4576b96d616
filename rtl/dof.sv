// Concarneau-DOF top
module dof
  import dof_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  output logic         rd_arvalid,
  input  logic         rd_arready,
  output logic [39:0]  rd_araddr,
  output logic [3:0]   rd_arid,
  output logic [7:0]   rd_arlen,
  output logic [2:0]   rd_arsize,
  output logic [1:0]   rd_arburst,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [255:0] rd_rdata,
  input  logic [3:0]   rd_rid,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,

  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [39:0]  wr_awaddr,
  output logic [3:0]   wr_awid,
  output logic [7:0]   wr_awlen,
  output logic [2:0]   wr_awsize,
  output logic [1:0]   wr_awburst,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  output logic [255:0] wr_wdata,
  output logic [31:0]  wr_wstrb,
  output logic         wr_wlast,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  input  logic [3:0]   wr_bid,
  input  logic [1:0]   wr_bresp,

  input  logic         frm_start_valid,
  output logic         frm_start_ready,
  input  logic [7:0]   frm_start_tag,
  output logic         frm_done_valid,
  input  logic         frm_done_ready,
  output logic [7:0]   frm_done_tag,
  output logic         frm_done_error,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // handshake outputs before the reset gating
  logic regs_pready;
  logic ctrl_start_ready;
  logic ctrl_done_valid;

  // resets
  logic core_rst;
  logic apb_rst;

  dof_reset_sync u_rst_core (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  dof_reset_sync u_rst_apb (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (apb_rst)
  );

  // The APB reset also clears the core's report of done frames, which belongs to the APB side's count
  logic count_rst;

  dof_sync_bit u_sync_count_rst (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_rst),
    .q   (count_rst)
  );

  // root clock gate
  logic root_en;
  logic gclk;

  dof_clock_gate u_cg_root (
    .clk     (clk),
    .enable  (root_en | core_rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // configuration and status
  cfg_t cfg_staging;
  cfg_t cfg_pending;
  cfg_t cfg_active;
  logic commit_req;
  logic commit_busy;
  logic cfg_loaded;
  logic st_busy;
  logic st_done_toggle;
  logic [2:0] st_done_err;

  dof_regs u_regs (
    .pclk           (pclk),
    .rst            (apb_rst),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (regs_pready),
    .pslverr        (apb_pslverr),
    .cfg_staging    (cfg_staging),
    .commit_req     (commit_req),
    .commit_busy    (commit_busy),
    .core_loaded    (cfg_loaded),
    .core_busy      (st_busy),
    .done_toggle    (st_done_toggle),
    .done_err       (st_done_err)
  );

  dof_cfg_sync u_cfg_sync (
    .pclk        (pclk),
    .apb_rst     (apb_rst),
    .cfg_staging (cfg_staging),
    .commit_req  (commit_req),
    .commit_busy (commit_busy),
    .clk         (clk),
    .core_rst    (core_rst),
    .cfg_pending (cfg_pending),
    .cfg_loaded  (cfg_loaded)
  );

  // frame control
  logic frame_start;
  logic frame_run;
  logic fetch_done;
  logic write_done;
  logic rd_error;
  logic wr_error;

  dof_frame_ctrl u_frame_ctrl (
    .clk             (clk),
    .rst             (core_rst),
    .count_rst       (count_rst),
    .start_valid     (frm_start_valid),
    .start_ready     (ctrl_start_ready),
    .start_tag       (frm_start_tag),
    .done_valid      (ctrl_done_valid),
    .done_ready      (frm_done_ready),
    .done_tag        (frm_done_tag),
    .done_error      (frm_done_error),
    .cfg_pending     (cfg_pending),
    .cfg_loaded      (cfg_loaded),
    .cfg_active      (cfg_active),
    .frame_start     (frame_start),
    .frame_run       (frame_run),
    .root_en         (root_en),
    .fetch_done      (fetch_done),
    .write_done      (write_done),
    .rd_error        (rd_error),
    .wr_error        (wr_error),
    .st_busy         (st_busy),
    .st_done_toggle  (st_done_toggle),
    .st_done_err     (st_done_err)
  );

  // fetch and tile buffers
  logic                  fetch_arvalid;
  logic                  fetch_rready;
  logic [3:0]            tb_luma_we;
  logic [3:0][7:0]       tb_luma_waddr;
  logic [3:0][39:0]      tb_luma_wdata;
  logic [1:0]            tb_chroma_we;
  logic [1:0][7:0]       tb_chroma_waddr;
  logic [1:0][39:0]      tb_chroma_wdata;
  logic                  tb_wr_block;
  logic                  tb_rd_en;
  logic [7:0]            tb_rd_group;
  logic                  tb_rd_valid;
  logic [3:0][39:0]      tb_rd_luma;
  logic [1:0][39:0]      tb_rd_chroma;
  logic [4:0]            slot_filled;
  logic                  slot_release;

  dof_fetch u_fetch (
    .clk             (gclk),
    .rst             (core_rst),
    .cfg             (cfg_active),
    .frame_start     (frame_start),
    .arvalid         (fetch_arvalid),
    .arready         (rd_arready),
    .araddr          (rd_araddr),
    .arid            (rd_arid),
    .arlen           (rd_arlen),
    .arsize          (rd_arsize),
    .arburst         (rd_arburst),
    .rvalid          (rd_rvalid),
    .rready          (fetch_rready),
    .rdata           (rd_rdata),
    .rid             (rd_rid),
    .rresp           (rd_rresp),
    .luma_we         (tb_luma_we),
    .luma_waddr      (tb_luma_waddr),
    .luma_wdata      (tb_luma_wdata),
    .chroma_we       (tb_chroma_we),
    .chroma_waddr    (tb_chroma_waddr),
    .chroma_wdata    (tb_chroma_wdata),
    .wr_block        (tb_wr_block),
    .slot_filled     (slot_filled),
    .slot_release    (slot_release),
    .fetch_done      (fetch_done),
    .rd_error        (rd_error)
  );

  dof_tile_buf u_tile_buf (
    .clk             (gclk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .luma_we         (tb_luma_we),
    .luma_waddr      (tb_luma_waddr),
    .luma_wdata      (tb_luma_wdata),
    .chroma_we       (tb_chroma_we),
    .chroma_waddr    (tb_chroma_waddr),
    .chroma_wdata    (tb_chroma_wdata),
    .wr_block        (tb_wr_block),
    .rd_en           (tb_rd_en),
    .rd_group        (tb_rd_group),
    .rd_valid        (tb_rd_valid),
    .rd_luma         (tb_rd_luma),
    .rd_chroma       (tb_rd_chroma)
  );

  // raster, line buffers and filter
  logic                  seg_credit;
  logic                  rs_valid;
  logic                  rs_main;
  logic                  rs_empty;
  logic [12:0]           rs_x;
  logic [10:0]           rs_group;
  logic                  rs_first;
  logic                  rs_last;
  logic                  rs_top;
  logic                  rs_bottom;
  logic [3:0][9:0]       rs_luma;
  logic [1:0][9:0]       rs_chroma;
  logic                  lb_adv;
  logic                  lb_real;
  logic [12:0]           lb_x;
  logic [10:0]           lb_group;
  logic                  lb_first;
  logic                  lb_last;
  logic [3:0][9:0]       lb_luma;
  logic [4:0][9:0]       lb_rows;

  dof_raster u_raster (
    .clk             (gclk),
    .rst             (core_rst),
    .cfg             (cfg_active),
    .frame_start     (frame_start),
    .slot_filled     (slot_filled),
    .slot_release    (slot_release),
    .tb_rd_en        (tb_rd_en),
    .tb_rd_group     (tb_rd_group),
    .tb_rd_valid     (tb_rd_valid),
    .tb_rd_luma      (tb_rd_luma),
    .tb_rd_chroma    (tb_rd_chroma),
    .seg_credit      (seg_credit),
    .col_valid       (rs_valid),
    .col_main        (rs_main),
    .col_empty       (rs_empty),
    .col_x           (rs_x),
    .col_group       (rs_group),
    .col_first       (rs_first),
    .col_last        (rs_last),
    .col_top         (rs_top),
    .col_bottom      (rs_bottom),
    .col_luma        (rs_luma),
    .col_chroma      (rs_chroma)
  );

  dof_line_buf u_line_buf (
    .clk             (gclk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cfg             (cfg_active),
    .frame_start     (frame_start),
    .in_valid        (rs_valid),
    .in_main         (rs_main),
    .in_empty        (rs_empty),
    .in_x            (rs_x),
    .in_group        (rs_group),
    .in_first        (rs_first),
    .in_last         (rs_last),
    .in_top          (rs_top),
    .in_bottom       (rs_bottom),
    .in_luma         (rs_luma),
    .in_chroma       (rs_chroma),
    .out_adv         (lb_adv),
    .out_real        (lb_real),
    .out_x           (lb_x),
    .out_group       (lb_group),
    .out_first       (lb_first),
    .out_last        (lb_last),
    .out_luma        (lb_luma),
    .out_rows        (lb_rows)
  );

  logic                  us_adv;
  logic                  us_real;
  logic [12:0]           us_x;
  logic [10:0]           us_group;
  logic                  us_first;
  logic                  us_last;
  logic [3:0][9:0]       us_luma;
  logic [3:0][9:0]       us_chroma;

  dof_upsample #(
    .TAPS (TAPS)
  ) u_upsample (
    .clk             (gclk),
    .rst             (core_rst),
    .cfg             (cfg_active),
    .in_adv          (lb_adv),
    .in_real         (lb_real),
    .in_x            (lb_x),
    .in_group        (lb_group),
    .in_first        (lb_first),
    .in_last         (lb_last),
    .in_luma         (lb_luma),
    .in_rows         (lb_rows),
    .out_adv         (us_adv),
    .out_real        (us_real),
    .out_x           (us_x),
    .out_group       (us_group),
    .out_first       (us_first),
    .out_last        (us_last),
    .out_luma        (us_luma),
    .out_chroma      (us_chroma)
  );

  // skew, dither and packing
  logic [3:0]            sk_real;
  logic                  sk_adv;
  logic [3:0][12:0]      sk_x;
  logic [3:0][10:0]      sk_group;
  logic [3:0]            sk_first;
  logic [3:0]            sk_last;
  logic [3:0][9:0]       sk_luma;
  logic [3:0][9:0]       sk_chroma;
  logic [3:0]            dq_valid;
  logic [3:0][12:0]      dq_x;
  logic [3:0][12:0]      dq_row;
  logic [3:0][7:0]       dq_luma;
  logic [3:0][7:0]       dq_chroma;

  dof_skew u_skew (
    .clk             (gclk),
    .rst             (core_rst),
    .frame_start     (frame_start),
    .in_adv          (us_adv),
    .in_real         (us_real),
    .in_x            (us_x),
    .in_group        (us_group),
    .in_first        (us_first),
    .in_last         (us_last),
    .in_luma         (us_luma),
    .in_chroma       (us_chroma),
    .out_adv         (sk_adv),
    .out_real        (sk_real),
    .out_x           (sk_x),
    .out_group       (sk_group),
    .out_first       (sk_first),
    .out_last        (sk_last),
    .out_luma        (sk_luma),
    .out_chroma      (sk_chroma)
  );

  dof_dither u_dither (
    .clk             (gclk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cfg             (cfg_active),
    .frame_start     (frame_start),
    .in_adv          (sk_adv),
    .in_real         (sk_real),
    .in_x            (sk_x),
    .in_group        (sk_group),
    .in_first        (sk_first),
    .in_last         (sk_last),
    .in_luma         (sk_luma),
    .in_chroma       (sk_chroma),
    .out_valid       (dq_valid),
    .out_x           (dq_x),
    .out_row         (dq_row),
    .out_luma        (dq_luma),
    .out_chroma      (dq_chroma)
  );

  logic                  pk_valid;
  logic                  pk_ready;
  logic [39:0]           pk_addr;
  logic [511:0]          pk_data;

  dof_pack u_pack (
    .clk             (gclk),
    .rst             (core_rst),
    .cfg             (cfg_active),
    .frame_start     (frame_start),
    .in_valid        (dq_valid),
    .in_x            (dq_x),
    .in_row          (dq_row),
    .in_luma         (dq_luma),
    .in_chroma       (dq_chroma),
    .burst_valid     (pk_valid),
    .burst_ready     (pk_ready),
    .burst_addr      (pk_addr),
    .burst_data      (pk_data),
    .seg_credit      (seg_credit)
  );

  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;

  dof_axi_wr u_axi_wr (
    .clk             (gclk),
    .rst             (core_rst),
    .cfg             (cfg_active),
    .frame_start     (frame_start),
    .burst_valid     (pk_valid),
    .burst_ready     (pk_ready),
    .burst_addr      (pk_addr),
    .burst_data      (pk_data),
    .awvalid         (axi_awvalid),
    .awready         (wr_awready),
    .awaddr          (wr_awaddr),
    .awid            (wr_awid),
    .awlen           (wr_awlen),
    .awsize          (wr_awsize),
    .awburst         (wr_awburst),
    .wvalid          (axi_wvalid),
    .wready          (wr_wready),
    .wdata           (wr_wdata),
    .wstrb           (wr_wstrb),
    .wlast           (wr_wlast),
    .bvalid          (wr_bvalid),
    .bready          (axi_bready),
    .bresp           (wr_bresp),
    .write_done      (write_done),
    .wr_error        (wr_error)
  );

  // Handshake outputs also drop with the raw reset, before the synchronizer acts.
  assign rd_arvalid      = fetch_arvalid & rst_n;
  assign rd_rready       = fetch_rready & rst_n;
  assign wr_awvalid      = axi_awvalid & rst_n;
  assign wr_wvalid       = axi_wvalid & rst_n;
  assign wr_bready       = axi_bready & rst_n;
  assign frm_start_ready = ctrl_start_ready & rst_n;
  assign frm_done_valid  = ctrl_done_valid & rst_n;
  assign apb_pready      = regs_pready & presetn;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
