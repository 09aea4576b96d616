--- a/tb/dof_tb.sv
+++ b/tb/dof_tb.sv
@@ -71,7 +71,7 @@
   localparam bit [11:0] DITHER    = 12'h050;
   localparam bit [11:0] COEF_P0   = 12'h060;
   localparam bit [11:0] COEF_P1   = 12'h064;
-  localparam bit [31:0] ID_VALUE  = 32'h444F_4601;
+  localparam bit [31:0] ID_VALUE  = 32'h444F_4602;
 
   localparam bit [1:0] OKAY   = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
@@ -460,6 +460,7 @@
   int         w_bursts_total;
   bit         frame_wr_error;
   byte unsigned dst_count [bit [34:0]];
+  bit [255:0] dst_written [bit [34:0]];
 
   bit         aw_pending;
   bit [39:0]  aw_held_addr;
@@ -596,6 +597,7 @@
       return;
     end
     dst_count[key] = 1;
+    dst_written[key] = data;
     if (data != dst_exp[key]) begin
       bit [39:0] offset = addr - frame_cfg.dst_base;
       int y = int'(offset / 40'(frame_cfg.dst_stride));
@@ -840,6 +842,7 @@
     frame_b_count = 0;
     frame_wr_error = 0;
     dst_count.delete();
+    dst_written.delete();
   endtask
 
   // Raise frm_start_valid from the next edge and hold it until the handshake
@@ -932,6 +935,7 @@
     c.dst_base = {8'($urandom_range(8'hEF)), $urandom} & ~40'h3F;
     c.dst_stride = 32'(2 * cw + 64 * $urandom_range(3));
     c.dither = 1;
+    c.mono = 0;
     c.coef0 = 32'h0000_4000;
     c.coef1 = 32'hFC24_24FC;
     return c;
@@ -1101,7 +1105,16 @@
       "apb_reset":  run_apb_reset();
       "reset_mix":  run_reset_mix();
       "idle":       run_idle();
-      "regs":       run_regs();
+      // The bench is held to 12 runs, so the MONO tests of revision B ride in the register run
+      "regs":       begin
+        run_regs();
+        run_mono();
+      end
+      "mono":       run_mono();
+      "mono_raster": run_mono_raster();
+      "mono_switch": run_mono_switch();
+      "mono_resets": run_mono_resets();
+      "mono_refused": run_mono_refused();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     repeat (20) @(posedge clk);
--- a/tb/dof_tb_pkg.sv
+++ b/tb/dof_tb_pkg.sv
@@ -21,6 +21,7 @@
     int        cw;
     int        ch;
     bit        dither;
+    bit        mono;
     bit [31:0] coef0;
     bit [31:0] coef1;
   } cfg_t;
@@ -71,7 +72,7 @@
     words[9]  = c.dst_base[31:0];
     words[10] = 32'(c.dst_base[39:32]);
     words[11] = c.dst_stride;
-    words[12] = 32'(c.dither);
+    words[12] = 32'(c.dither) | (32'(c.mono) << 1);
     words[13] = c.coef0;
     words[14] = c.coef1;
     words[15] = 0;
@@ -92,7 +93,7 @@
       12'h044: return 32'hFFFF_FFC0;
       12'h048: return 32'h0000_00FF;
       12'h04C: return 32'hFFFF_FFC0;
-      12'h050: return 32'h0000_0001;
+      12'h050: return 32'h0000_0003;
       12'h060: return 32'hFFFF_FFFF;
       12'h064: return 32'hFFFF_FFFF;
       default: return 32'h0;
@@ -117,6 +118,7 @@
     c.dst_base   = {w[10][7:0], w[9]};
     c.dst_stride = w[11];
     c.dither     = w[12][0];
+    c.mono       = w[12][1];
     c.coef0      = w[13];
     c.coef1      = w[14];
     return c;
@@ -132,8 +134,8 @@
   endfunction
 
   function automatic string cfg_text(cfg_t c);
-    return $sformatf("src %0dx%0d crop %0d,%0d %0dx%0d dither %0d coef %08h %08h",
-                     c.src_w, c.src_h, c.cx, c.cy, c.cw, c.ch, c.dither, c.coef0, c.coef1);
+    return $sformatf("src %0dx%0d crop %0d,%0d %0dx%0d dither %0d mono %0d coef %08h %08h",
+                     c.src_w, c.src_h, c.cx, c.cy, c.cw, c.ch, c.dither, c.mono, c.coef0, c.coef1);
   endfunction
 
   // Source samples
@@ -244,7 +246,7 @@
           e = c.dither ? clamp((s - 64 * q + 8) >>> 4, -32, 31) : 0;
           if (plane) ec_row[x] = e;
           else       ey_row[x] = e;
-          out_row[2 * x + plane] = byte'(q);
+          out_row[2 * x + plane] = (plane && c.mono) ? 8'h80 : byte'(q);
         end
       end
       ey_above = ey_row;
--- a/tb/dof_tb_runs.svh
+++ b/tb/dof_tb_runs.svh
@@ -770,3 +770,240 @@
     end
     run_frame(loaded, 8'hFF);
   endtask
+
+  // ------------------------------------------------------------------
+
+  bit [255:0] dst_plain [bit [34:0]];
+
+  // Give the chroma tiles new samples, leaving the luma tiles as they are
+  function automatic void refill_chroma(cfg_t c);
+    for (int t = 0; t < c.src_h / 4; t++)
+      for (int k = 0; k < c.src_w / 64; k++) begin
+        bit [39:0] ch = c.c_base + 40'(t) * 40'(c.c_stride) + 40'(256 * k);
+        for (int i = 0; i < 128; i++)
+          src16[src_index(ch) + 22'(i)] = random_sample();
+      end
+  endfunction
+
+  // Compare the frame just written, byte for byte, with the saved frame of MONO = 0
+  function automatic void compare_with_plain(string what);
+    int luma_bytes = 0;
+    int chroma_bytes = 0;
+    int plain_chroma = 0;
+    if (dst_plain.num() == 0 || dst_written.num() != dst_plain.num())
+      fail($sformatf("%s: %0d words written, %0d in the frame with MONO = 0", what, dst_written.num(), dst_plain.num()));
+    foreach (dst_plain[key]) begin
+      if (!dst_written.exists(key)) begin
+        fail($sformatf("%s: word at %h not written", what, {key, 5'd0}));
+        continue;
+      end
+      for (int i = 0; i < 32; i += 2) begin
+        bit [7:0] plain_y = dst_plain[key][8 * i +: 8];
+        bit [7:0] plain_c = dst_plain[key][8 * i + 8 +: 8];
+        bit [7:0] mono_y = dst_written[key][8 * i +: 8];
+        bit [7:0] mono_c = dst_written[key][8 * i + 8 +: 8];
+        if (mono_y != plain_y)
+          fail($sformatf("%s: luma at %h is %02h, %02h with MONO = 0", what, {key, 5'(i)}, mono_y, plain_y));
+        if (mono_c != 8'h80)
+          fail($sformatf("%s: chroma at %h is %02h, expected 80", what, {key, 5'(i + 1)}, mono_c));
+        if (plain_c != 8'h80)
+          plain_chroma++;
+        luma_bytes++;
+        chroma_bytes++;
+      end
+    end
+    // Random chroma rarely rounds to 0x80, so a plain frame without other values cannot tell MONO apart.
+    if (plain_chroma == 0)
+      fail($sformatf("%s: every chroma byte of the frame with MONO = 0 is 80", what));
+    $display("  %s: %0d luma bytes compared with MONO = 0, %0d chroma bytes with 80 (%0d were not 80 with MONO = 0)",
+             what, luma_bytes, chroma_bytes, plain_chroma);
+  endfunction
+
+  // Run one frame with MONO = 0 and then 1, with dither on and then off
+  task automatic mono_raster();
+    cfg_t c;
+    int tag = 8'h10;
+    c = make_cfg(256, 16, 2, 4, 192, 8);
+    fill_source(c);
+    config_commit(c);
+    for (int dither = 1; dither >= 0; dither--) begin
+      $display("MONO off and on over one frame, dither %0d", dither);
+      c.dither = 1'(dither);
+      c.mono = 0;
+      apb_write(DITHER, 32'(dither));
+      commit();
+      run_frame(c, 8'(tag++));
+      dst_plain = dst_written;
+
+      // change the chroma plane, which a monochrome frame must ignore
+      refill_chroma(c);
+      c.mono = 1;
+      apb_write(DITHER, 32'h2 | 32'(dither));
+      apb_expect(DITHER, 32'h2 | 32'(dither), "DITHER with MONO set");
+      commit();
+      run_frame(c, 8'(tag++));
+      compare_with_plain($sformatf("dither %0d", dither));
+    end
+  endtask
+
+  // Commit a new DITHER value while the frame in flight runs, then wait for its done
+  task automatic commit_in_frame(bit [31:0] dither_word);
+    longint start = frame_start_cycle;
+    longint done;
+    apb_write(DITHER, dither_word);
+    apb_write(CTRL, 1);
+    wait_status(32'h6, 32'h4, 200, "commit during a frame");
+    done = cyc;
+    if (!frame_active)
+      fail($sformatf("frame %h ended before the commit completed", frame_tag));
+    wait_done(frame_limit(frame_cfg));
+    $display("  commit of DITHER = %0h done %0d cycles into frame %h, which took %0d cycles",
+             dither_word, done - start, frame_tag, frame_done_cycle - start);
+  endtask
+
+  task automatic mono_switch();
+    cfg_t plain;
+    cfg_t mono;
+    plain = make_cfg(512, 16, 2, 4, 448, 12);
+    mono = plain;
+    mono.mono = 1;
+    fill_source(plain);
+    config_commit(plain);
+
+    $display("DITHER written with MONO set and not committed");
+    apb_write(DITHER, 32'h3);
+    apb_expect(DITHER, 32'h3, "staging DITHER");
+    run_frame(plain, 8'h18);
+
+    $display("MONO changed by commits during back-to-back frames");
+    $display("frame %h: %s", 8'h19, cfg_text(plain));
+    expect_frame(plain);
+    start_frame(8'h19);
+    commit_in_frame(32'h3);
+    frames_expected++;
+
+    $display("frame %h: %s", 8'h1A, cfg_text(mono));
+    expect_frame(mono);
+    start_frame(8'h1A);
+    $display("  frame %h started %0d cycles after the done of frame 19", frame_tag, frame_start_cycle - frame_done_cycle);
+    commit_in_frame(32'h1);
+    frames_expected++;
+
+    $display("frame %h: %s", 8'h1B, cfg_text(plain));
+    expect_frame(plain);
+    start_frame(8'h1B);
+    $display("  frame %h started %0d cycles after the done of frame 1a", frame_tag, frame_start_cycle - frame_done_cycle);
+    wait_done(frame_limit(plain));
+    check_counters(0);
+  endtask
+
+  task automatic mono_resets();
+    cfg_t plain;
+    cfg_t mono;
+    bit [31:0] words [REG_COUNT];
+    plain = make_cfg(512, 16, 2, 4, 448, 12);
+    mono = plain;
+    mono.mono = 1;
+    fill_source(plain);
+    config_commit(mono);
+    run_frame(mono, 8'h20);
+
+    $display("APB reset alone after a commit with MONO set");
+    apb_reset(4);
+    frames_expected = 0;
+    apb_expect(DITHER, 32'h1, "DITHER after an APB reset");
+    run_frame(mono, 8'h21);
+
+    // Leave DITHER at its reset value, so that the commit carries the reset value of MONO.
+    $display("commit of every register but DITHER after the APB reset");
+    cfg_to_regs(plain, words);
+    for (int i = 0; i < 15; i++)
+      if (reg_offset(i) != DITHER)
+        apb_write(reg_offset(i), words[i]);
+    commit();
+    run_frame(plain, 8'h22);
+
+    $display("core reset alone in mid-frame, MONO committed and cleared in staging");
+    apb_write(DITHER, 32'h3);
+    commit();
+    run_frame(mono, 8'h23);
+    apb_write(DITHER, 32'h1);
+    expect_frame(mono);
+    start_frame(8'h24);
+    wait_cycles(600);
+    if (!frame_active)
+      fail("frame ended before the core reset");
+    core_reset(8);
+    apb_expect(DITHER, 32'h1, "DITHER after a core reset");
+    run_frame(mono, 8'h25);
+  endtask
+
+  task automatic mono_refused();
+    cfg_t plain;
+    cfg_t mono;
+    plain = make_cfg(256, 8, 2, 0, 128, 8);
+    mono = plain;
+    mono.mono = 1;
+    fill_source(plain);
+
+    // The refused commit would set MONO's opposite value. A core reset then makes the block send the
+    // committed set again, which must still hold the accepted value.
+    $display("commit refused while MONO = 1 is in flight");
+    write_config(mono);
+    apb_write(CTRL, 1);
+    apb_write(DITHER, 32'h1);
+    apb_write(CTRL, 1, 1);
+    wait_status(32'h6, 32'h4, 200, "commit");
+    apb_expect(DITHER, 32'h1, "DITHER after a refused commit");
+    run_frame(mono, 8'h30);
+    core_reset(8);
+    run_frame(mono, 8'h31);
+
+    $display("commit refused while MONO = 0 is in flight");
+    apb_write(CTRL, 1);
+    apb_write(DITHER, 32'h3);
+    apb_write(CTRL, 1, 1);
+    wait_status(32'h6, 32'h4, 200, "commit");
+    apb_expect(DITHER, 32'h3, "DITHER after a refused commit");
+    run_frame(plain, 8'h32);
+    core_reset(8);
+    run_frame(plain, 8'h33);
+  endtask
+
+  task automatic run_mono();
+    watchdog_cycles = 300_000;
+    set_quiet_memory();
+    power_up();
+    mono_raster();
+    mono_switch();
+    mono_resets();
+    mono_refused();
+  endtask
+
+  task automatic run_mono_raster();
+    watchdog_cycles = 100_000;
+    set_quiet_memory();
+    power_up();
+    mono_raster();
+  endtask
+
+  task automatic run_mono_switch();
+    watchdog_cycles = 100_000;
+    set_quiet_memory();
+    power_up();
+    mono_switch();
+  endtask
+
+  task automatic run_mono_resets();
+    watchdog_cycles = 100_000;
+    set_quiet_memory();
+    power_up();
+    mono_resets();
+  endtask
+
+  task automatic run_mono_refused();
+    watchdog_cycles = 100_000;
+    set_quiet_memory();
+    power_up();
+    mono_refused();
+  endtask
