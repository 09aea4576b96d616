--- a/rtl/dof_regs.sv
+++ b/rtl/dof_regs.sv
@@ -25,7 +25,7 @@
 );
 
   localparam logic [23:0] ID_PART  = 24'h444F_46;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
 
   // name the word addresses
   localparam logic [9:0] A_ID          = 10'h000;
@@ -100,6 +100,7 @@
 
   logic [15:0] frames;
   logic [2:0]  error;
+  logic        slverr_seen;
 
   // Take each revision bit from a tie cell of its own. Synthesis keeps the cells, so that a metal change can
   // re-tie a bit and the read logic stays in place for both values.
@@ -125,7 +126,7 @@
       A_CTRL:        read_value = '0;
       A_STATUS:      read_value = {29'd0, loaded_sync, commit_busy, busy_sync};
       A_FRAMES:      read_value = {16'd0, frames};
-      A_ERROR:       read_value = {29'd0, error};
+      A_ERROR:       read_value = {28'd0, slverr_seen, error};
       A_Y_BASE_LO:   read_value = {y_base[22:0], 9'd0};
       A_Y_BASE_HI:   read_value = {24'd0, y_base[30:23]};
       A_C_BASE_LO:   read_value = {c_base[23:0], 8'd0};
@@ -273,4 +274,14 @@
     end
   end
 
+  // Record a transfer that ended with an error until software clears the bit
+  always_ff @(posedge pclk) begin
+    if (rst)
+      slverr_seen <= 1'b0;
+    else if (psel && penable && pslverr_q)
+      slverr_seen <= 1'b1;
+    else if (clear_error && pwdata[3])
+      slverr_seen <= 1'b0;
+  end
+
 endmodule
