// Chroma line buffers
module dof_line_buf
  import dof_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             frame_start,

  input  logic             in_valid,
  input  logic             in_main,
  input  logic             in_empty,
  input  logic [12:0]      in_x,
  input  logic [10:0]      in_group,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_top,
  input  logic             in_bottom,
  input  logic [3:0][9:0]  in_luma,
  input  logic [1:0][9:0]  in_chroma,

  output logic             out_adv,
  output logic             out_real,
  output logic [12:0]      out_x,
  output logic [10:0]      out_group,
  output logic             out_first,
  output logic             out_last,
  output logic [3:0][9:0]  out_luma,
  output logic [4:0][9:0]  out_rows
);

  localparam int WORD_SAMPLES = 24;
  localparam int LINE_WORDS   = 80;

  typedef logic [WORD_SAMPLES-1:0][9:0] word_t;

  // Latch the crop width limits
  logic [12:0] width_m1;
  logic [12:0] width_m24;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width_m1  <= {cfg.crop_w32, 5'd0} - 13'd1;
      width_m24 <= {cfg.crop_w32, 5'd0} - 13'd24;
    end
  end

  // Word position and slot rotation
  // The slot register names the line slot of row 2t-1 and steps back by one
  // slot every step, as rows 2t+2 and 2t+3 replace rows 2t-1 and 2t.

  logic        data_col;
  logic [4:0]  pos;
  logic [8:0]  word;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic        row_end;
  logic        word_start;
  logic        word_end;
  logic        last_word;
  logic        store;

  assign data_col   = in_valid && !in_empty;
  assign row_end    = (in_x == width_m1);
  assign word_start = (pos == 5'd0);
  assign word_end   = (pos == 5'(WORD_SAMPLES - 1)) || row_end;
  assign last_word  = (in_x >= width_m24);
  assign slot_next  = (slot == 2'd0) ? 2'd2 : slot - 2'd1;

  // The rows of the last main step are never read, so they are not stored.
  assign store = !(in_main && in_last);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      pos  <= 5'd0;
      word <= 9'd0;
      slot <= (cfg.crop_y4 == '0) ? 2'd1 : 2'd2;
    end else if (data_col) begin
      if (row_end) begin
        pos  <= 5'd0;
        word <= 9'd0;
        slot <= slot_next;
      end else if (word_end) begin
        pos  <= 5'd0;
        word <= word + 9'd1;
      end else begin
        pos  <= pos + 5'd1;
      end
    end
  end

  // Write-back of rows 2t+2 and 2t+3

  word_t       gather_low;
  word_t       gather_high;
  word_t       hold_high;
  logic [1:0]  write_left;
  logic [8:0]  write_word;
  logic [1:0]  write_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_SAMPLES; i++) begin
      if (data_col && store && (pos == 5'(i))) begin
        gather_low[i]  <= in_chroma[0];
        gather_high[i] <= in_chroma[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_left <= 2'd0;
    end else if (data_col && store && word_end) begin
      write_left <= 2'd2;
    end else if (write_left != 2'd0) begin
      write_left <= write_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_col && store && word_end) begin
      write_word <= word;
      write_slot <= slot;
    end
  end

  // Copy the high row while the low row is written, because the next column
  // may already refill the gather registers.
  always_ff @(posedge clk) begin
    if (write_left == 2'd2) hold_high <= gather_high;
  end

  // Prefetch of the next word

  logic        fetch_req;
  logic [8:0]  fetch_req_word;
  logic [1:0]  fetch_req_slot;
  logic [1:0]  fetch_left;
  logic [8:0]  fetch_word;
  logic [1:0]  fetch_slot;
  logic        do_write;
  logic        do_read;

  // Request the next word in read order
  always_comb begin
    fetch_req      = 1'b0;
    fetch_req_word = word + 9'd1;
    fetch_req_slot = slot;
    if (data_col && word_start) begin
      if (!last_word) begin
        fetch_req = in_main;
      end else begin
        fetch_req      = in_main ? !in_last : (in_group == '1);
        fetch_req_word = 9'd0;
        fetch_req_slot = slot_next;
      end
    end
  end

  assign do_write = (write_left != 2'd0);
  assign do_read  = (fetch_left != 2'd0) && !do_write;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      fetch_left <= 2'd0;
    end else if (fetch_req) begin
      fetch_left <= 2'd3;
    end else if (do_read) begin
      fetch_left <= fetch_left - 2'd1;
    end
  end

  // Step the slot from row 2t-1 to row 2t+1
  always_ff @(posedge clk) begin
    if (fetch_req) begin
      fetch_word <= fetch_req_word;
      fetch_slot <= fetch_req_slot;
    end else if (do_read) begin
      fetch_slot <= (fetch_slot == 2'd2) ? 2'd0 : fetch_slot + 2'd1;
    end
  end

  // Macros

  logic [1:0]  access_slot;
  logic [8:0]  access_word;
  logic [7:0]  addr;
  logic [7:0]  slot_base;
  logic [255:0] wdata;
  logic [3:0]  ce;
  logic [3:0][255:0] rdata;

  assign access_slot = do_write ? ((write_left == 2'd2) ? write_slot :
                                   ((write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1))
                                : fetch_slot;
  assign access_word = do_write ? write_word : fetch_word;
  assign slot_base   = (access_slot == 2'd0) ? 8'd0 :
                       (access_slot == 2'd1) ? 8'(LINE_WORDS) : 8'(2 * LINE_WORDS);
  assign addr        = slot_base + {1'b0, access_word[8:2]};
  assign wdata       = {16'd0, (write_left == 2'd2) ? gather_low : hold_high};

  // Hold every enable low in reset, since the access counters come up at random.
  for (genvar m = 0; m < 4; m++) begin : g_line
    assign ce[m] = !rst && (do_write || do_read) && (access_word[1:0] == 2'(m));
  end

  dof_sram_256x256 u_line0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (do_write),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata[0])
  );

  dof_sram_256x256 u_line1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (do_write),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata[1])
  );

  dof_sram_256x256 u_line2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[2]),
    .we      (do_write),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata[2])
  );

  dof_sram_256x256 u_line3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[3]),
    .we      (do_write),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata[3])
  );

  // Capture read data

  logic        read_back;
  logic [1:0]  read_row;
  logic [1:0]  read_macro;
  logic [1:0]  fetch_row;
  word_t       next_word [3];
  word_t       cur_word  [3];
  logic [2:0]  next_full;

  assign fetch_row = 2'd3 - fetch_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_back <= 1'b0;
    end else begin
      read_back <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_row   <= fetch_row;
      read_macro <= fetch_word[1:0];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_next
    always_ff @(posedge clk) begin
      if (read_back && (read_row == 2'(k))) next_word[k] <= rdata[read_macro][239:0];
    end
  end

  // Move the next word in at its first column
  logic advance;
  assign advance = data_col && in_main && word_start;

  for (genvar k = 0; k < 3; k++) begin : g_cur
    always_ff @(posedge clk) begin
      if (advance) cur_word[k] <= next_word[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      next_full <= 3'b000;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (read_back && (read_row == 2'(k))) begin
          next_full[k] <= 1'b1;
        end else if (advance) begin
          next_full[k] <= 1'b0;
        end
      end
    end
  end

  // Select samples and replicate edge rows

  logic [2:0][9:0] line_sample;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      line_sample[k] = next_word[k][0];
      for (int i = 1; i < WORD_SAMPLES; i++) begin
        if (pos == 5'(i)) line_sample[k] = cur_word[k][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_adv  <= 1'b0;
      out_real <= 1'b0;
    end else begin
      out_adv  <= in_valid && (in_main || in_empty);
      out_real <= in_valid && in_main;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (in_main || in_empty)) begin
      out_x     <= in_x;
      out_group <= in_group;
      out_first <= in_first;
      out_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_main) begin
      out_luma    <= in_luma;
      out_rows[0] <= in_top ? line_sample[1] : line_sample[0];
      out_rows[1] <= line_sample[1];
      out_rows[2] <= line_sample[2];
      out_rows[3] <= in_bottom ? line_sample[2] : in_chroma[0];
      out_rows[4] <= in_bottom ? line_sample[2] : in_chroma[1];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (advance) begin
        assert (next_full == 3'b111) else $error("line word not prefetched before its column");
      end
      if (fetch_req) begin
        assert (fetch_left == 2'd0) else $error("line prefetch overlaps earlier access");
      end
      if (data_col && store && word_end) begin
        assert (write_left == 2'd0) else $error("line write-back overlaps earlier write");
      end
    end
  end
`endif

endmodule
