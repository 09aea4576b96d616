// Wavefront skew
module dof_skew
  import dof_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             frame_start,

  input  logic             in_adv,
  input  logic             in_real,
  input  logic [12:0]      in_x,
  input  logic [10:0]      in_group,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [3:0][9:0]  in_luma,
  input  logic [3:0][9:0]  in_chroma,

  output logic             out_adv,
  output logic [3:0]       out_real,
  output logic [3:0][12:0] out_x,
  output logic [3:0][10:0] out_group,
  output logic [3:0]       out_first,
  output logic [3:0]       out_last,
  output logic [3:0][9:0]  out_luma,
  output logic [3:0][9:0]  out_chroma
);

  localparam int DEPTH = 3 * SKEW + 1;

  // Column strobes, shared by the lanes and tapped every SKEW stages. Inside a row the columns come
  // in order and the groups count up from 0, so each lane rebuilds its position from the row starts.
  logic [DEPTH-1:0] col_real;
  logic [DEPTH-1:0] col_start;
  logic [DEPTH-1:0] col_first;
  logic [DEPTH-1:0] col_last;
  logic             in_start;

  assign in_start = in_x == 13'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_adv  <= 1'b0;
      col_real <= '0;
    end else begin
      out_adv <= in_adv;
      if (frame_start) col_real <= '0;
      else if (in_adv) col_real <= {col_real[DEPTH-2:0], in_real};
    end
  end

  always_ff @(posedge clk) begin
    if (in_adv) begin
      col_start <= {col_start[DEPTH-2:0], in_start};
      col_first <= {col_first[DEPTH-2:0], in_first};
      col_last  <= {col_last[DEPTH-2:0], in_last};
    end
  end

  // lane positions
  logic [3:0][12:0] lane_x;
  logic [3:0][10:0] lane_group;

  always_ff @(posedge clk) begin
    if (in_adv) begin
      lane_x[0]     <= in_x;
      lane_group[0] <= in_group;
    end
  end

  for (genvar r = 1; r < 4; r++) begin : g_position
    localparam int TAP = SKEW * r - 1;

    always_ff @(posedge clk) begin
      if (in_adv && col_real[TAP]) begin
        lane_x[r] <= col_start[TAP] ? 13'd0 : lane_x[r] + 13'd1;
        if (col_start[TAP]) lane_group[r] <= col_first[TAP] ? 11'd0 : lane_group[r] + 11'd1;
      end
    end
  end

  // samples, each lane only as deep as its own delay
  for (genvar r = 0; r < 4; r++) begin : g_lane
    logic [SKEW*r:0][19:0] samples;

    if (r == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (in_adv) samples <= {in_chroma[r], in_luma[r]};
      end
    end else begin : g_delay
      always_ff @(posedge clk) begin
        if (in_adv) samples <= {samples[SKEW*r-1:0], in_chroma[r], in_luma[r]};
      end
    end

    assign out_real[r]   = col_real[SKEW*r];
    assign out_x[r]      = lane_x[r];
    assign out_group[r]  = lane_group[r];
    assign out_first[r]  = col_first[SKEW*r];
    assign out_last[r]   = col_last[SKEW*r];
    assign out_luma[r]   = samples[SKEW*r][9:0];
    assign out_chroma[r] = samples[SKEW*r][19:10];
  end

  // The rebuilt positions hold only for columns in order, one group after the other.
  logic [12:0] check_x;
  logic [10:0] check_group;
  logic        check_any;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      check_any <= 1'b0;
    end else if (in_adv && in_real) begin
      check_any   <= 1'b1;
      check_x     <= in_x;
      check_group <= in_group;
    end
  end

  a_in_order: assert property (@(posedge clk) disable iff (rst)
    (in_adv && in_real && !in_start && check_any) |-> in_x == check_x + 13'd1 && in_group == check_group);
  a_group_order: assert property (@(posedge clk) disable iff (rst)
    (in_adv && in_real && in_start) |->
      (in_first ? in_group == 11'd0 : check_any && in_group == check_group + 11'd1));

endmodule
