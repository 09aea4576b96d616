// Step and column sequencer
module dof_raster
  import dof_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             frame_start,

  input  logic [4:0]       slot_filled,
  output logic             slot_release,

  output logic             tb_rd_en,
  output logic [7:0]       tb_rd_group,
  input  logic             tb_rd_valid,
  input  logic [3:0][39:0] tb_rd_luma,
  input  logic [1:0][39:0] tb_rd_chroma,

  input  logic             seg_credit,

  output logic             col_valid,
  output logic             col_main,
  output logic             col_empty,
  output logic [12:0]      col_x,
  output logic [10:0]      col_group,
  output logic             col_first,
  output logic             col_last,
  output logic             col_top,
  output logic             col_bottom,
  output logic [3:0][9:0]  col_luma,
  output logic [1:0][9:0]  col_chroma
);

  localparam int CREDIT_BITS = $clog2(PACK_CREDITS + 2);

  // Latch the frame geometry
  logic [11:0] group_first;
  logic [11:0] group_last;
  logic        odd_pair;
  logic [12:0] width_m1;
  logic        crop_at_top;
  logic [11:0] step_last;
  logic [11:0] step_bottom;
  logic [5:0]  pad_cols;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] src_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] crop_width;
  assign crop_width = {cfg.crop_w32, 5'd0};
  assign src_end    = {1'b0, cfg.crop_x2, 1'b0} + {1'b0, crop_width} - 14'd1;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      group_first <= {1'b0, cfg.crop_x2[11:1]};
      group_last  <= src_end[13:2];
      odd_pair    <= cfg.crop_x2[0];
      width_m1    <= crop_width - 13'd1;
      crop_at_top <= (cfg.crop_y4 == '0);
      step_last   <= {1'b0, cfg.crop_h4} - 12'd1;
      step_bottom <= {1'b0, cfg.src_rows4} - {1'b0, cfg.crop_y4} - 12'd1;
      pad_cols    <= (crop_width < 13'(ROW_MIN_COLS)) ? 6'(13'(ROW_MIN_COLS) - crop_width) : 6'd0;
    end
  end

  // Tile buffer reads

  logic        rd_run;
  logic [11:0] rd_src_group;
  logic [4:0]  rd_slot;
  logic [11:0] rd_step;
  logic [1:0]  rd_gap;
  logic [1:0]  groups_held;
  logic        pop;

  logic [4:0]  slot_ahead;
  logic        slot_ready;
  logic        rd_go;
  logic        slot_end;
  logic        step_end_rd;

  assign slot_ahead  = slot_filled - rd_slot;
  assign slot_ready  = (slot_ahead != 5'd0) && (slot_ahead <= 5'd16);
  assign rd_go       = rd_run && (rd_gap == 2'd0) && (groups_held != 2'd2) && slot_ready;
  assign step_end_rd = (rd_src_group == group_last);
  assign slot_end    = step_end_rd || (rd_src_group[3:0] == 4'hf);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_run       <= 1'b0;
      rd_gap       <= 2'd0;
      tb_rd_en     <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      tb_rd_en     <= rd_go;
      slot_release <= rd_go && slot_end;

      if (frame_start) begin
        rd_run <= 1'b1;
        rd_gap <= 2'd0;
      end else begin
        if (rd_go) begin
          rd_gap <= 2'd3;
        end else if (rd_gap != 2'd0) begin
          rd_gap <= rd_gap - 2'd1;
        end
        if (rd_go && step_end_rd && (rd_step == step_last)) begin
          rd_run <= 1'b0;
        end
      end
    end
  end

  // Advance the source group, slot and step of the read side
  always_ff @(posedge clk) begin
    if (frame_start) begin
      rd_src_group <= {1'b0, cfg.crop_x2[11:1]};
      rd_slot      <= 5'd0;
      rd_step      <= (cfg.crop_y4 == '0) ? 12'hfff : 12'hffe;
    end else if (rd_go) begin
      if (slot_end) begin
        rd_slot <= rd_slot + 5'd1;
      end
      if (step_end_rd) begin
        rd_src_group <= group_first;
        rd_step      <= rd_step + 12'd1;
      end else begin
        rd_src_group <= rd_src_group + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go) tb_rd_group <= {rd_slot[3:0], rd_src_group[3:0]};
  end

  // Count groups read and not yet consumed
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      groups_held <= 2'd0;
    end else if (rd_go && !pop) begin
      groups_held <= groups_held + 2'd1;
    end else if (pop && !rd_go) begin
      groups_held <= groups_held - 2'd1;
    end
  end

  // Group queue, two entries

  logic [1:0][3:0][39:0] queue_luma;
  logic [1:0][1:0][39:0] queue_chroma;
  logic       queue_wr;
  logic       queue_rd;
  logic [1:0] queue_count;

  always_ff @(posedge clk) begin
    if (tb_rd_valid) begin
      queue_luma[queue_wr]   <= tb_rd_luma;
      queue_chroma[queue_wr] <= tb_rd_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      queue_wr    <= 1'b0;
      queue_rd    <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (tb_rd_valid) queue_wr <= ~queue_wr;
      if (pop) queue_rd <= ~queue_rd;
      if (tb_rd_valid && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !tb_rd_valid) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Column issue

  typedef enum logic [1:0] {
    IDLE,
    COLUMNS,
    PAD,
    FLUSH
  } phase_t;

  // Steps are counted as t - t0, so the prologue steps are negative.
  phase_t      phase;
  logic [12:0] x;
  logic [11:0] step;
  logic [5:0]  empty_left;
  logic [CREDIT_BITS-1:0] credits;

  logic        main_step;
  logic        last_step;
  logic        need_credit;
  logic        issue;
  logic        issue_empty;
  logic        row_end;
  logic [1:0]  sample;
  logic        take_credit;

  assign main_step   = ~step[11];
  assign last_step   = (step == step_last);
  assign need_credit = main_step && (x[4:0] == 5'd0);
  assign issue       = (phase == COLUMNS) && (queue_count != 2'd0) &&
                       (!need_credit || (credits != '0));
  assign issue_empty = (phase == PAD) || (phase == FLUSH);
  assign row_end     = (x == width_m1);
  assign sample      = x[1:0] + {odd_pair, 1'b0};
  assign pop         = issue && ((sample == 2'd3) || row_end);
  assign take_credit = issue && need_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase   <= IDLE;
      credits <= '0;
    end else if (frame_start) begin
      phase   <= COLUMNS;
      credits <= CREDIT_BITS'(PACK_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(take_credit) + CREDIT_BITS'(seg_credit);

      // Pad or flush at the end of a row
      if (issue && row_end) begin
        if (main_step && last_step) begin
          phase <= FLUSH;
        end else if (main_step && (pad_cols != 6'd0)) begin
          phase <= PAD;
        end
      end

      if (issue_empty && (empty_left == 6'd1)) begin
        phase <= (phase == FLUSH) ? IDLE : COLUMNS;
      end
    end
  end

  // Walk columns and steps
  always_ff @(posedge clk) begin
    if (frame_start) begin
      x    <= 13'd0;
      step <= (cfg.crop_y4 == '0) ? 12'hfff : 12'hffe;
    end else if (issue) begin
      if (row_end) begin
        x <= 13'd0;
        if (!last_step || !main_step) step <= step + 12'd1;
      end else begin
        x <= x + 13'd1;
      end
    end
  end

  // Count empty columns
  always_ff @(posedge clk) begin
    if (issue && row_end) begin
      empty_left <= last_step ? 6'(FLUSH_COLS) : pad_cols;
    end else if (issue_empty) begin
      empty_left <= empty_left - 6'd1;
    end
  end

  // Register the column
  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_main  <= 1'b0;
      col_empty <= 1'b0;
    end else begin
      col_valid <= issue || issue_empty;
      col_main  <= issue && main_step;
      col_empty <= issue_empty;
    end
  end

  // Empty columns keep the row group of the row before them.
  always_ff @(posedge clk) begin
    if (issue) begin
      col_x      <= x;
      col_group  <= step[10:0];
      col_first  <= (step == 12'd0);
      col_last   <= main_step && last_step;
      col_top    <= (step == 12'd0) && crop_at_top;
      col_bottom <= (step == step_bottom);
      for (int r = 0; r < 4; r++) begin
        col_luma[r] <= queue_luma[queue_rd][r][10*sample +: 10];
      end
      for (int r = 0; r < 2; r++) begin
        col_chroma[r] <= queue_chroma[queue_rd][r][10*sample +: 10];
      end
    end else if (issue_empty) begin
      col_x <= 13'd0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && tb_rd_valid) begin
      assert (queue_count != 2'd2 || pop) else $error("group queue overflow");
    end
  end
`endif

endmodule
