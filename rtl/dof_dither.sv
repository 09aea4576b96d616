// Dither lanes and error hand-over
module dof_dither
  import dof_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  cfg_t             cfg,
  input  logic             frame_start,

  input  logic             in_adv,
  input  logic [3:0]       in_real,
  input  logic [3:0][12:0] in_x,
  input  logic [3:0][10:0] in_group,
  input  logic [3:0]       in_first,
  input  logic [3:0]       in_last,
  input  logic [3:0][9:0]  in_luma,
  input  logic [3:0][9:0]  in_chroma,

  output logic [3:0]       out_valid,
  output logic [3:0][12:0] out_x,
  output logic [3:0][12:0] out_row,
  output logic [3:0][7:0]  out_luma,
  output logic [3:0][7:0]  out_chroma
);

  // frame settings
  logic [7:0] last_tile;
  logic       dither_en;

  always_ff @(posedge clk) begin
    if (frame_start) last_tile <= cfg.crop_w32 - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) dither_en <= 1'b0;
    else if (frame_start) dither_en <= cfg.dither_en;
  end

  // column position flags
  logic [3:0] col_first;
  logic [3:0] col_left;
  logic [3:0] col_last;
  logic [3:0] col_tail;
  logic [3:0] col_end_y;
  logic [3:0] col_end_c;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      col_tail[r]  = in_x[r][12:5] == last_tile;
      col_first[r] = in_x[r] == 13'd0;
      col_left[r]  = in_x[r][12:1] == 12'd0;
      col_last[r]  = col_tail[r] & (&in_x[r][4:0]);
      col_end_y[r] = col_tail[r] & (in_x[r][4:0] == 5'd30);
      col_end_c[r] = col_tail[r] & (in_x[r][4:0] >= 5'd29);
    end
  end

  // lanes
  logic [3:0][5:0]       err_y;
  logic [3:0][5:0]       err_c;
  logic [3:0]            err_real;
  logic [3:0]            err_col_first;
  logic [3:0]            err_col_last;
  logic [3:0]            err_last;
  logic [3:0][4:0][11:0] above_next;

  for (genvar r = 0; r < 4; r++) begin : g_lane
    dof_dither_lane #(
      .LANE (r)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .clear         (frame_start),
      .adv           (in_adv),
      .dither_en     (dither_en),
      .in_real       (in_real[r]),
      .in_x          (in_x[r]),
      .in_group      (in_group[r]),
      .in_last       (in_last[r]),
      .in_col_first  (col_first[r]),
      .in_col_left   (col_left[r]),
      .in_col_last   (col_last[r]),
      .in_col_end_y  (col_end_y[r]),
      .in_col_end_c  (col_end_c[r]),
      .in_luma       (in_luma[r]),
      .in_chroma     (in_chroma[r]),
      .above_next    (above_next[r]),
      .err_y         (err_y[r]),
      .err_c         (err_c[r]),
      .err_real      (err_real[r]),
      .err_col_first (err_col_first[r]),
      .err_col_last  (err_col_last[r]),
      .err_last      (err_last[r]),
      .out_valid     (out_valid[r]),
      .out_x         (out_x[r]),
      .out_row       (out_row[r]),
      .out_luma      (out_luma[r]),
      .out_chroma    (out_chroma[r])
    );
  end

  // Lanes 1 to 3 keep the row above at x - 1 to x + 2, taken from the lane before after its loop.
  for (genvar r = 1; r < 4; r++) begin : g_window
    logic [3:0][11:0] window;

    assign above_next[r] = {err_c[r-1], err_y[r-1], window};

    always_ff @(posedge clk) begin
      if (in_adv) window <= above_next[r][4:1];
    end
  end

  // lane 0 reads the last row of the previous group from the error line
  dof_err_line u_err_line (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (frame_start),
    .adv          (in_adv),
    .dither_en    (dither_en),
    .last_tile    (last_tile),
    .rd_real      (in_real[0]),
    .rd_col_end   (col_end_y[0]),
    .rd_first     (in_first[0]),
    .rd_group     (in_group[0]),
    .above_next   (above_next[0]),
    .wr_real      (err_real[3]),
    .wr_col_first (err_col_first[3]),
    .wr_col_last  (err_col_last[3]),
    .wr_last      (err_last[3]),
    .wr_group     (out_row[3][12:2]),
    .wr_err       ({err_c[3], err_y[3]})
  );

  logic unused_inputs;

  assign unused_inputs = ^{cfg, in_first[3:1], in_last[2:0], err_col_first[2:0], err_col_last[2:0], err_last[2:0],
                           err_real[2:0]};

  // Every lane below the first must find the lane above five columns ahead in the same group, or
  // past the end of the row. Its window entries carry the source position, so that every term it
  // adds can be checked.
  logic [13:0] crop_width;

  assign crop_width = {1'b0, last_tile + 8'd1, 5'd0};

  for (genvar r = 1; r < 4; r++) begin : g_check
    logic [4:0]       tag_real;
    logic [4:0][12:0] tag_x;
    logic [4:0][10:0] tag_group;
    logic [13:0]      x;

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_real <= '0;
      end else if (in_adv) begin
        tag_real  <= {err_real[r-1], tag_real[4:1]};
        tag_x     <= {out_x[r-1], tag_x[4:1]};
        tag_group <= {out_row[r-1][12:2], tag_group[4:1]};
      end
    end

    assign x = 14'(in_x[r]);

    a_ahead: assert property (@(posedge clk) disable iff (rst)
      (in_adv && in_real[r] && x + 14'd5 < crop_width) |->
        in_real[r-1] && in_group[r-1] == in_group[r] && in_x[r-1] == in_x[r] + 13'd5);

    for (genvar j = 0; j < 5; j++) begin : g_entry
      a_window: assert property (@(posedge clk) disable iff (rst)
        (in_adv && in_real[r] && x + 14'(j) >= 14'd2 && x + 14'(j) < crop_width + 14'd2) |->
          tag_real[j] && tag_group[j] == in_group[r] && 14'(tag_x[j]) + 14'd2 == x + 14'(j));
    end
  end

endmodule
