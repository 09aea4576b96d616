// AXI write master
module dof_axi_wr
  import dof_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         cfg,
  input  logic         frame_start,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [39:0]  burst_addr,
  input  logic [511:0] burst_data,

  output logic         awvalid,
  input  logic         awready,
  output logic [39:0]  awaddr,
  output logic [3:0]   awid,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         wvalid,
  input  logic         wready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,
  input  logic         bvalid,
  output logic         bready,
  input  logic [1:0]   bresp,

  output logic         write_done,
  output logic         wr_error
);

  localparam int MAX_OUTSTANDING = 16;

  logic         awvalid_q;
  logic         wvalid_q;
  logic         wlast_q;
  logic [39:0]  awaddr_q;
  logic [255:0] wdata_q;
  logic [255:0] second_beat;
  logic [4:0]   outstanding;
  logic [4:0]   outstanding_next;
  logic         room;
  logic         take;
  logic         aw_fire;
  logic         w_fire;
  logic         b_fire;

  // Take a burst only with the channels idle, so that no input port reaches the burst registers' enables.
  assign burst_ready = ~rst & ~awvalid_q & ~wvalid_q & room;
  assign take        = burst_valid & burst_ready;
  assign aw_fire     = awvalid_q & awready;
  assign w_fire      = wvalid_q & wready;
  assign b_fire      = bvalid & ~rst;

  // load the burst
  always_ff @(posedge clk) begin
    if (take) begin
      awaddr_q    <= burst_addr;
      second_beat <= burst_data[511:256];
    end
    if (take)
      wdata_q <= burst_data[255:0];
    else if (w_fire && !wlast_q)
      wdata_q <= second_beat;
  end

  // drive the AW and W channels
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      wlast_q   <= 1'b0;
    end else begin
      if (take)
        awvalid_q <= 1'b1;
      else if (aw_fire)
        awvalid_q <= 1'b0;

      if (aw_fire) begin
        wvalid_q <= 1'b1;
        wlast_q  <= 1'b0;
      end else if (w_fire) begin
        wvalid_q <= ~wlast_q;
        wlast_q  <= 1'b1;
      end
    end
  end

  // count bursts awaiting a response
  always_comb begin
    outstanding_next = outstanding;
    if (take && !b_fire)
      outstanding_next = outstanding + 5'd1;
    else if (b_fire && !take && outstanding != '0)
      outstanding_next = outstanding - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      room        <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      room        <= (outstanding_next != 5'(MAX_OUTSTANDING));
    end
  end

  // Count the responses of the frame per row group so that no multiply is needed. A row group has
  // 4 * crop_w32 bursts.
  logic [9:0]  group_last;
  logic [9:0]  group_count;
  logic [10:0] groups_done;
  logic        done_q;
  logic        error_q;

  always_ff @(posedge clk) begin
    if (frame_start)
      group_last <= {cfg.crop_w32, 2'd0} - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      group_count <= '0;
      groups_done <= '0;
      done_q      <= 1'b0;
      error_q     <= 1'b0;
    end else begin
      if (b_fire) begin
        if (group_count == group_last) begin
          group_count <= '0;
          groups_done <= groups_done + 11'd1;
        end else begin
          group_count <= group_count + 10'd1;
        end
        if (bresp[1])
          error_q <= 1'b1;
      end
      done_q <= (groups_done == cfg.crop_h4) & (outstanding == '0) & ~awvalid_q & ~wvalid_q;
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{cfg, bresp[0]};

  assign awvalid    = awvalid_q;
  assign awaddr     = awaddr_q;
  assign awid       = 4'd0;
  assign awlen      = 8'd1;
  assign awsize     = 3'd5;
  assign awburst    = 2'd1;
  assign wvalid     = wvalid_q;
  assign wdata      = wdata_q;
  assign wstrb      = '1;
  assign wlast      = wlast_q;
  // Take responses from the reset synchronizer's output, since the gated clock is stopped between frames.
  assign bready     = ~rst;
  assign write_done = done_q;
  assign wr_error   = error_q;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(b_fire && outstanding == '0))
        else $error("write response with no burst outstanding");
      assert (!(wvalid_q && awvalid_q))
        else $error("write data offered before its address");
    end
  end
`endif

endmodule
