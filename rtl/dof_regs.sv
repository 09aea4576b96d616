// APB register file
module dof_regs
  import dof_pkg::*;
(
  input  logic        pclk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output cfg_t        cfg_staging,
  output logic        commit_req,
  input  logic        commit_busy,

  input  logic        core_loaded,
  input  logic        core_busy,
  input  logic        done_toggle,
  input  logic [2:0]  done_err
);

  localparam logic [23:0] ID_PART  = 24'h444F_46;
  localparam logic [7:0]  REVISION = 8'h01;

  // name the word addresses
  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CTRL        = 10'h001;
  localparam logic [9:0] A_STATUS      = 10'h002;
  localparam logic [9:0] A_FRAMES      = 10'h003;
  localparam logic [9:0] A_ERROR       = 10'h004;
  localparam logic [9:0] A_Y_BASE_LO   = 10'h008;
  localparam logic [9:0] A_Y_BASE_HI   = 10'h009;
  localparam logic [9:0] A_C_BASE_LO   = 10'h00A;
  localparam logic [9:0] A_C_BASE_HI   = 10'h00B;
  localparam logic [9:0] A_Y_STRIDE    = 10'h00C;
  localparam logic [9:0] A_C_STRIDE    = 10'h00D;
  localparam logic [9:0] A_SRC_SIZE    = 10'h00E;
  localparam logic [9:0] A_CROP_XY     = 10'h00F;
  localparam logic [9:0] A_CROP_SIZE   = 10'h010;
  localparam logic [9:0] A_DST_BASE_LO = 10'h011;
  localparam logic [9:0] A_DST_BASE_HI = 10'h012;
  localparam logic [9:0] A_DST_STRIDE  = 10'h013;
  localparam logic [9:0] A_DITHER      = 10'h014;
  localparam logic [9:0] A_COEF_P0     = 10'h018;
  localparam logic [9:0] A_COEF_P1     = 10'h019;

  logic [9:0] word;
  logic       unused_byte;
  assign word        = paddr[11:2];
  assign unused_byte = ^paddr[1:0];

  // hold the staging fields
  logic [30:0] y_base;
  logic [31:0] c_base;
  logic [22:0] y_stride;
  logic [23:0] c_stride;
  logic [7:0]  src_tiles;
  logic [10:0] src_rows4;
  logic [11:0] crop_x2;
  logic [10:0] crop_y4;
  logic [7:0]  crop_w32;
  logic [10:0] crop_h4;
  logic [33:0] dst_base;
  logic [25:0] dst_stride;
  logic        dither_en;
  logic [31:0] coef_p0;
  logic [31:0] coef_p1;

  // Synchronize the core status. The loaded and busy flags describe the core, which an APB reset leaves
  // running, so their synchronizers keep sampling through that reset and STATUS is right on the first access.
  logic loaded_sync;
  logic busy_sync;
  logic toggle_sync;

  dof_sync_bit u_sync_loaded (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_loaded),
    .q   (loaded_sync)
  );

  dof_sync_bit u_sync_busy (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_busy),
    .q   (busy_sync)
  );

  dof_sync_bit u_sync_toggle (
    .clk (pclk),
    .rst (rst),
    .d   (done_toggle),
    .q   (toggle_sync)
  );

  logic [15:0] frames;
  logic [2:0]  error;

  // Take each revision bit from a tie cell of its own. Synthesis keeps the cells, so that a metal change can
  // re-tie a bit and the read logic stays in place for both values.
  logic [7:0] revision;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    if (REVISION[index]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_tie (.H(revision[index]));
    end else begin : g_tie
      TIELOx1_ASAP7_75t_L u_tie (.L(revision[index]));
    end
  end

  // decode the read address
  logic mapped;
  logic [31:0] read_value;

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    unique case (word)
      A_ID:          read_value = {ID_PART, revision};
      A_CTRL:        read_value = '0;
      A_STATUS:      read_value = {29'd0, loaded_sync, commit_busy, busy_sync};
      A_FRAMES:      read_value = {16'd0, frames};
      A_ERROR:       read_value = {29'd0, error};
      A_Y_BASE_LO:   read_value = {y_base[22:0], 9'd0};
      A_Y_BASE_HI:   read_value = {24'd0, y_base[30:23]};
      A_C_BASE_LO:   read_value = {c_base[23:0], 8'd0};
      A_C_BASE_HI:   read_value = {24'd0, c_base[31:24]};
      A_Y_STRIDE:    read_value = {y_stride, 9'd0};
      A_C_STRIDE:    read_value = {c_stride, 8'd0};
      A_SRC_SIZE:    read_value = {3'd0, src_rows4, 4'd0, src_tiles, 6'd0};
      A_CROP_XY:     read_value = {3'd0, crop_y4, 5'd0, crop_x2, 1'b0};
      A_CROP_SIZE:   read_value = {3'd0, crop_h4, 5'd0, crop_w32, 5'd0};
      A_DST_BASE_LO: read_value = {dst_base[25:0], 6'd0};
      A_DST_BASE_HI: read_value = {24'd0, dst_base[33:26]};
      A_DST_STRIDE:  read_value = {dst_stride, 6'd0};
      A_DITHER:      read_value = {31'd0, dither_en};
      A_COEF_P0:     read_value = coef_p0;
      A_COEF_P1:     read_value = coef_p1;
      default:       mapped = 1'b0;
    endcase
  end

  // Register the response in every cycle of a transfer so that prdata and pslverr leave from flops. These
  // flops have no reset, because an access may start while the synchronized reset still holds pready low and
  // must then complete with the values that the registers have just taken.
  logic commit_write;
  logic commit_ok;
  logic [31:0] prdata_q;
  logic        pslverr_q;

  assign commit_write = pwrite & (word == A_CTRL) & pwdata[0];

  always_ff @(posedge pclk) begin
    prdata_q  <= (psel & ~pwrite) ? read_value : '0;
    pslverr_q <= psel & (~mapped | (commit_write & commit_busy));
    commit_ok <= psel & commit_write & ~commit_busy;
  end

  assign prdata     = prdata_q;
  assign pslverr    = pslverr_q;
  assign pready     = ~rst;

  // Take the commit in the cycle that completes the transfer.
  assign commit_req = psel & penable & ~rst & commit_ok;

  // write the staging registers
  logic write_access;
  assign write_access = psel & penable & pwrite & ~pslverr_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      y_base     <= '0;
      c_base     <= '0;
      y_stride   <= '0;
      c_stride   <= '0;
      src_tiles  <= '0;
      src_rows4  <= '0;
      crop_x2    <= '0;
      crop_y4    <= '0;
      crop_w32   <= '0;
      crop_h4    <= '0;
      dst_base   <= '0;
      dst_stride <= '0;
      dither_en  <= 1'b1;
      coef_p0    <= 32'h0000_4000;
      coef_p1    <= 32'hFC24_24FC;
    end else begin
      if (write_access && word == A_Y_BASE_LO)   y_base[22:0]    <= pwdata[31:9];
      if (write_access && word == A_Y_BASE_HI)   y_base[30:23]   <= pwdata[7:0];
      if (write_access && word == A_C_BASE_LO)   c_base[23:0]    <= pwdata[31:8];
      if (write_access && word == A_C_BASE_HI)   c_base[31:24]   <= pwdata[7:0];
      if (write_access && word == A_Y_STRIDE)    y_stride        <= pwdata[31:9];
      if (write_access && word == A_C_STRIDE)    c_stride        <= pwdata[31:8];
      if (write_access && word == A_SRC_SIZE) begin
        src_tiles <= pwdata[13:6];
        src_rows4 <= pwdata[28:18];
      end
      if (write_access && word == A_CROP_XY) begin
        crop_x2 <= pwdata[12:1];
        crop_y4 <= pwdata[28:18];
      end
      if (write_access && word == A_CROP_SIZE) begin
        crop_w32 <= pwdata[12:5];
        crop_h4  <= pwdata[28:18];
      end
      if (write_access && word == A_DST_BASE_LO) dst_base[25:0]  <= pwdata[31:6];
      if (write_access && word == A_DST_BASE_HI) dst_base[33:26] <= pwdata[7:0];
      if (write_access && word == A_DST_STRIDE)  dst_stride      <= pwdata[31:6];
      if (write_access && word == A_DITHER)      dither_en       <= pwdata[0];
      if (write_access && word == A_COEF_P0)     coef_p0         <= pwdata;
      if (write_access && word == A_COEF_P1)     coef_p1         <= pwdata;
    end
  end

  always_comb begin
    cfg_staging.y_base     = y_base;
    cfg_staging.c_base     = c_base;
    cfg_staging.y_stride   = y_stride;
    cfg_staging.c_stride   = c_stride;
    cfg_staging.src_tiles  = src_tiles;
    cfg_staging.src_rows4  = src_rows4;
    cfg_staging.crop_x2    = crop_x2;
    cfg_staging.crop_y4    = crop_y4;
    cfg_staging.crop_w32   = crop_w32;
    cfg_staging.crop_h4    = crop_h4;
    cfg_staging.dst_base   = dst_base;
    cfg_staging.dst_stride = dst_stride;
    cfg_staging.dither_en  = dither_en;
    cfg_staging.coef       = {coef_p1, coef_p0};
  end

  // Count each toggle of the core's done report. The core clears the toggle with this domain's reset and
  // otherwise holds it, so the toggle and its synchronizer read 0 when the reset ends.
  logic toggle_seen;
  logic frame_done;

  assign frame_done = toggle_sync != toggle_seen;

  always_ff @(posedge pclk) begin
    if (rst)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_sync;
  end

  // count frames and collect errors
  logic clear_error;
  assign clear_error = write_access & (word == A_ERROR);

  always_ff @(posedge pclk) begin
    if (rst) begin
      frames <= '0;
      error  <= '0;
    end else begin
      if (frame_done)
        frames <= frames + 16'd1;
      if (frame_done || clear_error)
        error <= (error & ~(clear_error ? pwdata[2:0] : 3'b000)) | (frame_done ? done_err : 3'b000);
    end
  end

endmodule
