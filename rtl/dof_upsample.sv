// Vertical chroma filter
module dof_upsample
  import dof_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             in_adv,
  input  logic             in_real,
  input  logic [12:0]      in_x,
  input  logic [10:0]      in_group,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [3:0][9:0]  in_luma,
  input  logic [4:0][9:0]  in_rows,

  output logic             out_adv,
  output logic             out_real,
  output logic [12:0]      out_x,
  output logic [10:0]      out_group,
  output logic             out_first,
  output logic             out_last,
  output logic [3:0][9:0]  out_luma,
  output logic [3:0][9:0]  out_chroma
);

  localparam int STAGES = 4;

  // With fewer taps the ones nearest the output position stay.
  localparam int TAP_LO = (TAPS == 2) ? 1 : 0;
  localparam int TAP_HI = (TAPS == 4) ? 3 : 2;

  // Delay strobes and side data

  logic [STAGES-1:0] adv;
  logic [STAGES-1:0] real_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      adv      <= '0;
      real_col <= '0;
    end else begin
      adv      <= {adv[STAGES-2:0], in_adv};
      real_col <= {real_col[STAGES-2:0], in_adv && in_real};
    end
  end

  logic [STAGES-1:0][12:0]     side_x;
  logic [STAGES-1:0][10:0]     side_group;
  logic [STAGES-1:0]           side_first;
  logic [STAGES-1:0]           side_last;
  logic [STAGES-1:0][3:0][9:0] side_luma;

  always_ff @(posedge clk) begin
    if (in_adv) begin
      side_x[0]     <= in_x;
      side_group[0] <= in_group;
      side_first[0] <= in_first;
      side_last[0]  <= in_last;
      side_luma[0]  <= in_luma;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (adv[s-1]) begin
        side_x[s]     <= side_x[s-1];
        side_group[s] <= side_group[s-1];
        side_first[s] <= side_first[s-1];
        side_last[s]  <= side_last[s-1];
        side_luma[s]  <= side_luma[s-1];
      end
    end
  end

  // Keep a local copy of the coefficients, because the active configuration lives at the far side of the
  // block and the multiplies need the whole cycle. It settles long before the first column arrives.
  logic [1:0][3:0][7:0] coef_q;

  always_ff @(posedge clk) begin
    coef_q <= cfg.coef;
  end

  // Lanes

  logic [3:0][9:0] chroma;

  for (genvar r = 0; r < 4; r++) begin : g_lane
    localparam int PHASE = r % 2;
    localparam int ROW0  = r / 2;

    logic signed [12:0] part_hi [TAP_LO:TAP_HI];
    logic signed [12:0] part_lo [TAP_LO:TAP_HI];
    logic signed [19:6] acc;
    logic signed [19:0] acc_next;
    logic [9:0]         chroma_next;

    // Multiply each kept tap in two halves of the sample, five bits each, so that a multiply fits the cycle
    // beside the wire from the line buffers; the halves are joined in the pair sums.
    for (genvar k = TAP_LO; k <= TAP_HI; k++) begin : g_tap
      logic signed [7:0]  coef;
      logic signed [5:0]  sample_hi;
      logic signed [5:0]  sample_lo;
      logic signed [12:0] part_hi_next;
      logic signed [12:0] part_lo_next;

      assign coef         = coef_q[PHASE][k];
      assign sample_hi    = {1'b0, in_rows[ROW0 + k][9:5]};
      assign sample_lo    = {1'b0, in_rows[ROW0 + k][4:0]};
      assign part_hi_next = coef * sample_hi;
      assign part_lo_next = coef * sample_lo;

      always_ff @(posedge clk) begin
        if (in_adv && in_real) begin
          part_hi[k] <= part_hi_next;
          part_lo[k] <= part_lo_next;
        end
      end
    end

    // Add the products in pairs, with the rounding constant in the first pair
    logic signed [19:0] pair_lo;
    logic signed [19:0] pair_hi;
    logic signed [19:0] pair_lo_next;
    logic signed [19:0] pair_hi_next;

    always_comb begin
      logic signed [19:0] high;
      logic signed [19:0] low;
      pair_lo_next = 20'sd32;
      pair_hi_next = 20'sd0;
      for (int k = TAP_LO; k <= TAP_HI; k++) begin
        high = 20'(part_hi[k]);
        low  = 20'(part_lo[k]);
        if (k < TAP_LO + 2)
          pair_lo_next = pair_lo_next + (high <<< 5) + low;
        else
          pair_hi_next = pair_hi_next + (high <<< 5) + low;
      end
    end

    always_ff @(posedge clk) begin
      if (real_col[0]) begin
        pair_lo <= pair_lo_next;
        pair_hi <= pair_hi_next;
      end
    end

    // Add the pairs
    assign acc_next = pair_lo + pair_hi;

    always_ff @(posedge clk) begin
      if (real_col[1]) acc <= acc_next[19:6];
    end

    // Shift and clamp to 10 bits
    always_comb begin
      if (acc[19]) begin
        chroma_next = 10'd0;
      end else if (acc[18:16] != 3'd0) begin
        chroma_next = 10'd1023;
      end else begin
        chroma_next = acc[15:6];
      end
    end

    always_ff @(posedge clk) begin
      if (real_col[2]) chroma[r] <= chroma_next;
    end
  end

  assign out_adv    = adv[STAGES-1];
  assign out_real   = real_col[STAGES-1];
  assign out_x      = side_x[STAGES-1];
  assign out_group  = side_group[STAGES-1];
  assign out_first  = side_first[STAGES-1];
  assign out_last   = side_last[STAGES-1];
  assign out_luma   = side_luma[STAGES-1];
  assign out_chroma = chroma;

endmodule
