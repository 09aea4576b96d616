// Concarneau-DOF bench runs

  // Release both resets after power-up, the APB side later
  task automatic power_up();
    checks_armed = 1;
    fork
      begin
        repeat (10) @(posedge clk);
        #(period_ns * 0.43);
        rst_n = 1;
      end
      begin
        repeat (5) @(posedge pclk);
        #(3.1);
        presetn = 1;
      end
    join
    repeat (10) @(posedge pclk);
  endtask

  task automatic set_quiet_memory();
    ar_ready_pct = 100;
    rd_gap_pct = 0;
    rd_lat_min = 16;
    rd_lat_max = 60;
    rd_interleave = 1;
    rd_last_random = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_lat_min = 2;
    b_lat_max = 20;
    done_ready_pct = 100;
    rd_error_at = -1;
    wr_error_at = -1;
  endtask

  task automatic wait_cycles(longint cycles);
    longint end_cycle = cyc + cycles;
    while (cyc < end_cycle)
      @(posedge clk);
  endtask

  // Frames at a fixed busy share of the frame period
  task automatic paced_frames(cfg_t c, int frames, real busy_share, string name);
    ar_t saved_ar [$];
    bit [39:0] saved_aw [$];
    longint busy_total = 0;
    longint pixels = 0;
    longint first_start = 0;
    real window_start_ns;
    real window_end_ns;
    longint per_kcycle;

    build_expected(c);
    saved_ar = exp_ar;
    saved_aw = exp_aw;
    for (int f = 0; f < frames; f++) begin
      longint busy;
      longint gap;
      exp_ar = saved_ar;
      exp_aw = saved_aw;
      run_frame(c, 8'(8'h40 + f), 0);
      busy = frame_done_cycle - frame_start_cycle;
      if (f == 0) begin
        first_start = frame_start_cycle;
        window_start_ns = $realtime - real'(cyc - frame_start_cycle) * period_ns;
      end
      busy_total += busy;
      pixels += longint'(c.cw) * longint'(c.ch);
      gap = longint'(real'(busy) * (1.0 / busy_share - 1.0));
      $display("  %s frame %0d: %0d busy cycles, next start after %0d idle cycles", name, f, busy, gap);
      while (cyc < frame_done_cycle + gap)
        @(posedge clk);
    end
    window_end_ns = $realtime;
    per_kcycle = pixels * 1000 / busy_total;
    $display("FIGURE %spixels_per_kcycle %0d", name == "workload" ? "" : {name, "_"}, per_kcycle);
    $display("FIGURE %s_busy_pct %0.1f", name, 100.0 * real'(busy_total) / real'(cyc - first_start));
    $display("FIGURE %s_start_ns %0.1f", name, window_start_ns);
    $display("FIGURE %s_end_ns %0.1f", name, window_end_ns);
    if (name == "workload") begin
      $display("FIGURE cycles %0d", busy_total / frames);
      if (per_kcycle < 3620)
        fail($sformatf("throughput %0d pixels per 1000 cycles, 3620 needed for 8K120", per_kcycle));
    end
  endtask

  // ------------------------------------------------------------------

  task automatic run_workload();
    cfg_t c;
    watchdog_cycles = 1_200_000;
    set_quiet_memory();
    power_up();
    c = make_cfg(7680, 128, 0, 0, 7680, 128);
    fill_source(c);
    config_commit(c);
    paced_frames(c, 2, 0.905, "workload");
  endtask

  task automatic run_pace4k();
    cfg_t c;
    watchdog_cycles = 600_000;
    set_quiet_memory();
    idle_check_on = 1;
    power_up();
    c = make_cfg(3840, 8, 0, 0, 3840, 8);
    fill_source(c);
    config_commit(c);
    paced_frames(c, 2, 0.113, "pace4k");
    check_idle_ran();
  endtask

  task automatic check_idle_ran();
    if (sram_idle_checks == 0)
      fail("the SRAM enable check never ran: the SRAM models of sim/ are not in the build");
    else
      $display("  SRAM enable checked on %0d macro cycles in idle", sram_idle_checks);
  endtask

  // ------------------------------------------------------------------

  task automatic run_crop();
    cfg_t c;
    bit [39:0] boundary;
    int tag = 8'h20;
    int crops [11][6] = '{
      '{448, 52, 2, 0, 32, 4},
      '{448, 52, 66, 48, 96, 4},
      '{448, 52, 130, 4, 96, 12},
      '{448, 52, 0, 0, 448, 52},
      '{448, 52, 414, 8, 32, 44},
      '{64, 4, 0, 0, 64, 4},
      '{64, 4320, 30, 4312, 32, 8},
      '{64, 4320, 2, 0, 32, 8},
      '{1024, 16, 2, 4, 992, 8},
      '{192, 8, 64, 4, 128, 4},
      '{192, 12, 62, 8, 32, 4}
    };
    watchdog_cycles = 400_000;
    set_quiet_memory();
    power_up();
    foreach (crops[i]) begin
      c = make_cfg(crops[i][0], crops[i][1], crops[i][2], crops[i][3], crops[i][4], crops[i][5]);
      c.dither = (i % 4) != 3;
      done_ready_pct = (i % 2) ? 40 : 100;
      fill_source(c);
      config_commit(c);
      run_frame(c, 8'(tag++));
    end

    // The address adders are split at 16 bits of tile units, so put a luma tile and then a chroma tile
    // exactly on a 32 MB boundary, with rows on both sides of it.
    $display("tile addresses across a 32 MB boundary");
    boundary = {src_window, 22'h0} + 40'h40_0000;
    for (int i = 0; i < 2; i++) begin
      c = make_cfg(512, 16, 66, 4, 384, 12);
      if (i == 0)
        c.y_base = boundary - 40'(2 * c.y_stride) - 40'(3 * 512);
      else
        c.c_base = boundary - 40'(c.c_stride) - 40'(5 * 256);
      done_ready_pct = 100;
      fill_source(c);
      config_commit(c);
      run_frame(c, 8'(tag++));
    end
  endtask

  // ------------------------------------------------------------------

  task automatic run_coef();
    cfg_t c;
    int tag = 8'h30;
    watchdog_cycles = 500_000;
    set_quiet_memory();
    power_up();
    c = make_cfg(512, 24, 34, 4, 384, 16);
    fill_source(c);
    for (int i = 0; i < 6; i++) begin
      case (i)
        4: begin
          c.coef0 = 32'h7F80_7F80;
          c.coef1 = 32'h807F_807F;
        end
        5: begin
          c.coef0 = 32'h0000_4000;
          c.coef1 = 32'hFC24_24FC;
        end
        default: begin
          c.coef0 = random_coef();
          c.coef1 = random_coef();
        end
      endcase
      c.dither = i != 2 && i != 5;
      config_commit(c);
      run_frame(c, 8'(tag++));
    end
    run_cases(tag);
  endtask

  // ------------------------------------------------------------------

  task automatic run_axi_stress();
    cfg_t c;
    watchdog_cycles = 800_000;
    set_quiet_memory();
    power_up();
    c = make_cfg(1024, 24, 130, 4, 640, 16);
    fill_source(c);
    config_commit(c);

    // The design counts beats, so rd_rlast carries random values in this run.
    $display("stalls on every channel, interleaved reads, random rd_rlast");
    rd_last_random = 1;
    ar_ready_pct = 40;
    rd_gap_pct = 40;
    rd_lat_min = 1;
    rd_lat_max = 300;
    rd_interleave = 1;
    aw_ready_pct = 35;
    w_ready_pct = 50;
    b_lat_min = 1;
    b_lat_max = 400;
    done_ready_pct = 20;
    run_frame(c, 8'h50);

    $display("back-to-back bursts, no interleaving, write back-pressure");
    ar_ready_pct = 100;
    rd_gap_pct = 0;
    rd_lat_min = 0;
    rd_lat_max = 4;
    rd_interleave = 0;
    aw_ready_pct = 90;
    w_ready_pct = 15;
    b_lat_min = 0;
    b_lat_max = 3;
    run_frame(c, 8'h51);

    $display("long read latency, sparse data, slow responses");
    c = make_cfg(1024, 24, 2, 0, 1024 - 32, 24);
    c.dither = 1;
    fill_source(c);
    config_commit(c);
    ar_ready_pct = 70;
    rd_gap_pct = 80;
    rd_lat_min = 200;
    rd_lat_max = 800;
    rd_interleave = 1;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_lat_min = 300;
    b_lat_max = 600;
    run_frame(c, 8'h52);
  endtask

  // ------------------------------------------------------------------

  task automatic run_axi_error();
    cfg_t c;
    cfg_t bad;
    bit [31:0] data;
    int limits [7][4] = '{
      '{64, 16, 8, 8},
      '{64, 16, 8, 12},
      '{64, 16, 12, 4},
      '{64, 16, 12, 8},
      '{64, 4316, 4312, 4},
      '{64, 4316, 4312, 8},
      '{64, 4316, 4300, 20}
    };
    watchdog_cycles = 500_000;
    set_quiet_memory();
    power_up();
    c = make_cfg(512, 16, 66, 4, 384, 8);
    fill_source(c);
    config_commit(c);

    $display("read error response");
    rd_error_at = 5;
    rd_error_resp = SLVERR;
    run_frame(c, 8'h60);
    if (!frame_rd_error)
      fail("no read error was returned to the design");
    rd_error_at = -1;

    $display("write error response");
    wr_error_at = 3;
    wr_error_resp = DECERR;
    run_frame(c, 8'h61);
    wr_error_at = -1;

    $display("read and write errors, cleared one bit at a time");
    rd_error_at = 0;
    rd_error_resp = DECERR;
    wr_error_at = 20;
    wr_error_resp = SLVERR;
    expect_frame(c);
    start_frame(8'h62);
    wait_done(frame_limit(c));
    rd_error_at = -1;
    wr_error_at = -1;
    frames_expected++;
    apb_read(ERROR, data);
    for (int i = 0; i < 50 && data != 32'h3; i++)
      apb_read(ERROR, data);
    if (data != 32'h3)
      fail($sformatf("ERROR reads %08h after read and write errors, expected 3", data));
    apb_write(ERROR, 32'h1);
    apb_expect(ERROR, 32'h2, "ERROR after clearing READ_ERR");
    apb_write(ERROR, 32'h2);
    apb_expect(ERROR, 32'h0, "ERROR after clearing WRITE_ERR");
    apb_expect(FRAMES, frames_expected, "FRAMES");

    $display("rejected configurations");
    bad = c;
    bad.cx = 512 - 32 + 2;
    bad.cw = 32;
    config_commit(bad);
    run_frame(bad, 8'h63);
    bad = c;
    bad.ch = 0;
    config_commit(bad);
    run_frame(bad, 8'h64);
    bad = c;
    bad.src_w = 8192 + 64;
    config_commit(bad);
    run_frame(bad, 8'h65);

    $display("crop y + height at the source height and one row group over");
    foreach (limits[i]) begin
      bad = make_cfg(limits[i][0], limits[i][1], 0, limits[i][2], 32, limits[i][3]);
      if (cfg_valid(bad))
        fill_source(bad);
      config_commit(bad);
      run_frame(bad, 8'(8'h68 + i));
    end

    $display("clean frame after errors");
    config_commit(c);
    run_frame(c, 8'h66);
  endtask

  // ------------------------------------------------------------------

  task automatic run_core_reset();
    cfg_t a;
    cfg_t b;
    bit [31:0] words [REG_COUNT];
    int crossing;
    watchdog_cycles = 900_000;
    set_quiet_memory();
    power_up();
    a = make_cfg(512, 16, 2, 4, 448, 12);
    fill_source(a);
    config_commit(a);
    run_frame(a, 8'h70);

    $display("core reset in mid-frame, start in the first cycle after it");
    expect_frame(a);
    start_frame(8'h71);
    wait_cycles(1500);
    if (!frame_active)
      fail("frame ended before the core reset");
    core_reset(8);
    run_frame(a, 8'h72);

    $display("core reset with half a new configuration in the staging registers");
    cfg_to_regs(a, words);
    words[9] = words[9] ^ 32'h0010_0000;
    words[13] = 32'h0810_2000;
    words[7] = 32'(a.cx + 64) | (32'(a.cy) << 16);
    apb_write(reg_offset(9), words[9]);
    apb_write(reg_offset(13), words[13]);
    expect_frame(a);
    start_frame(8'h73);
    apb_write(reg_offset(7), words[7]);
    wait_cycles(700);
    core_reset(8);
    run_frame(a, 8'h74);
    b = regs_to_cfg(words);
    b.cw = a.cw - 64;
    apb_write(reg_offset(8), 32'(b.cw) | (32'(b.ch) << 16));
    commit();
    run_frame(b, 8'h75);

    $display("core reset in each cycle of a commit crossing");
    a = make_cfg(128, 8, 2, 0, 96, 8);
    fill_source(a);
    config_commit(a);
    measure_crossing(crossing);
    for (int k = 0; k <= crossing + 4; k++) begin
      cfg_t x = a;
      x.dst_base[31:0] = a.dst_base[31:0] + 32'(k * 4096);
      x.coef0 = random_coef();
      apb_write(reg_offset(9), x.dst_base[31:0]);
      apb_write(reg_offset(13), x.coef0);
      apb_write(CTRL, 1);
      wait_cycles(k);
      core_reset(8);
      run_frame(x, 8'(8'h80 + k), 1, k % 8 == 0);
      if (k % 8 != 0)
        frames_expected++;
    end

    // A frame whose done handshake has completed counts in FRAMES and ERROR, whatever reset follows
    $display("core reset 1 to 61 cycles after the done handshake of a frame with a write error");
    config_commit(a);
    for (int k = 0; k <= 60; k += 4) begin
      wr_error_at = 0;
      wr_error_resp = SLVERR;
      run_frame(a, 8'(8'hE0 + k / 4), 1, 0);
      wr_error_at = -1;
      wait_cycles(k);
      core_reset(8);
      check_counters(3'b010);
      apb_write(ERROR, 32'h7);
    end
  endtask

  // Clock cycles from the end of a commit write until COMMIT_BUSY reads low
  task automatic measure_crossing(output int cycles);
    bit [31:0] data;
    longint start;
    apb_write(CTRL, 1);
    start = cyc;
    do
      apb_read(STATUS, data);
    while (data[1] && cyc - start < 5000);
    cycles = int'(cyc - start);
    $display("  commit crossing takes at most %0d clk cycles", cycles);
    if (data[1])
      fail("COMMIT_BUSY stays high");
  endtask

  // ------------------------------------------------------------------

  task automatic apb_reset_after(real delay_ns);
    #(delay_ns);
    presetn = 0;
    repeat (4) @(posedge pclk);
    #(3.1);
    presetn = 1;
  endtask

  task automatic check_reset_values(string what);
    bit [31:0] data;
    apb_expect(ID, ID_VALUE, what);
    apb_expect(CTRL, 0, what);
    for (int i = 0; i < 15; i++)
      apb_expect(reg_offset(i), (reg_offset(i) == DITHER) ? 32'h1 :
                                (reg_offset(i) == COEF_P0) ? 32'h0000_4000 :
                                (reg_offset(i) == COEF_P1) ? 32'hFC24_24FC : 32'h0, what);
    apb_expect(FRAMES, 0, what);
    apb_expect(ERROR, 0, what);
  endtask

  task automatic run_apb_reset();
    cfg_t a;
    cfg_t x;
    bit [31:0] data;
    bit err;
    watchdog_cycles = 600_000;
    set_quiet_memory();
    power_up();
    a = make_cfg(512, 16, 2, 4, 448, 12);
    fill_source(a);
    config_commit(a);
    run_frame(a, 8'h90);

    $display("APB reset in mid-frame, access in the first cycle after it");
    expect_frame(a);
    start_frame(8'h91);
    wait_cycles(400);
    apb_reset(4);
    apb_access(0, STATUS, 0, data, err, 1);
    if (data != 32'h5 || err)
      fail($sformatf("first access after the APB reset reads STATUS %08h, pslverr %b, expected BUSY and LOADED",
                     data, err));
    apb_expect(ID, ID_VALUE, "second access after the APB reset");
    frames_expected = 0;
    check_reset_values("APB reset in mid-frame");
    if (!frame_active)
      fail("frame ended before the register checks");
    wait_done(frame_limit(a));
    check_counters(0);

    $display("frame from the pending configuration kept through the APB reset");
    run_frame(a, 8'h92);

    $display("APB reset during a commit");
    for (int k = 0; k < 14; k++) begin
      x = make_cfg(512, 16, 2 + 4 * (k % 3), 4, 384, 8);
      x.y_base = a.y_base ^ 40'h200;
      x.c_base = a.c_base ^ 40'h100;
      x.coef0 = random_coef();
      fill_source(x);
      fill_source(a);
      write_config(x);
      apb_write(CTRL, 1);
      apb_reset_after(1.3 + 4.1 * k);
      frames_expected = 0;

      apb_read(STATUS, data);
      if (data != 32'h4)
        fail($sformatf("STATUS %08h on the first read after an APB reset, expected LOADED alone", data));
      expect_frame(a);
      candidates = '{a, x};
      start_frame(8'(8'hA0 + k));
      wait_done(frame_limit(a));
      check_counters(0);
      a = frame_cfg;
    end

    // The reset clears the staging registers, so the commit carries their reset values and the frame
    // after it must be rejected.
    $display("APB reset while the core acknowledges a commit, then a commit at the first access");
    for (int k = 0; k < 6; k++) begin
      cfg_t cleared;
      bit [31:0] words [REG_COUNT];
      write_config(a);
      apb_write(CTRL, 1);
      apb_reset_after(0.5 + 3.0 * k);
      apb_access(1, CTRL, 1, data, err, 1);
      if (err)
        fail("commit refused at the first access after an APB reset");
      frames_expected = 0;
      wait_status(32'h6, 32'h4, 200, "commit after an APB reset");
      for (int i = 0; i < REG_COUNT; i++)
        words[i] = (reg_offset(i) == DITHER) ? 32'h1 :
                   (reg_offset(i) == COEF_P0) ? 32'h0000_4000 :
                   (reg_offset(i) == COEF_P1) ? 32'hFC24_24FC : 32'h0;
      cleared = regs_to_cfg(words);
      run_frame(cleared, 8'(8'hB8 + k));
      config_commit(a);
      run_frame(a, 8'(8'hC8 + k));
    end

    // The APB side is out of reset two pclk edges after presetn rises, so every later done counts
    $display("rejected frame done 3 to 9 pclk cycles after an APB reset");
    x = a;
    x.ch = 0;
    config_commit(x);
    for (int k = 0; k < 6; k++) begin
      apb_reset(4);
      wait_cycles(32 + 11 * k);
      frames_expected = 0;
      run_frame(x, 8'(8'hD0 + k));
    end
  endtask

  // ------------------------------------------------------------------

  task automatic run_reset_mix();
    cfg_t a;
    cfg_t y;
    bit [31:0] data;
    int crossing;
    watchdog_cycles = 900_000;
    set_quiet_memory();

    // hold both resets from time 0 for their minimum lengths, with the design in its random start state
    $display("both resets from a random start state");
    checks_armed = 1;
    fork
      begin
        repeat (8) @(posedge clk);
        #(period_ns * 0.43);
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge pclk);
        #(3.1);
        presetn = 1;
      end
    join
    repeat (10) @(posedge pclk);
    check_reset_values("after the first reset");
    apb_expect(STATUS, 0, "STATUS after the first reset");
    a = make_cfg(256, 8, 2, 0, 192, 8);
    fill_source(a);
    config_commit(a);
    run_frame(a, 8'hB0);
    measure_crossing(crossing);

    $display("both resets in each cycle of a commit crossing");
    for (int k = 0; k <= crossing + 4; k++) begin
      cfg_t x = a;
      bit accepted = 0;
      x.dst_base = a.dst_base + 40'(k * 8192);
      x.coef1 = random_coef();
      write_config(x);
      apb_write(CTRL, 1);
      wait_cycles(k);
      both_resets(k % 4 < 2, k % 3);
      frames_expected = 0;
      repeat (8) @(posedge pclk);
      check_idle_registers();
      apb_read(STATUS, data);
      if (data[2]) begin
        // the transfer completed whole before the reset cleared it
        run_frame(x, 8'(8'hC0 + k), 1, 0);
        frames_expected++;
      end else begin
        int started = frames_started;
        start_tag = 8'hEE;
        start_request = 1;
        wait_cycles(300);
        start_request = 0;
        accepted = frames_started != started;
        if (accepted)
          fail("frame start accepted with no configuration loaded after both resets");
      end
      y = a;
      y.dst_base = a.dst_base + 40'(k * 8192 + 4096);
      config_commit(y);
      run_frame(y, 8'(8'hD0 + k));
    end
  endtask

  task automatic check_idle_registers();
    apb_expect(ID, ID_VALUE, "after both resets");
    apb_expect(COEF_P1, 32'hFC24_24FC, "after both resets");
    apb_expect(DITHER, 1, "after both resets");
    apb_expect(reg_offset(9), 0, "after both resets");
  endtask

  // ------------------------------------------------------------------

  task automatic run_idle();
    cfg_t c;
    real idle_start_ns;
    real idle_end_ns;
    bit [31:0] data;
    watchdog_cycles = 400_000;
    set_quiet_memory();
    idle_check_on = 1;
    power_up();
    c = make_cfg(1024, 8, 0, 0, 1024, 8);
    fill_source(c);
    config_commit(c);
    run_frame(c, 8'hE0);
    wait_cycles(2000);
    run_frame(c, 8'hE1);

    $display("long idle with clocks running");
    wait_cycles(100);
    idle_start_ns = $realtime;
    wait_cycles(20000);
    apb_read(STATUS, data);
    if (data[2:0] != 3'b100)
      fail($sformatf("STATUS %08h in idle, expected LOADED alone", data));
    wait_cycles(40000);
    idle_end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    run_frame(c, 8'hE2);
    check_idle_ran();
  endtask

  // ------------------------------------------------------------------

  task automatic run_regs();
    cfg_t loaded;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] snapshot [REG_COUNT];
    bit [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h054, 12'h058, 12'h05C, 12'h068, 12'h06C,
                               12'h100, 12'h400, 12'h800, 12'hFFC};
    bit [31:0] rdata;
    bit err;
    cfg_t a;
    cfg_t b;
    watchdog_cycles = 300_000;
    set_quiet_memory();
    power_up();

    $display("reset values");
    check_reset_values("reset value");
    apb_expect(STATUS, 0, "reset value");

    $display("write and read back");
    for (int i = 0; i < 15; i++) begin
      bit [11:0] offset = reg_offset(i);
      bit [31:0] mask = reg_mask(offset);
      apb_write(offset, 32'hFFFF_FFFF);
      apb_expect(offset, mask, "all ones");
      value = $urandom;
      apb_write(offset, value);
      apb_expect(offset, value & mask, "random");
      apb_expect(offset | 12'($urandom_range(3)), value & mask, "low address bits ignored");
      apb_write(offset | 12'h3, ~value);
      apb_expect(offset, ~value & mask, "write with low address bits set");
    end

    $display("read-only registers");
    apb_access(1, ID, 32'h0, rdata, err);
    apb_expect(ID, ID_VALUE, "ID after a write");
    apb_access(1, STATUS, 32'hFFFF_FFFF, rdata, err);
    apb_expect(STATUS, 0, "STATUS after a write");
    apb_access(1, FRAMES, 32'hFFFF_FFFF, rdata, err);
    apb_expect(FRAMES, 0, "FRAMES after a write");
    apb_write(ERROR, 32'hFFFF_FFFF);
    apb_expect(ERROR, 0, "ERROR after a write");

    $display("unmapped addresses");
    for (int i = 0; i < 15; i++) begin
      apb_read(reg_offset(i), snapshot[i]);
    end
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, rdata, err);
      if (!err || rdata != 0)
        fail($sformatf("read of unmapped %03h: pslverr %b data %08h", unmapped[i], err, rdata));
      apb_access(1, unmapped[i], $urandom, rdata, err);
      if (!err)
        fail($sformatf("write of unmapped %03h: no pslverr", unmapped[i]));
    end
    for (int i = 0; i < 15; i++)
      apb_expect(reg_offset(i), snapshot[i], "after unmapped writes");

    $display("commit refused while a commit is in flight");
    a = make_cfg(256, 8, 2, 0, 128, 8);
    b = a;
    b.dst_base = a.dst_base ^ 40'h40_0000;
    fill_source(a);
    write_config(a);
    apb_write(CTRL, 1);
    apb_write(CTRL, 1, 1);
    apb_read(STATUS, data);
    if (!data[1])
      fail($sformatf("STATUS %08h right after a commit, expected COMMIT_BUSY", data));
    wait_status(32'h6, 32'h4, 200, "commit");
    apb_expect(CTRL, 0, "CTRL after a commit");
    run_frame(a, 8'hF0);

    $display("staging write during a commit");
    apb_write(CTRL, 1);
    apb_write(reg_offset(9), b.dst_base[31:0]);
    apb_access(1, CTRL, 1, rdata, err);
    wait_status(32'h6, 32'h4, 200, "commit");
    run_frame(err ? a : b, 8'hF1);

    $display("status during a frame");
    config_commit(a);
    expect_frame(a);
    start_frame(8'hF2);
    for (int i = 0; i < 10; i++) begin
      apb_read(STATUS, data);
      if (data[0])
        break;
    end
    if (data[2:0] != 3'b101)
      fail($sformatf("STATUS %08h during a frame, expected BUSY and LOADED", data));
    if (!frame_active)
      fail("frame ended before STATUS showed BUSY");
    $display("commit during a frame changes only the next frame");
    write_config(b);
    apb_write(CTRL, 1);
    wait_done(frame_limit(a));
    check_counters(0);
    wait_status(32'h6, 32'h4, 200, "commit");
    run_frame(b, 8'hF3);
    apb_read(STATUS, data);
    if (data[2:0] != 3'b100)
      fail($sformatf("STATUS %08h after the frames, expected LOADED", data));

    // Each frame must run with the configuration that was loaded or the one being committed, as a whole.
    // Since the next start has to find the new one, the choices chain from frame to frame. The start is
    // raised from 11 cycles before the commit completes on APB to 6 cycles after, around the capture.
    $display("commit against a frame start, one clock cycle apart");
    loaded = make_cfg(64, 4, 0, 0, 32, 4);
    fill_source(loaded);
    config_commit(loaded);
    for (int k = 0; k < 18; k++) begin
      cfg_t incoming = loaded;
      incoming.y_base = loaded.y_base ^ 40'h800;
      incoming.c_base = loaded.c_base ^ 40'h400;
      incoming.coef0 = random_coef();
      incoming.dither = k % 2;
      fill_source(incoming);
      write_config(incoming);
      expect_frame(loaded);
      candidates = '{loaded, incoming};
      fork
        apb_write(CTRL, 1);
        begin
          @(posedge pclk);
          @(posedge pclk);
          wait_cycles(k);
          start_frame(8'(k));
        end
      join
      wait_done(frame_limit(loaded));
      check_counters(0);
      wait_status(32'h6, 32'h4, 200, "commit against a frame start");
      loaded = incoming;
    end
    run_frame(loaded, 8'hFF);
  endtask
