// Tile fetch
module dof_fetch
  import dof_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  cfg_t             cfg,
  input  logic             frame_start,

  output logic             arvalid,
  input  logic             arready,
  output logic [39:0]      araddr,
  output logic [3:0]       arid,
  output logic [7:0]       arlen,
  output logic [2:0]       arsize,
  output logic [1:0]       arburst,
  input  logic             rvalid,
  output logic             rready,
  input  logic [255:0]     rdata,
  input  logic [3:0]       rid,
  input  logic [1:0]       rresp,

  output logic [3:0]       luma_we,
  output logic [3:0][7:0]  luma_waddr,
  output logic [3:0][39:0] luma_wdata,
  output logic [1:0]       chroma_we,
  output logic [1:0][7:0]  chroma_waddr,
  output logic [1:0][39:0] chroma_wdata,
  input  logic             wr_block,

  output logic [4:0]       slot_filled,
  input  logic             slot_release,
  output logic             fetch_done,
  output logic             rd_error
);

  localparam int QUEUE_DEPTH = 6;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP,
    S_BASE_LO,
    S_BASE_HI,
    S_MUL_LO,
    S_MUL_HI,
    S_STEP,
    S_WAIT,
    S_ISSUE_Y,
    S_ISSUE_C,
    S_NEXT,
    S_NEXT_HI,
    S_ADV_LO,
    S_ADV_HI,
    S_DONE
  } state_t;

  state_t state;

  // Latch frame constants
  logic signed [11:0] t0;
  logic signed [11:0] t_last;
  logic signed [11:0] t_chroma_last;
  logic [7:0]         k_first;
  logic [7:0]         k_last;

  logic [13:0] crop_right;
  assign crop_right = {1'b0, cfg.crop_x2, 1'b0} + {1'b0, cfg.crop_w32, 5'b0} - 14'd1;

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      t0            <= {1'b0, cfg.crop_y4};
      t_last        <= {1'b0, cfg.crop_y4} + {1'b0, cfg.crop_h4} - 12'sd1;
      t_chroma_last <= {1'b0, cfg.src_rows4} - 12'sd2;
      k_first       <= {1'b0, cfg.crop_x2[11:5]};
      k_last        <= crop_right[13:6];
    end
  end

  // Form row addresses in tiles (512 bytes luma, 256 chroma) at column k0.
  // Every add is split over two cycles with the carry registered, to keep a
  // 32-bit carry chain out of one cycle. The first rows are the base plus k0,
  // then an 11-step shift-and-add of the stride.
  logic [30:0] row_y;
  logic [31:0] row_c;
  logic [30:0] add_y;
  logic [31:0] add_c;
  logic [10:0] mul_y;
  logic [10:0] mul_c;
  logic        carry_y;
  logic        carry_c;
  logic [3:0]  mul_steps;
  logic        luma_on;
  logic        chroma_on;
  logic        add_y_on;
  logic        add_c_on;

  logic [10:0] u_first;
  assign u_first = (cfg.crop_y4 == 11'd0) ? 11'd0 : cfg.crop_y4 - 11'd1;

  always_comb begin
    case (state)
      S_BASE_LO, S_BASE_HI: begin
        add_y_on = 1'b1;
        add_c_on = 1'b1;
      end
      S_MUL_LO, S_MUL_HI: begin
        add_y_on = mul_y[0];
        add_c_on = mul_c[0];
      end
      default: begin
        add_y_on = luma_on;
        add_c_on = 1'b1;
      end
    endcase
  end

  logic [30:0] addend_y;
  logic [31:0] addend_c;
  assign addend_y = add_y_on ? add_y : '0;
  assign addend_c = add_c_on ? add_c : '0;

  always_ff @(posedge clk) begin
    case (state)
      S_SETUP: begin
        row_y     <= cfg.y_base;
        row_c     <= cfg.c_base;
        add_y     <= {24'b0, cfg.crop_x2[11:5]};
        add_c     <= {25'b0, cfg.crop_x2[11:5]};
        mul_y     <= cfg.crop_y4;
        mul_c     <= u_first;
        mul_steps <= 4'd10;
      end
      S_BASE_LO, S_MUL_LO, S_ADV_LO: begin
        {carry_y, row_y[15:0]} <= {1'b0, row_y[15:0]} + {1'b0, addend_y[15:0]};
        {carry_c, row_c[15:0]} <= {1'b0, row_c[15:0]} + {1'b0, addend_c[15:0]};
      end
      S_MUL_HI: begin
        row_y[30:16] <= row_y[30:16] + addend_y[30:16] + 15'(carry_y);
        row_c[31:16] <= row_c[31:16] + addend_c[31:16] + 16'(carry_c);
        mul_y        <= mul_y >> 1;
        mul_c        <= mul_c >> 1;
        mul_steps    <= mul_steps - 4'd1;
        if (mul_steps == 4'd0) begin
          add_y <= {8'b0, cfg.y_stride};
          add_c <= {8'b0, cfg.c_stride};
        end else begin
          add_y <= add_y << 1;
          add_c <= add_c << 1;
        end
      end
      S_BASE_HI: begin
        row_y[30:16] <= row_y[30:16] + addend_y[30:16] + 15'(carry_y);
        row_c[31:16] <= row_c[31:16] + addend_c[31:16] + 16'(carry_c);
        add_y        <= {8'b0, cfg.y_stride};
        add_c        <= {8'b0, cfg.c_stride};
      end
      S_ADV_HI: begin
        row_y[30:16] <= row_y[30:16] + addend_y[30:16] + 15'(carry_y);
        row_c[31:16] <= row_c[31:16] + addend_c[31:16] + 16'(carry_c);
      end
      default: ;
    endcase
  end

  // Count slots
  logic [4:0]  slots_issued;
  logic [4:0]  slots_released;
  logic [4:0]  slots_inflight;
  logic [3:0]  slot;
  logic [3:0]  slot_issue;
  logic        slot_room;

  assign slots_inflight = slots_issued - slots_released;
  assign slot_room      = ~slots_inflight[4];
  assign slot           = slots_issued[3:0];

  // Track bursts per ID
  logic [15:0][3:0] bursts_y;
  logic [15:0][3:0] bursts_c;
  logic [3:0]       bursts_y_wr;
  logic [3:0]       bursts_y_rd;
  logic [4:0]       bursts_y_count;
  logic [3:0]       bursts_c_wr;
  logic [3:0]       bursts_c_rd;
  logic [4:0]       bursts_c_count;
  logic             issue_y;
  logic             issue_c;
  logic             ar_free;

  assign ar_free = ~arvalid | arready;
  assign issue_y = (state == S_ISSUE_Y) & luma_on & ar_free & ~bursts_y_count[4];
  assign issue_c = (state == S_ISSUE_C) & chroma_on & ar_free & ~bursts_c_count[4];

  // Walk the tile sequence
  logic signed [11:0] step;
  logic [7:0]         column;
  logic [30:0]        tile_y;
  logic [31:0]        tile_c;
  logic               tile_carry_y;
  logic               tile_carry_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else if (frame_start) begin
      state <= S_SETUP;
    end else begin
      case (state)
        S_SETUP:   state <= S_BASE_LO;
        S_BASE_LO: state <= S_BASE_HI;
        S_BASE_HI: state <= S_MUL_LO;
        S_MUL_LO:  state <= S_MUL_HI;
        S_MUL_HI:  state <= (mul_steps == 4'd0) ? S_STEP : S_MUL_LO;
        S_STEP:    state <= S_WAIT;
        S_WAIT:    if (slot_room) state <= S_ISSUE_Y;
        S_ISSUE_Y: if (issue_y || !luma_on) state <= S_ISSUE_C;
        S_ISSUE_C: if (issue_c || !chroma_on) state <= S_NEXT;
        S_NEXT: begin
          if (column != k_last) state <= S_NEXT_HI;
          else if (step == t_last) state <= S_DONE;
          else state <= S_ADV_LO;
        end
        S_NEXT_HI: state <= S_WAIT;
        S_ADV_LO:  state <= S_ADV_HI;
        S_ADV_HI:  state <= S_STEP;
        default:   ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      S_SETUP: begin
        step <= (cfg.crop_y4 < 11'd2) ? -12'sd1 : $signed({1'b0, cfg.crop_y4} - 12'd2);
      end
      S_STEP: begin
        column    <= k_first;
        tile_y    <= row_y;
        tile_c    <= row_c;
        luma_on   <= (step >= t0);
        chroma_on <= (step <= t_chroma_last);
      end
      S_NEXT: begin
        column                      <= column + 8'd1;
        {tile_carry_y, tile_y[15:0]} <= {1'b0, tile_y[15:0]} + 17'd1;
        {tile_carry_c, tile_c[15:0]} <= {1'b0, tile_c[15:0]} + 17'd1;
      end
      S_NEXT_HI: begin
        tile_y[30:16] <= tile_y[30:16] + 15'(tile_carry_y);
        tile_c[31:16] <= tile_c[31:16] + 16'(tile_carry_c);
      end
      S_ADV_HI: begin
        step <= step + 12'sd1;
      end
      default: ;
    endcase
  end

  // Drive the read address
  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid <= 1'b0;
    end else if (issue_y || issue_c) begin
      arvalid <= 1'b1;
    end else if (arready) begin
      arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_y) begin
      araddr <= {tile_y, 9'b0};
      arid   <= 4'd0;
      arlen  <= 8'd15;
    end else if (issue_c) begin
      araddr <= {tile_c, 8'b0};
      arid   <= 4'd1;
      arlen  <= 8'd7;
    end
  end

  assign arsize  = 3'd5;
  assign arburst = 2'd1;

  // Register each beat, value bits only
  logic             beat_valid;
  logic             beat_chroma;
  logic             beat_error;
  logic [3:0][39:0] beat_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rvalid & rready;
    end
  end

  always_ff @(posedge clk) begin
    if (rvalid && rready) begin
      beat_chroma <= rid[0];
      beat_error  <= rresp[1];
      for (int s = 0; s < 16; s++) begin
        beat_words[s / 4][10 * (s % 4) +: 10] <= rdata[16 * s + 6 +: 10];
      end
    end
  end

  // Count beats per ID
  logic [3:0] beat_y;
  logic [2:0] beat_c;
  logic       push_y;
  logic       push_c;
  logic       last_y;
  logic       last_c;

  assign push_y = beat_valid & ~beat_chroma;
  assign push_c = beat_valid & beat_chroma;
  assign last_y = (beat_y == 4'd15);
  assign last_c = (beat_c == 3'd7);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      beat_y <= '0;
      beat_c <= '0;
    end else begin
      if (push_y) beat_y <= beat_y + 4'd1;
      if (push_c) beat_c <= beat_c + 3'd1;
    end
  end

  // Queue slot numbers of outstanding bursts
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      bursts_y_wr    <= '0;
      bursts_y_rd    <= '0;
      bursts_y_count <= '0;
      bursts_c_wr    <= '0;
      bursts_c_rd    <= '0;
      bursts_c_count <= '0;
    end else begin
      if (issue_y) bursts_y_wr <= bursts_y_wr + 4'd1;
      if (push_y && last_y) bursts_y_rd <= bursts_y_rd + 4'd1;
      bursts_y_count <= bursts_y_count + 5'(issue_y) - 5'(push_y && last_y);
      if (issue_c) bursts_c_wr <= bursts_c_wr + 4'd1;
      if (push_c && last_c) bursts_c_rd <= bursts_c_rd + 4'd1;
      bursts_c_count <= bursts_c_count + 5'(issue_c) - 5'(push_c && last_c);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (issue_y && bursts_y_wr == 4'(e)) bursts_y[e] <= slot_issue;
      if (issue_c && bursts_c_wr == 4'(e)) bursts_c[e] <= slot_issue;
    end
  end

  // Order the words by bank on entry. Luma word i of row r goes to bank
  // (r + i) mod 4, and chroma words 2h and 2h + 1 are written in cycle h.
  logic [3:0][39:0] entry_y;
  logic [3:0][39:0] entry_c;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      entry_y[m] = beat_words[2'(m - 32'(beat_y[3:2]))];
    end
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 2; m++) begin
        entry_c[2 * h + m] = beat_words[2 * h + (m ^ 32'(beat_c[2]))];
      end
    end
  end

  // Queue luma writes
  logic [QUEUE_DEPTH-1:0][3:0][39:0] queue_y_data;
  logic [QUEUE_DEPTH-1:0][3:0]       queue_y_slot;
  logic [QUEUE_DEPTH-1:0][3:0]       queue_y_beat;
  logic [QUEUE_DEPTH-1:0]            queue_y_last;
  logic [2:0]                        queue_y_wr;
  logic [2:0]                        queue_y_rd;
  logic [3:0]                        queue_y_count;
  logic                              pop_y;

  assign pop_y = (queue_y_count != 4'd0) & ~wr_block;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push_y && queue_y_wr == 3'(e)) begin
        queue_y_data[e] <= entry_y;
        queue_y_slot[e] <= bursts_y[bursts_y_rd];
        queue_y_beat[e] <= beat_y;
        queue_y_last[e] <= last_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      queue_y_wr    <= '0;
      queue_y_rd    <= '0;
      queue_y_count <= '0;
    end else begin
      if (push_y) queue_y_wr <= (queue_y_wr == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_y_wr + 3'd1;
      if (pop_y) queue_y_rd <= (queue_y_rd == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_y_rd + 3'd1;
      queue_y_count <= queue_y_count + 4'(push_y) - 4'(pop_y);
    end
  end

  logic [3:0] head_y_slot;
  logic [3:0] head_y_beat;

  assign head_y_slot = queue_y_slot[queue_y_rd];
  assign head_y_beat = queue_y_beat[queue_y_rd];

  for (genvar m = 0; m < 4; m++) begin : g_luma_write
    assign luma_we[m]    = (queue_y_count != 4'd0);
    assign luma_waddr[m] = {head_y_slot, head_y_beat[1:0], 2'(m - 32'(head_y_beat[3:2]))};
    assign luma_wdata[m] = queue_y_data[queue_y_rd][m];
  end

  // Queue chroma writes, two cycles an entry
  logic [QUEUE_DEPTH-1:0][3:0][39:0] queue_c_data;
  logic [QUEUE_DEPTH-1:0][3:0]       queue_c_slot;
  logic [QUEUE_DEPTH-1:0][2:0]       queue_c_beat;
  logic [QUEUE_DEPTH-1:0]            queue_c_last;
  logic [2:0]                        queue_c_wr;
  logic [2:0]                        queue_c_rd;
  logic [3:0]                        queue_c_count;
  logic                              queue_c_half;
  logic                              write_c;
  logic                              pop_c;

  assign write_c = (queue_c_count != 4'd0) & ~wr_block;
  assign pop_c   = write_c & queue_c_half;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push_c && queue_c_wr == 3'(e)) begin
        queue_c_data[e] <= entry_c;
        queue_c_slot[e] <= bursts_c[bursts_c_rd];
        queue_c_beat[e] <= beat_c;
        queue_c_last[e] <= last_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      queue_c_wr    <= '0;
      queue_c_rd    <= '0;
      queue_c_count <= '0;
      queue_c_half  <= 1'b0;
    end else begin
      if (push_c) queue_c_wr <= (queue_c_wr == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_c_wr + 3'd1;
      if (pop_c) queue_c_rd <= (queue_c_rd == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_c_rd + 3'd1;
      if (write_c) queue_c_half <= ~queue_c_half;
      queue_c_count <= queue_c_count + 4'(push_c) - 4'(pop_c);
    end
  end

  logic [3:0] head_c_slot;
  logic [2:0] head_c_beat;

  assign head_c_slot = queue_c_slot[queue_c_rd];
  assign head_c_beat = queue_c_beat[queue_c_rd];

  for (genvar m = 0; m < 2; m++) begin : g_chroma_write
    assign chroma_we[m]    = (queue_c_count != 4'd0);
    assign chroma_waddr[m] = {head_c_slot, head_c_beat[1:0], queue_c_half, 1'(m ^ 32'(head_c_beat[2]))};
    assign chroma_wdata[m] = queue_c_data[queue_c_rd][{queue_c_half, 1'(m)}];
  end

  // Keep room for three more beats in both queues: the registered beat, the
  // beat taken at this edge and the one taken at the next, before rready falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      rready <= 1'b0;
    end else begin
      rready <= (queue_y_count <= 4'(QUEUE_DEPTH - 3)) & (queue_c_count <= 4'(QUEUE_DEPTH - 3));
    end
  end

  // Mark slots open and tiles pending
  logic [15:0] slot_open;
  logic [15:0] slot_wait_y;
  logic [15:0] slot_wait_c;
  logic        open_slot;
  logic        done_y;
  logic        done_c;
  logic        slot_complete;

  assign open_slot     = (state == S_WAIT) & slot_room;
  assign done_y        = pop_y & queue_y_last[queue_y_rd];
  assign done_c        = pop_c & queue_c_last[queue_c_rd];
  assign slot_complete = slot_open[slot_filled[3:0]] & ~slot_wait_y[slot_filled[3:0]]
                       & ~slot_wait_c[slot_filled[3:0]];

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      slot_open   <= '0;
      slot_wait_y <= '0;
      slot_wait_c <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (open_slot && slot == 4'(e)) begin
          slot_open[e]   <= 1'b1;
          slot_wait_y[e] <= luma_on;
          slot_wait_c[e] <= chroma_on;
        end else begin
          if (slot_complete && slot_filled[3:0] == 4'(e)) slot_open[e] <= 1'b0;
          if (done_y && head_y_slot == 4'(e)) slot_wait_y[e] <= 1'b0;
          if (done_c && head_c_slot == 4'(e)) slot_wait_c[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_slot) slot_issue <= slot;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      slots_issued   <= '0;
      slots_released <= '0;
      slot_filled    <= '0;
    end else begin
      if (open_slot) slots_issued <= slots_issued + 5'd1;
      if (slot_release) slots_released <= slots_released + 5'd1;
      if (slot_complete) slot_filled <= slot_filled + 5'd1;
    end
  end

  // Report frame status
  logic done_q;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      done_q   <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      done_q <= (state == S_DONE) & ~arvalid & (slot_open == '0);
      if (beat_valid && beat_error) rd_error <= 1'b1;
    end
  end

  assign fetch_done = done_q & ~frame_start;

  // Collect unused inputs
  logic unused_inputs;
  assign unused_inputs = ^{cfg.src_tiles, cfg.dst_base, cfg.dst_stride, cfg.dither_en, cfg.coef,
                           rid[3:1], rresp[0], crop_right[5:0]};

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_y && queue_y_count == 4'(QUEUE_DEPTH))) else $error("luma write queue overflow");
      assert (!(push_c && queue_c_count == 4'(QUEUE_DEPTH))) else $error("chroma write queue overflow");
      assert (!(push_y && bursts_y_count == 5'd0)) else $error("luma beat without a burst");
      assert (!(push_c && bursts_c_count == 5'd0)) else $error("chroma beat without a burst");
      assert (!(slot_release && slots_inflight == 5'd0)) else $error("slot released before issue");
    end
  end
`endif

endmodule
