// Floyd-Steinberg lane
module dof_dither_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             adv,
  input  logic             dither_en,

  input  logic             in_real,
  input  logic [12:0]      in_x,
  input  logic [10:0]      in_group,
  input  logic             in_last,
  input  logic             in_col_first,
  input  logic             in_col_left,
  input  logic             in_col_last,
  input  logic             in_col_end_y,
  input  logic             in_col_end_c,
  input  logic [9:0]       in_luma,
  input  logic [9:0]       in_chroma,
  input  logic [4:0][11:0] above_next,

  output logic [5:0]       err_y,
  output logic [5:0]       err_c,
  output logic             err_real,
  output logic             err_col_first,
  output logic             err_col_last,
  output logic             err_last,

  output logic             out_valid,
  output logic [12:0]      out_x,
  output logic [12:0]      out_row,
  output logic [7:0]       out_luma,
  output logic [7:0]       out_chroma
);

  // Loop operands, prepared one column ahead. The sum t = 16 v + E + 32 is split at bit 10: the
  // loop adds 7 e to the low part and picks the clamp flags and quotient bits that were formed
  // for a carry of -1, 0 and +1 into the high part.
  typedef struct packed {
    logic [9:0] low;        // t - 7 e, bits 9:0
    logic [9:0] low_under;  // t - 7 e - 24, bits 9:0
    logic [9:0] low_over;   // t - 7 e + 40, bits 9:0
    logic [2:0] under;      // t < 0 for carry -1, 0, +1
    logic [2:0] over;       // t >= 16384 for carry -1, 0, +1
    logic [2:0][3:0] q_high;
  } pre_t;

  // The high part of t is v[9:6] plus a carry of -1, 0 or +1 out of the low part, so its flags for
  // every total carry are formed from v alone, beside the adder.
  function automatic pre_t prepare(input logic [9:0] sample, input logic signed [9:0] rest);
    logic signed [11:0] low;
    logic [1:0]         carry;
    logic [4:0][5:0]    high;
    pre_t               p;

    low         = $signed({2'b00, sample[5:0], 4'b0000}) + 12'(rest) + 12'sd32;
    p.low       = low[9:0];
    p.low_under = 10'($signed({2'b00, sample[5:0], 4'b0000}) + 12'(rest) + 12'sd8);
    p.low_over  = 10'($signed({2'b00, sample[5:0], 4'b0000}) + 12'(rest) + 12'sd72);

    // high part for an added carry of -2 to +2
    for (int k = 0; k < 5; k++) high[k] = {2'b00, sample[9:6]} + 6'(k) - 6'd2;

    // carry out of the low part: 0 for -1, 1 for 0, 2 for +1
    carry = low[11] ? 2'd0 : (low[10] ? 2'd2 : 2'd1);
    for (int d = 0; d < 3; d++) begin
      p.under[d]  = high[3'(carry) + 3'(d)][5];
      p.over[d]   = ~high[3'(carry) + 3'(d)][5] & high[3'(carry) + 3'(d)][4];
      p.q_high[d] = high[3'(carry) + 3'(d)][3:0];
    end
    return p;
  endfunction

  // loop arithmetic
  function automatic logic [13:0] resolve(input pre_t p, input logic signed [5:0] err_prev);
    logic signed [11:0] seven;
    logic [11:0]        sum;
    logic [5:0]         sum_under;
    logic [5:0]         sum_over;
    logic [1:0]         carry;
    logic               under;
    logic               over;
    logic [3:0]         q_high;
    logic signed [5:0]  err_mid;
    logic signed [5:0]  err;
    logic [7:0]         q;

    seven     = 12'(err_prev) * 12'sd7;
    sum       = {2'b00, p.low} + seven;
    sum_under = 6'((p.low_under + seven[9:0]) >> 4);
    sum_over  = 6'((p.low_over + seven[9:0]) >> 4);

    // pick the high part
    carry  = sum[11] ? 2'd0 : (sum[10] ? 2'd2 : 2'd1);
    under  = p.under[carry];
    over   = p.over[carry];
    q_high = p.q_high[carry];

    // Without a clamp the remainder is t[5:0] - 32, so the error needs no add.
    if (sum[5:0] < 6'd8)       err_mid = -6'sd2;
    else if (sum[5:0] < 6'd24) err_mid = -6'sd1;
    else if (sum[5:0] < 6'd40) err_mid = 6'sd0;
    else if (sum[5:0] < 6'd56) err_mid = 6'sd1;
    else                       err_mid = 6'sd2;

    // Clamped cases stay inside 10 bits over the whole input range, so the lower clamp of e
    // never acts and the upper one is bit 9 alone.
    if (under) begin
      err = sum_under;
      q   = 8'd0;
    end else if (over) begin
      err = sum_over[5] ? 6'sd31 : {1'b0, sum_over[4:0]};
      q   = 8'd255;
    end else begin
      err = err_mid;
      q   = {q_high, sum[9:6]};
    end
    return {err, q};
  endfunction

  // Row-above terms of the next column, summed a column ahead. Only the terms inside the crop count:
  // at a row start the far neighbour is left out and at the row end the near one. The three sums
  // are formed side by side, so the position compares do not lengthen the adders.
  function automatic logic [2:0][9:0] above_sums(input logic signed [5:0] near, input logic signed [5:0] mid,
                                                 input logic signed [5:0] far);
    logic [2:0][9:0] sums;
    sums[0] = 10'(10'(near) * 10'sd3 + 10'(mid) * 10'sd5 + 10'(far));
    sums[1] = 10'(10'(mid) * 10'sd5 + 10'(far));
    sums[2] = 10'(10'(near) * 10'sd3 + 10'(mid) * 10'sd5);
    return sums;
  endfunction

  logic [2:0][9:0] sums_y;
  logic [2:0][9:0] sums_c;
  logic [9:0]      rest_y;
  logic [9:0]      rest_c;
  logic            row_on;

  assign sums_y = above_sums(above_next[3][5:0], above_next[2][5:0], above_next[1][5:0]);
  assign sums_c = above_sums(above_next[4][11:6], above_next[2][11:6], above_next[0][11:6]);
  assign row_on = in_real & ~in_col_last;

  // Lane 0 sees no column before the first of a frame, so the sums start from zero.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rest_y <= 10'd0;
      rest_c <= 10'd0;
    end else if (adv) begin
      rest_y <= !row_on ? sums_y[2] : (in_col_end_y ? sums_y[1] : sums_y[0]);
      rest_c <= (!row_on || in_col_first) ? sums_c[2] : (in_col_end_c ? sums_c[1] : sums_c[0]);
    end
  end

  // precompute stage
  pre_t pre_y;
  pre_t pre_c;
  logic first_y;
  logic first_c;
  logic stage_real;
  logic stage_col_first;
  logic stage_col_last;
  logic stage_last;
  logic [12:0] stage_x;
  logic [10:0] stage_group;

  always_ff @(posedge clk) begin
    if (adv) begin
      pre_y           <= prepare(in_luma, rest_y);
      pre_c           <= prepare(in_chroma, rest_c);
      first_y         <= in_col_first;
      first_c         <= in_col_left;
      stage_col_first <= in_col_first;
      stage_col_last  <= in_col_last;
      stage_last      <= in_last;
      stage_x         <= in_x;
      stage_group     <= in_group;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) stage_real <= 1'b0;
    else if (adv) stage_real <= in_real;
  end

  // error loop, one column for Y and two for C
  logic [5:0]  err_c_prev;
  logic [13:0] result_y;
  logic [13:0] result_c;

  assign result_y = resolve(pre_y, first_y ? 6'sd0 : err_y);
  assign result_c = resolve(pre_c, first_c ? 6'sd0 : err_c_prev);

  always_ff @(posedge clk) begin
    if (adv) begin
      err_y         <= dither_en ? result_y[13:8] : 6'd0;
      err_c         <= dither_en ? result_c[13:8] : 6'd0;
      err_c_prev    <= err_c;
      err_col_first <= stage_col_first;
      err_col_last  <= stage_col_last;
      err_last      <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      err_real  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (adv) err_real <= stage_real;
      out_valid <= adv & stage_real;
    end
  end

  // output pixel
  always_ff @(posedge clk) begin
    if (adv && stage_real) begin
      out_x      <= stage_x;
      out_row    <= {stage_group, 2'(LANE)};
      out_luma   <= result_y[7:0];
      out_chroma <= result_c[7:0];
    end
  end

endmodule
