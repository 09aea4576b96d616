// Concarneau-DOF shared types
package dof_pkg;

  // wavefront and spacing
  localparam int SKEW = 5;
  localparam int ROW_MIN_COLS = 48;
  localparam int FLUSH_COLS = 24;

  // packer credits, one per 32-column segment of four bursts
  localparam int PACK_CREDITS = 2;

  // tile ring
  localparam int TILE_SLOTS = 16;

  // Configuration in natural units; the APB view adds the zero low bits.
  typedef struct packed {
    logic [30:0]           y_base;      // luma base, address bits 39:9
    logic [31:0]           c_base;      // chroma base, address bits 39:8
    logic [22:0]           y_stride;    // luma tile-row stride, bits 31:9
    logic [23:0]           c_stride;    // chroma tile-row stride, bits 31:8
    logic [7:0]            src_tiles;   // source width / 64
    logic [10:0]           src_rows4;   // source height / 4
    logic [11:0]           crop_x2;     // crop x / 2
    logic [10:0]           crop_y4;     // crop y / 4
    logic [7:0]            crop_w32;    // crop width / 32
    logic [10:0]           crop_h4;     // crop height / 4
    logic [33:0]           dst_base;    // destination base, bits 39:6
    logic [25:0]           dst_stride;  // output row stride, bits 31:6
    logic                  dither_en;
    logic [1:0][3:0][7:0]  coef;        // [phase][tap], signed, 6 fractional bits
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

endpackage
