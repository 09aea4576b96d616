// Burst packer
module dof_pack
  import dof_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  cfg_t                   cfg,
  input  logic                   frame_start,

  input  logic [3:0]             in_valid,
  input  logic [3:0][12:0]       in_x,
  input  logic [3:0][12:0]       in_row,
  input  logic [3:0][7:0]        in_luma,
  input  logic [3:0][7:0]        in_chroma,

  output logic                   burst_valid,
  input  logic                   burst_ready,
  output logic [39:0]            burst_addr,
  output logic [511:0]           burst_data,
  output logic                   seg_credit
);

  // Each lane assembles its bursts in place, in a pair of slots of its own. Burst k of lane r goes to
  // slot {k mod 2, r}. The eight slots form the queue and are read in slot order, which is segment by
  // segment and rows 0 to 3. The credits keep a lane out of a slot until it has been read.
  localparam int SLOTS = 8;

  logic [SLOTS-1:0][31:0][15:0] slot_data;
  logic [SLOTS-1:0]             slot_full;
  logic [3:0]                   write_half;
  logic [2:0]                   read_slot;
  logic                         take;

  assign take = burst_valid & burst_ready;

  // write each pixel into its slot
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int S = half * 4 + lane;
      for (genvar pixel = 0; pixel < 32; pixel++) begin : g_pixel
        logic write;
        assign write = in_valid[lane] & (write_half[lane] == half[0]) & (in_x[lane][4:0] == pixel[4:0]);
        always_ff @(posedge clk) begin
          if (write)
            slot_data[S][pixel] <= {in_chroma[lane], in_luma[lane]};
        end
      end
    end
  end

  // mark slots full and empty
  logic [SLOTS-1:0] slot_fill;
  logic [SLOTS-1:0] slot_drain;

  always_comb begin
    slot_fill  = '0;
    slot_drain = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_valid[lane] && in_x[lane][4:0] == 5'd31)
        slot_fill[{write_half[lane], 2'(lane)}] = 1'b1;
    end
    if (take)
      slot_drain[read_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      slot_full  <= '0;
      write_half <= '0;
    end else begin
      slot_full <= (slot_full & ~slot_drain) | slot_fill;
      for (int lane = 0; lane < 4; lane++) begin
        if (in_valid[lane] && in_x[lane][4:0] == 5'd31)
          write_half[lane] <= ~write_half[lane];
      end
    end
  end

  // Keep one row base per lane, in 64-byte units. Every add is split into two halves with the carry
  // registered between them, because a 34-bit add behind its operand mux does not fit a cycle.
  localparam int HALF = 17;

  logic [3:0][33:0] row_base;
  logic [33:0]      stride1;
  logic [33:0]      stride4;
  logic [7:0]       seg_last;
  logic [7:0]       read_seg;
  logic             last_seg;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      stride1  <= {8'd0, cfg.dst_stride};
      stride4  <= {6'd0, cfg.dst_stride, 2'd0};
      seg_last <= cfg.crop_w32 - 8'd1;
    end
  end

  assign last_seg = (read_seg == seg_last);

  // Update row_base[target] to row_base[source] plus a step, over three cycles: load the operands, add
  // the low half, add the high half. On frame_start every lane takes the destination base and three
  // one-row steps follow (lane 1 from lane 0 and so on). After the last burst of a row group a lane steps
  // by four rows.
  logic [1:0]       update_phase;
  logic             update_init;
  logic [1:0]       update_source;
  logic [1:0]       update_target;
  logic [33:0]      update_base;
  logic [33:0]      update_step;
  logic [HALF-1:0]  update_sum;
  logic             update_carry;
  logic             update_busy;

  localparam logic [1:0] U_IDLE = 2'd0;
  localparam logic [1:0] U_LOAD = 2'd1;
  localparam logic [1:0] U_LOW  = 2'd2;
  localparam logic [1:0] U_HIGH = 2'd3;

  assign update_busy = (update_phase != U_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_phase  <= U_IDLE;
      update_init   <= 1'b0;
      update_source <= '0;
      update_target <= '0;
    end else if (frame_start) begin
      update_phase  <= U_LOAD;
      update_init   <= 1'b1;
      update_source <= 2'd0;
      update_target <= 2'd1;
    end else if (take && last_seg) begin
      update_phase  <= U_LOAD;
      update_source <= read_slot[1:0];
      update_target <= read_slot[1:0];
    end else if (update_phase == U_HIGH) begin
      if (update_init && update_target != 2'd3) begin
        update_phase  <= U_LOAD;
        update_source <= update_target;
        update_target <= update_target + 2'd1;
      end else begin
        update_phase <= U_IDLE;
        update_init  <= 1'b0;
      end
    end else if (update_busy) begin
      update_phase <= update_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_phase == U_LOAD) begin
      update_base <= row_base[update_source];
      update_step <= update_init ? stride1 : stride4;
    end
    if (update_phase == U_LOW)
      {update_carry, update_sum} <= {1'b0, update_base[HALF-1:0]} + {1'b0, update_step[HALF-1:0]};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (frame_start)
        row_base[lane] <= cfg.dst_base;
      else if (update_phase == U_HIGH && update_target == 2'(lane))
        row_base[lane] <= {update_base[33:HALF] + update_step[33:HALF] + {16'd0, update_carry}, update_sum};
    end
  end

  // Compute the address of the burst at the head of the queue in three steps. Select its row base, add
  // the segment to the low half, then carry into the high half.
  logic [1:0]       addr_phase;
  logic [33:0]      addr_base;
  logic [HALF-1:0]  addr_low;
  logic             addr_carry;
  logic [33:0]      addr_q;
  logic             addr_ok;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      read_slot  <= '0;
      read_seg   <= '0;
      addr_phase <= '0;
    end else if (take) begin
      read_slot  <= read_slot + 3'd1;
      addr_phase <= '0;
      if (read_slot[1:0] == 2'd3)
        read_seg <= last_seg ? 8'd0 : read_seg + 8'd1;
    end else if (addr_phase != 2'd0 || !update_init) begin
      if (addr_phase != 2'd3)
        addr_phase <= addr_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_phase == 2'd0)
      addr_base <= row_base[read_slot[1:0]];
    if (addr_phase == 2'd1)
      {addr_carry, addr_low} <= {1'b0, addr_base[HALF-1:0]} + {10'd0, read_seg};
    if (addr_phase == 2'd2)
      addr_q <= {addr_base[33:HALF] + {16'd0, addr_carry}, addr_low};
  end

  assign addr_ok = (addr_phase == 2'd3);

  logic unused_cfg;
  assign unused_cfg = ^{cfg, in_row};

  assign burst_valid = slot_full[read_slot] & addr_ok;
  assign burst_addr  = {addr_q, 6'd0};
  assign burst_data  = slot_data[read_slot];

  // return a credit after each row 3 burst
  always_ff @(posedge clk) begin
    if (rst)
      seg_credit <= 1'b0;
    else
      seg_credit <= take & (read_slot[1:0] == 2'd3);
  end

`ifndef SYNTHESIS
  // Takes are at least four cycles apart, so the three-cycle update never meets another one, and the
  // next head is never the lane being updated.
  always_ff @(posedge clk) begin
    if (!rst && !frame_start) begin
      assert (!(take && last_seg && update_busy))
        else $error("row base update while one is in progress");
      assert (!(addr_phase == 2'd0 && !update_init && update_busy
                && update_target == read_slot[1:0]))
        else $error("head address read while its row base is updated");
    end
  end

  // A lane must never write into a slot that still waits to be read.
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    logic [2:0] target;
    assign target = {write_half[lane], 2'(lane)};
    always_ff @(posedge clk) begin
      if (!rst && !frame_start && in_valid[lane]) begin
        assert (!slot_full[target] || (take && read_slot == target))
          else $error("pack queue overflow in lane %0d at x %0d row %0d", lane, in_x[lane], in_row[lane]);
      end
    end
  end
`endif

endmodule
