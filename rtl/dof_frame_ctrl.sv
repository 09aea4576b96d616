// Frame control
module dof_frame_ctrl
  import dof_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       count_rst,

  input  logic       start_valid,
  output logic       start_ready,
  input  logic [7:0] start_tag,
  output logic       done_valid,
  input  logic       done_ready,
  output logic [7:0] done_tag,
  output logic       done_error,

  input  cfg_t       cfg_pending,
  input  logic       cfg_loaded,
  output cfg_t       cfg_active,
  output logic       frame_start,
  output logic       frame_run,
  output logic       root_en,

  input  logic       fetch_done,
  input  logic       write_done,
  input  logic       rd_error,
  input  logic       wr_error,

  output logic       st_busy,
  output logic       st_done_toggle,
  output logic [2:0] st_done_err
);

  // define the frame limits
  localparam logic [7:0]  MAX_SRC_TILES = 8'd128;
  localparam logic [10:0] MAX_SRC_ROWS4 = 11'd1080;
  localparam logic [7:0]  MAX_CROP_W32  = 8'd240;

  // A done is held back until 2**HOLDOFF_BITS cycles after the previous done handshake or the end of a core
  // reset, so that the APB side samples every toggle of st_done_toggle and the error bits that go with it.
  localparam int HOLDOFF_BITS = 7;

  logic       start_ready_q;
  logic       fire;
  logic       busy;
  logic [7:0] tag;
  logic       check0;
  logic       check1;
  logic       run;
  logic       start_q;
  logic [1:0] settle;
  logic       pending;
  logic [2:0] pending_err;
  logic       done_valid_q;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic       holdoff_over;
  logic       handshake;
  logic [1:0] shown;
  logic [2:0] shown_err;

  assign fire         = start_valid & start_ready_q;
  assign handshake    = done_valid_q & done_ready;
  assign holdoff_over = &holdoff;

  // accept a start
  always_ff @(posedge clk) begin
    if (rst)
      start_ready_q <= 1'b0;
    else
      start_ready_q <= cfg_loaded & ~fire & ~busy & ~done_valid_q;
  end

  // capture the configuration and tag
  always_ff @(posedge clk) begin
    if (fire) begin
      cfg_active <= cfg_pending;
      tag        <= start_tag;
    end
  end

  // check ranges and sums
  logic        src_w_ok;
  logic        src_h_ok;
  logic        crop_w_ok;
  logic        crop_h_ok;
  logic [12:0] x_end;
  logic [11:0] y_end;

  always_ff @(posedge clk) begin
    if (check0) begin
      src_w_ok  <= (cfg_active.src_tiles != '0) && (cfg_active.src_tiles <= MAX_SRC_TILES);
      src_h_ok  <= (cfg_active.src_rows4 != '0) && (cfg_active.src_rows4 <= MAX_SRC_ROWS4);
      crop_w_ok <= (cfg_active.crop_w32 != '0) && (cfg_active.crop_w32 <= MAX_CROP_W32);
      crop_h_ok <= (cfg_active.crop_h4 != '0);
      x_end     <= {1'b0, cfg_active.crop_x2} + {1'b0, cfg_active.crop_w32, 4'd0};
      y_end     <= {1'b0, cfg_active.crop_y4} + {1'b0, cfg_active.crop_h4};
    end
  end

  // compare the window with the source
  logic cfg_ok;
  assign cfg_ok = src_w_ok & src_h_ok & crop_w_ok & crop_h_ok
                & (x_end <= {cfg_active.src_tiles, 5'd0})
                & (y_end <= {1'b0, cfg_active.src_rows4});

  // Run the frame. The units clear fetch_done and write_done only at the edge that ends the frame_start
  // cycle, so both are ignored until settle has counted three more cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      check0      <= 1'b0;
      check1      <= 1'b0;
      start_q     <= 1'b0;
      run         <= 1'b0;
      settle      <= '0;
      pending     <= 1'b0;
      pending_err <= '0;
    end else begin
      check0  <= fire;
      check1  <= check0;
      start_q <= check1 & cfg_ok;

      if (fire)
        busy <= 1'b1;
      else if (pending && holdoff_over)
        busy <= 1'b0;

      if (check1 && cfg_ok) begin
        run    <= 1'b1;
        settle <= '0;
      end else if (run && settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else if (run && fetch_done && write_done) begin
        run <= 1'b0;
      end

      if (check1 && !cfg_ok) begin
        pending     <= 1'b1;
        pending_err <= 3'b100;
      end else if (run && settle == 2'd3 && fetch_done && write_done) begin
        pending     <= 1'b1;
        pending_err <= {1'b0, wr_error, rd_error};
      end else if (pending && holdoff_over) begin
        pending <= 1'b0;
      end
    end
  end

  // offer the done
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_q <= 1'b0;
      done_tag     <= '0;
      done_error   <= 1'b0;
      holdoff      <= '0;
    end else begin
      if (pending && holdoff_over) begin
        done_valid_q <= 1'b1;
        done_tag     <= tag;
        done_error   <= |pending_err;
      end else if (handshake) begin
        done_valid_q <= 1'b0;
      end

      if (handshake)
        holdoff <= '0;
      else if (!holdoff_over)
        holdoff <= holdoff + 1'b1;
    end
  end

  // The port ANDs frm_done_valid with the raw rst_n, so a handshake of the core's own valid and ready reached
  // the decoder only if rst_n was high at its edge. The reset synchronizer shows that two edges later: a core
  // reset seen there means that the decoder took no done.
  always_ff @(posedge clk) begin
    if (rst) begin
      shown     <= '0;
      shown_err <= '0;
    end else begin
      shown <= {shown[0], handshake};
      if (handshake)
        shown_err <= pending_err;
    end
  end

  // Report each done that the decoder took to the APB side's count: a toggle and the frame's error bits,
  // changed together. They belong to the count, so they hold through a core reset and clear with the APB
  // reset, which count_rst brings into this domain.
  always_ff @(posedge clk) begin
    if (count_rst) begin
      st_done_toggle <= 1'b0;
      st_done_err    <= '0;
    end else if (shown[1] && !rst) begin
      st_done_toggle <= ~st_done_toggle;
      st_done_err    <= shown_err;
    end
  end

  assign start_ready = start_ready_q;
  assign done_valid  = done_valid_q;
  assign frame_start = start_q;
  assign frame_run   = run;
  // The root gate latches its enable while clk is low. run rises with frame_start, so the edge that ends
  // the frame_start cycle reaches the units.
  assign root_en     = run;
  assign st_busy     = busy;

endmodule
