// Error line across row groups
module dof_err_line (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             adv,
  input  logic             dither_en,
  input  logic [7:0]       last_tile,

  // lane 0 at its input
  input  logic             rd_real,
  input  logic             rd_col_end,
  input  logic             rd_first,
  input  logic [10:0]      rd_group,
  output logic [4:0][11:0] above_next,

  // lane 3 after its loop
  input  logic             wr_real,
  input  logic             wr_col_first,
  input  logic             wr_col_last,
  input  logic             wr_last,
  input  logic [10:0]      wr_group,
  input  logic [11:0]      wr_err
);

  // writer: pack ten pixels, write the word as its last pixel arrives
  logic [9:0][11:0] pack;
  logic [3:0]       wr_slot;
  logic [1:0]       wr_bank;
  logic [7:0]       wr_addr;
  logic [3:0]       slot;
  logic [1:0]       bank;
  logic [7:0]       addr;
  logic             wr_take;
  logic             wr_go;
  logic [9:0][11:0] wr_word;

  assign wr_take = adv & wr_real & ~wr_last & dither_en;
  assign slot    = wr_col_first ? 4'd0 : wr_slot;
  assign bank    = wr_col_first ? 2'd0 : wr_bank;
  assign addr    = wr_col_first ? 8'd0 : wr_addr;
  assign wr_go   = wr_take & ((slot == 4'd9) | wr_col_last);

  always_comb begin
    for (int i = 0; i < 10; i++) wr_word[i] = (slot == 4'(i)) ? wr_err : pack[i];
  end

  for (genvar i = 0; i < 10; i++) begin : g_pack
    always_ff @(posedge clk) begin
      if (wr_take && slot == 4'(i)) pack[i] <= wr_err;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_slot <= 4'd0;
      wr_bank <= 2'd0;
      wr_addr <= 8'd0;
    end else if (wr_take) begin
      wr_slot <= wr_go ? 4'd0 : slot + 4'd1;
      wr_bank <= (wr_go && bank == 2'd2) ? 2'd0 : bank + 2'(wr_go);
      wr_addr <= addr + 8'(wr_go && bank == 2'd2);
    end
  end

  // reader: lane 0 window over the row above, a stream of the current word and the next word
  logic [3:0][11:0] window;
  logic             row_end;
  logic [9:0][11:0] stream;
  logic [3:0]       left;
  logic [9:0][11:0] next_word;
  logic             row_above;
  logic             fresh;
  logic             head_ready;
  logic             head_busy;
  logic             head_valid;
  logic             row_busy;
  logic [12:0]      next_px;
  logic [1:0]       next_bank;
  logic [7:0]       next_addr;
  logic             step;
  logic             load;
  logic             refill;
  logic             more;
  logic             ask_first;
  logic             ask_next;
  logic             ask_head;
  logic             req_valid;
  logic             req_head;
  logic [1:0]       req_bank;
  logic [7:0]       req_addr;
  logic             issue;
  logic             land;
  logic             land_head;
  logic [1:0]       land_bank;

  assign step      = adv & rd_real & ~row_end;
  assign load      = adv & ~(rd_real & ~row_end);
  assign refill    = step & (left == 4'd1);
  assign more      = next_px[12:5] <= last_tile;
  assign ask_first = step & fresh & row_above;
  assign ask_next  = refill & row_above & more;
  assign ask_head  = head_ready & ~head_busy & ~row_busy & ~req_valid;

  // Outside a row the window is loaded for the start of the next one on every column, so that the
  // last load before column 0 sees the word read from the previous group. The lane leaves out the
  // terms past the row end, so the window needs no mask there.
  always_comb begin
    if (step) above_next = {row_above ? stream[0] : 12'd0, window};
    else if (head_valid) above_next = {next_word[2], next_word[1], next_word[0], 24'd0};
    else above_next = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) window <= '0;
    else if (adv) window <= above_next[4:1];
  end

  // The row end is known from the column before, to keep the compare off the window path.
  always_ff @(posedge clk) begin
    if (rst || clear) row_end <= 1'b0;
    else if (adv) row_end <= rd_real & rd_col_end;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stream <= refill ? next_word : {12'd0, stream[9:1]};
      left   <= refill ? 4'd10 : left - 4'd1;
    end else if (load) begin
      stream <= {36'd0, next_word[9:3]};
      left   <= 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      row_above <= 1'b0;
      fresh     <= 1'b0;
    end else if (load) begin
      row_above <= head_valid;
      fresh     <= 1'b1;
    end else if (step) begin
      fresh <= 1'b0;
    end
  end

  // word position of the next read
  always_ff @(posedge clk) begin
    if (ask_first) begin
      next_px   <= 13'd20;
      next_bank <= 2'd2;
      next_addr <= 8'd0;
    end else if (ask_next) begin
      next_px   <= next_px + 13'd10;
      next_bank <= (next_bank == 2'd2) ? 2'd0 : next_bank + 2'd1;
      next_addr <= next_addr + 8'(next_bank == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      head_ready <= 1'b0;
      head_busy  <= 1'b0;
      head_valid <= 1'b0;
      row_busy   <= 1'b0;
      req_valid  <= 1'b0;
      land       <= 1'b0;
    end else begin
      if (wr_go && bank == 2'd0 && addr == 8'd0) head_ready <= 1'b1;
      else if (ask_head) head_ready <= 1'b0;

      if (ask_head) head_busy <= 1'b1;
      else if (ask_first) head_busy <= 1'b0;

      if (ask_first) head_valid <= 1'b0;
      else if (land && land_head) head_valid <= 1'b1;

      if (ask_first) row_busy <= 1'b1;
      else if (refill && row_above && !more) row_busy <= 1'b0;

      if (ask_first || ask_next || ask_head) req_valid <= 1'b1;
      else if (issue) req_valid <= 1'b0;

      land <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (ask_first) begin
      req_head <= 1'b0;
      req_bank <= 2'd1;
      req_addr <= 8'd0;
    end else if (ask_next) begin
      req_head <= 1'b0;
      req_bank <= next_bank;
      req_addr <= next_addr;
    end else if (ask_head) begin
      req_head <= 1'b1;
      req_bank <= 2'd0;
      req_addr <= 8'd0;
    end
  end

  // A write goes out in the cycle of its last pixel, so a read to the same bank waits a cycle.
  assign issue = req_valid & ~(wr_go & (bank == req_bank));

  always_ff @(posedge clk) begin
    if (issue) begin
      land_head <= req_head;
      land_bank <= req_bank;
    end
  end

  // banks
  logic [2:0]        bank_write;
  logic [2:0]        bank_read;
  logic [2:0][7:0]   bank_addr;
  logic [2:0][127:0] rdata;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bank_write[k] = wr_go & (bank == 2'(k));
      bank_read[k]  = issue & (req_bank == 2'(k));
      bank_addr[k]  = bank_write[k] ? addr : req_addr;
    end
  end

  dof_sram_256x128 u_err0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[0] | bank_read[0]),
    .we      (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   ({8'd0, wr_word}),
    .rdata   (rdata[0])
  );

  dof_sram_256x128 u_err1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[1] | bank_read[1]),
    .we      (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   ({8'd0, wr_word}),
    .rdata   (rdata[1])
  );

  dof_sram_256x128 u_err2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_write[2] | bank_read[2]),
    .we      (bank_write[2]),
    .addr    (bank_addr[2]),
    .wdata   ({8'd0, wr_word}),
    .rdata   (rdata[2])
  );

  // register the read word
  logic [127:0] land_word;
  logic         unused_land;

  always_comb begin
    case (land_bank)
      2'd1:    land_word = rdata[1];
      2'd2:    land_word = rdata[2];
      default: land_word = rdata[0];
    endcase
  end

  assign unused_land = ^land_word[127:120];

  always_ff @(posedge clk) begin
    if (land) next_word <= land_word[119:0];
  end

  // Track what the writer has done, so that every read can be checked against it.
  logic [10:0] check_wr_group;
  logic [9:0]  check_wr_count;
  logic [9:0]  check_wr_word;
  logic [9:0]  check_rd_word;
  logic [10:0] check_head_group;
  logic [9:0]  check_word;

  assign check_word = wr_col_first ? 10'd0 : check_wr_word;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      check_wr_group <= '1;
      check_wr_count <= '0;
      check_wr_word  <= '0;
    end else if (wr_take) begin
      check_wr_word <= check_word + 10'(wr_go);
      if (wr_go) begin
        check_wr_group <= wr_group;
        check_wr_count <= check_word + 10'd1;
      end
    end
    if (ask_first) check_rd_word <= 10'd2;
    else if (ask_next) check_rd_word <= check_rd_word + 10'd1;
    if (ask_head) check_head_group <= check_wr_group;
  end

  function automatic logic written(input logic [10:0] group, input logic [9:0] word);
    return (check_wr_group == group - 11'd1 && word < check_wr_count)
        || (check_wr_group == group && word >= check_wr_count);
  endfunction

  a_first_written: assert property (@(posedge clk) disable iff (rst)
    ask_first |-> written(rd_group, 10'd1));
  a_next_written: assert property (@(posedge clk) disable iff (rst)
    ask_next |-> written(rd_group, check_rd_word));
  a_head_loaded: assert property (@(posedge clk) disable iff (rst)
    (step && fresh) |-> row_above == (dither_en && !rd_first));
  a_head_group: assert property (@(posedge clk) disable iff (rst)
    (step && fresh && row_above) |-> check_head_group == rd_group - 11'd1);
  a_word_landed: assert property (@(posedge clk) disable iff (rst)
    (refill && row_above) |-> !req_valid && !land);
  a_one_request: assert property (@(posedge clk) disable iff (rst)
    (ask_first || ask_next || ask_head) |-> !req_valid || issue);
  a_head_taken: assert property (@(posedge clk) disable iff (rst)
    (wr_go && bank == 2'd0 && addr == 8'd0) |-> !head_ready);

endmodule
