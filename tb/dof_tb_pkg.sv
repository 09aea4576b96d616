// Concarneau-DOF bench package
package dof_tb_pkg;

  // SRAM enable check, read by the SRAM models. idle_tick toggles on every falling edge of clk.
  bit              idle_window;
  bit              idle_tick;
  longint unsigned sram_idle_checks;
  int unsigned     sram_idle_errors;

  typedef struct {
    bit [39:0] y_base;
    bit [39:0] c_base;
    bit [39:0] dst_base;
    bit [31:0] y_stride;
    bit [31:0] c_stride;
    bit [31:0] dst_stride;
    int        src_w;
    int        src_h;
    int        cx;
    int        cy;
    int        cw;
    int        ch;
    bit        dither;
    bit [31:0] coef0;
    bit [31:0] coef1;
  } cfg_t;

  // Source memory: an 8 MB window of 16-bit containers from a 4 MB aligned base. Case files fill the
  // first 4 MB.
  localparam int SRC_WORDS = 131072;
  bit [15:0] src16 [SRC_WORDS * 32];
  bit [17:0] src_window;

  function automatic bit src_inside(bit [39:0] addr);
    bit [39:0] offset = addr - {src_window, 22'h0};
    return offset < 40'h80_0000;
  endfunction

  function automatic bit [21:0] src_index(bit [39:0] addr);
    bit [39:0] offset = addr - {src_window, 22'h0};
    return offset[22:1];
  endfunction

  // Expected traffic of the frame being prepared
  typedef struct {
    bit [39:0] addr;
    bit [3:0]  id;
  } ar_t;

  ar_t       exp_ar [$];
  bit [39:0] exp_aw [$];
  bit [255:0] dst_exp [bit [34:0]];

  // Register images
  localparam int REG_COUNT = 16;

  function automatic bit [11:0] reg_offset(int i);
    return (i < 13) ? 12'h020 + 12'(4 * i) : 12'h060 + 12'(4 * (i - 13));
  endfunction

  function automatic void cfg_to_regs(cfg_t c, output bit [31:0] words [REG_COUNT]);
    words[0]  = c.y_base[31:0];
    words[1]  = 32'(c.y_base[39:32]);
    words[2]  = c.c_base[31:0];
    words[3]  = 32'(c.c_base[39:32]);
    words[4]  = c.y_stride;
    words[5]  = c.c_stride;
    words[6]  = 32'(c.src_w) | (32'(c.src_h) << 16);
    words[7]  = 32'(c.cx) | (32'(c.cy) << 16);
    words[8]  = 32'(c.cw) | (32'(c.ch) << 16);
    words[9]  = c.dst_base[31:0];
    words[10] = 32'(c.dst_base[39:32]);
    words[11] = c.dst_stride;
    words[12] = 32'(c.dither);
    words[13] = c.coef0;
    words[14] = c.coef1;
    words[15] = 0;
  endfunction

  // Field masks as the registers keep them
  function automatic bit [31:0] reg_mask(bit [11:0] offset);
    case (offset)
      12'h020: return 32'hFFFF_FE00;
      12'h024: return 32'h0000_00FF;
      12'h028: return 32'hFFFF_FF00;
      12'h02C: return 32'h0000_00FF;
      12'h030: return 32'hFFFF_FE00;
      12'h034: return 32'hFFFF_FF00;
      12'h038: return 32'h1FFC_3FC0;
      12'h03C: return 32'h1FFC_1FFE;
      12'h040: return 32'h1FFC_1FE0;
      12'h044: return 32'hFFFF_FFC0;
      12'h048: return 32'h0000_00FF;
      12'h04C: return 32'hFFFF_FFC0;
      12'h050: return 32'h0000_0001;
      12'h060: return 32'hFFFF_FFFF;
      12'h064: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic cfg_t regs_to_cfg(bit [31:0] words [REG_COUNT]);
    cfg_t c;
    bit [31:0] w [REG_COUNT];
    for (int i = 0; i < 15; i++)
      w[i] = words[i] & reg_mask(reg_offset(i));
    c.y_base     = {w[1][7:0], w[0]};
    c.c_base     = {w[3][7:0], w[2]};
    c.y_stride   = w[4];
    c.c_stride   = w[5];
    c.src_w      = int'(w[6][13:0]);
    c.src_h      = int'(w[6][28:16]);
    c.cx         = int'(w[7][13:0]);
    c.cy         = int'(w[7][28:16]);
    c.cw         = int'(w[8][13:0]);
    c.ch         = int'(w[8][28:16]);
    c.dst_base   = {w[10][7:0], w[9]};
    c.dst_stride = w[11];
    c.dither     = w[12][0];
    c.coef0      = w[13];
    c.coef1      = w[14];
    return c;
  endfunction

  function automatic bit cfg_valid(cfg_t c);
    if (c.src_w < 64 || c.src_w > 8192 || c.src_w % 64 != 0) return 0;
    if (c.src_h < 4 || c.src_h > 4320 || c.src_h % 4 != 0) return 0;
    if (c.cx % 2 != 0 || c.cy % 4 != 0) return 0;
    if (c.cw < 32 || c.cw > 7680 || c.cw % 32 != 0 || c.cx + c.cw > c.src_w) return 0;
    if (c.ch < 4 || c.ch % 4 != 0 || c.cy + c.ch > c.src_h) return 0;
    return 1;
  endfunction

  function automatic string cfg_text(cfg_t c);
    return $sformatf("src %0dx%0d crop %0d,%0d %0dx%0d dither %0d coef %08h %08h",
                     c.src_w, c.src_h, c.cx, c.cy, c.cw, c.ch, c.dither, c.coef0, c.coef1);
  endfunction

  // Source samples
  function automatic int luma(cfg_t c, int row, int col);
    bit [39:0] a = c.y_base + 40'(row / 4) * 40'(c.y_stride) + 40'((col / 64) * 512 + (row % 4) * 128 + (col % 64) * 2);
    return int'(src16[src_index(a)][15:6]);
  endfunction

  function automatic int chroma(cfg_t c, int crow, int s);
    bit [39:0] a = c.c_base + 40'(crow / 2) * 40'(c.c_stride) + 40'((s / 64) * 256 + (crow % 2) * 128 + (s % 64) * 2);
    return int'(src16[src_index(a)][15:6]);
  endfunction

  function automatic int clamp(int v, int lo, int hi);
    return (v < lo) ? lo : (v > hi) ? hi : v;
  endfunction

  function automatic int coef(cfg_t c, int phase, int tap);
    bit [31:0] word = phase ? c.coef1 : c.coef0;
    return int'($signed(word[8 * tap +: 8]));
  endfunction

  // Reference frame: expected reads, write bursts and output words
  function automatic void build_expected(cfg_t c);
    int tiles_y = c.src_h / 4;
    int t0 = c.cy / 4;
    int t1 = t0 + c.ch / 4 - 1;
    int k0 = c.cx / 64;
    int k1 = (c.cx + c.cw - 1) / 64;
    int c_rows = c.src_h / 2;
    int y10 [];
    int c10 [];
    int ey_above [];
    int ec_above [];
    int ey_row [];
    int ec_row [];
    byte unsigned out_row [];

    exp_ar.delete();
    exp_aw.delete();
    dst_exp.delete();
    if (!cfg_valid(c))
      return;

    // read order by step
    for (int t = (t0 - 2 > -1 ? t0 - 2 : -1); t <= t1; t++)
      for (int k = k0; k <= k1; k++) begin
        if (t >= t0)
          exp_ar.push_back('{c.y_base + 40'(t) * 40'(c.y_stride) + 40'(k * 512), 4'd0});
        if (t + 1 <= tiles_y - 1)
          exp_ar.push_back('{c.c_base + 40'(t + 1) * 40'(c.c_stride) + 40'(k * 256), 4'd1});
      end

    // write order by row group
    for (int n = 0; n < c.ch / 4; n++)
      for (int s = 0; s < c.cw / 32; s++)
        for (int r = 0; r < 4; r++)
          exp_aw.push_back(c.dst_base + 40'(4 * n + r) * 40'(c.dst_stride) + 40'(64 * s));

    y10 = new[c.cw];
    c10 = new[c.cw];
    ey_above = new[c.cw];
    ec_above = new[c.cw];
    ey_row = new[c.cw];
    ec_row = new[c.cw];
    out_row = new[2 * c.cw];
    foreach (ey_above[i]) begin
      ey_above[i] = 0;
      ec_above[i] = 0;
    end

    for (int y = 0; y < c.ch; y++) begin
      int row = c.cy + y;
      int t = row / 4;
      int r = row % 4;
      int b = 2 * t - 1 + (r >= 2 ? 1 : 0);
      int p = r % 2;
      int rows [4];
      for (int k = 0; k < 4; k++)
        rows[k] = clamp(b + k, 0, c_rows - 1);

      // luma and filtered chroma
      for (int x = 0; x < c.cw; x++) begin
        int acc = 0;
        y10[x] = luma(c, row, c.cx + x);
        for (int k = 0; k < 4; k++)
          acc += coef(c, p, k) * chroma(c, rows[k], c.cx + x);
        c10[x] = clamp((acc + 32) >>> 6, 0, 1023);
      end

      // Floyd-Steinberg, Y at distance 1 and C at distance 2
      for (int x = 0; x < c.cw; x++) begin
        for (int plane = 0; plane < 2; plane++) begin
          int d = plane ? 2 : 1;
          int v = plane ? c10[x] : y10[x];
          int e_left = 0, e_up_right = 0, e_up = 0, e_up_left = 0;
          int e_sum, s, q, e;
          if (x - d >= 0) begin
            e_left    = plane ? ec_row[x - d] : ey_row[x - d];
            e_up_left = plane ? ec_above[x - d] : ey_above[x - d];
          end
          if (x + d < c.cw)
            e_up_right = plane ? ec_above[x + d] : ey_above[x + d];
          e_up = plane ? ec_above[x] : ey_above[x];
          e_sum = 7 * e_left + 3 * e_up_right + 5 * e_up + e_up_left;
          s = 16 * v + e_sum;
          q = clamp((s + 32) >>> 6, 0, 255);
          e = c.dither ? clamp((s - 64 * q + 8) >>> 4, -32, 31) : 0;
          if (plane) ec_row[x] = e;
          else       ey_row[x] = e;
          out_row[2 * x + plane] = byte'(q);
        end
      end
      ey_above = ey_row;
      ec_above = ec_row;
      ey_row = new[c.cw];
      ec_row = new[c.cw];

      // pack 32-byte words
      for (int w = 0; w < c.cw / 16; w++) begin
        bit [39:0] a = c.dst_base + 40'(y) * 40'(c.dst_stride) + 40'(32 * w);
        bit [255:0] word;
        for (int i = 0; i < 32; i++)
          word[8 * i +: 8] = out_row[32 * w + i];
        dst_exp[a[39:5]] = word;
      end
    end
  endfunction

endpackage
