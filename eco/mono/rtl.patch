--- a/rtl/dof_dither.sv
+++ b/rtl/dof_dither.sv
@@ -27,6 +27,7 @@
   // frame settings
   logic [7:0] last_tile;
   logic       dither_en;
+  logic       mono;
 
   always_ff @(posedge clk) begin
     if (frame_start) last_tile <= cfg.crop_w32 - 8'd1;
@@ -37,6 +38,11 @@
     else if (frame_start) dither_en <= cfg.dither_en;
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) mono <= 1'b0;
+    else if (frame_start) mono <= cfg.mono;
+  end
+
   // column position flags
   logic [3:0] col_first;
   logic [3:0] col_left;
@@ -74,6 +80,7 @@
       .clear         (frame_start),
       .adv           (in_adv),
       .dither_en     (dither_en),
+      .mono          (mono),
       .in_real       (in_real[r]),
       .in_x          (in_x[r]),
       .in_group      (in_group[r]),
--- a/rtl/dof_dither_lane.sv
+++ b/rtl/dof_dither_lane.sv
@@ -7,6 +7,7 @@
   input  logic             clear,
   input  logic             adv,
   input  logic             dither_en,
+  input  logic             mono,
 
   input  logic             in_real,
   input  logic [12:0]      in_x,
@@ -219,7 +220,7 @@
       out_x      <= stage_x;
       out_row    <= {stage_group, 2'(LANE)};
       out_luma   <= result_y[7:0];
-      out_chroma <= result_c[7:0];
+      out_chroma <= mono ? 8'h80 : result_c[7:0];
     end
   end
 
--- a/rtl/dof_pkg.sv
+++ b/rtl/dof_pkg.sv
@@ -14,6 +14,7 @@
 
   // Configuration in natural units; the APB view adds the zero low bits.
   typedef struct packed {
+    logic                  mono;        // revision B, first so that no other field moves
     logic [30:0]           y_base;      // luma base, address bits 39:9
     logic [31:0]           c_base;      // chroma base, address bits 39:8
     logic [22:0]           y_stride;    // luma tile-row stride, bits 31:9
--- a/rtl/dof_regs.sv
+++ b/rtl/dof_regs.sv
@@ -25,7 +25,7 @@
 );
 
   localparam logic [23:0] ID_PART  = 24'h444F_46;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
 
   // name the word addresses
   localparam logic [9:0] A_ID          = 10'h000;
@@ -68,6 +68,7 @@
   logic [33:0] dst_base;
   logic [25:0] dst_stride;
   logic        dither_en;
+  logic        mono;
   logic [31:0] coef_p0;
   logic [31:0] coef_p1;
 
@@ -138,7 +139,7 @@
       A_DST_BASE_LO: read_value = {dst_base[25:0], 6'd0};
       A_DST_BASE_HI: read_value = {24'd0, dst_base[33:26]};
       A_DST_STRIDE:  read_value = {dst_stride, 6'd0};
-      A_DITHER:      read_value = {31'd0, dither_en};
+      A_DITHER:      read_value = {30'd0, mono, dither_en};
       A_COEF_P0:     read_value = coef_p0;
       A_COEF_P1:     read_value = coef_p1;
       default:       mapped = 1'b0;
@@ -187,6 +188,7 @@
       dst_base   <= '0;
       dst_stride <= '0;
       dither_en  <= 1'b1;
+      mono       <= 1'b0;
       coef_p0    <= 32'h0000_4000;
       coef_p1    <= 32'hFC24_24FC;
     end else begin
@@ -211,7 +213,10 @@
       if (write_access && word == A_DST_BASE_LO) dst_base[25:0]  <= pwdata[31:6];
       if (write_access && word == A_DST_BASE_HI) dst_base[33:26] <= pwdata[7:0];
       if (write_access && word == A_DST_STRIDE)  dst_stride      <= pwdata[31:6];
-      if (write_access && word == A_DITHER)      dither_en       <= pwdata[0];
+      if (write_access && word == A_DITHER) begin
+        dither_en <= pwdata[0];
+        mono      <= pwdata[1];
+      end
       if (write_access && word == A_COEF_P0)     coef_p0         <= pwdata;
       if (write_access && word == A_COEF_P1)     coef_p1         <= pwdata;
     end
@@ -231,6 +236,7 @@
     cfg_staging.dst_base   = dst_base;
     cfg_staging.dst_stride = dst_stride;
     cfg_staging.dither_en  = dither_en;
+    cfg_staging.mono       = mono;
     cfg_staging.coef       = {coef_p1, coef_p0};
   end
 
