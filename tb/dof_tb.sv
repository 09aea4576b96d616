// Concarneau-DOF top-level testbench
module dof_tb;
  import dof_tb_pkg::*;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         rd_arvalid;
  logic         rd_arready;
  logic [39:0]  rd_araddr;
  logic [3:0]   rd_arid;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic [1:0]   rd_arburst;
  logic         rd_rvalid;
  logic         rd_rready;
  logic [255:0] rd_rdata;
  logic [3:0]   rd_rid;
  logic [1:0]   rd_rresp;
  logic         rd_rlast;

  logic         wr_awvalid;
  logic         wr_awready;
  logic [39:0]  wr_awaddr;
  logic [3:0]   wr_awid;
  logic [7:0]   wr_awlen;
  logic [2:0]   wr_awsize;
  logic [1:0]   wr_awburst;
  logic         wr_wvalid;
  logic         wr_wready;
  logic [255:0] wr_wdata;
  logic [31:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_bvalid;
  logic         wr_bready;
  logic [3:0]   wr_bid;
  logic [1:0]   wr_bresp;

  logic         frm_start_valid;
  logic         frm_start_ready;
  logic [7:0]   frm_start_tag;
  logic         frm_done_valid;
  logic         frm_done_ready;
  logic [7:0]   frm_done_tag;
  logic         frm_done_error;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dof dut (.*);

  // register offsets
  localparam bit [11:0] ID        = 12'h000;
  localparam bit [11:0] CTRL      = 12'h004;
  localparam bit [11:0] STATUS    = 12'h008;
  localparam bit [11:0] FRAMES    = 12'h00C;
  localparam bit [11:0] ERROR     = 12'h010;
  localparam bit [11:0] DITHER    = 12'h050;
  localparam bit [11:0] COEF_P0   = 12'h060;
  localparam bit [11:0] COEF_P1   = 12'h064;
  localparam bit [31:0] ID_VALUE  = 32'h444F_4601;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  string test;
  int    seed;
  real   period_ns;
  real   clk_high_ns;
  real   clk_low_ns;

  // ------------------------------------------------------------------
  // Failures and verdict

  int     fail_count;
  longint stop_cycle;
  longint cyc;
  bit     frame_active;

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= 12)
      $display("BENCH FAIL %t: %s", $realtime, msg);
    if (fail_count == 1)
      stop_cycle = cyc + 200;
  endfunction

  task automatic finish_run();
    if (fail_count == 0 && sram_idle_errors == 0) begin
      $display("test %s done at %t, %0d cycles", test, $realtime, cyc);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d SRAM enable errors in test %s",
               fail_count, sram_idle_errors, test);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (stop_cycle != 0 && cyc >= stop_cycle)
      finish_run();

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #(0.2);
    forever begin
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      #(clk_low_ns);
    end
  end

  // APB clock at 10 ns with a phase offset, asynchronous to clk
  initial begin
    pclk = 0;
    #(3.37);
    forever begin
      pclk = 1;
      #(5.0);
      pclk = 0;
      #(5.0);
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  // ------------------------------------------------------------------
  // Resets

  bit     checks_armed;
  int     core_edges_out;
  int     apb_edges_out;

  // Hold the design's own assertions off until both domains have been through their first reset, because
  // before that they would judge the random start state.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0 && presetn === 1'b0);
    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (4) @(posedge pclk);
    $asserton;
  end

  task automatic core_reset(int cycles = 8);
    @(posedge clk);
    #(period_ns * 0.31);
    rst_n = 0;
    checks_armed = 1;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1;
  endtask

  task automatic apb_reset(int cycles = 4);
    @(posedge pclk);
    #(2.9);
    presetn = 0;
    checks_armed = 1;
    repeat (cycles) @(posedge pclk);
    #(3.1);
    presetn = 1;
  endtask

  // Assert both resets together, in either order, each at its own minimum length
  task automatic both_resets(bit core_first, int skew_cycles);
    fork
      begin
        if (!core_first)
          repeat (skew_cycles) @(posedge clk);
        core_reset(8);
      end
      begin
        if (core_first)
          repeat (skew_cycles) @(posedge clk);
        apb_reset(4);
      end
    join
  endtask

  // Edges since the reset input rose, saturating
  always @(posedge clk)
    if (!rst_n) core_edges_out <= 0;
    else if (core_edges_out < 1000) core_edges_out <= core_edges_out + 1;

  always @(posedge pclk)
    if (!presetn) apb_edges_out <= 0;
    else if (apb_edges_out < 1000) apb_edges_out <= apb_edges_out + 1;

  // Core outputs while reset holds the core: low at the reset input and for the two synchronizer edges
  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        if (rd_arvalid && rd_arready) fail("AR handshake while rst_n is low");
        if (rd_rvalid && rd_rready)   fail("R handshake while rst_n is low");
        if (wr_awvalid && wr_awready) fail("AW handshake while rst_n is low");
        if (wr_wvalid && wr_wready)   fail("W handshake while rst_n is low");
        if (wr_bvalid && wr_bready)   fail("B handshake while rst_n is low");
        if (frm_start_valid && frm_start_ready) fail("frame start handshake while rst_n is low");
        if (frm_done_valid && frm_done_ready)   fail("frame done handshake while rst_n is low");
      end
      if (!rst_n || core_edges_out < 2) begin
        if ({rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, frm_start_ready, frm_done_valid} !== 7'b0)
          fail($sformatf("core valid or ready output high in reset: arvalid %b rready %b awvalid %b wvalid %b bready %b start_ready %b done_valid %b",
                         rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, frm_start_ready, frm_done_valid));
      end else begin
        if ($isunknown({rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, frm_start_ready, frm_done_valid}))
          fail("core control output unknown after reset");
        if (core_edges_out >= 4 && wr_bready !== 1'b1)
          fail("wr_bready low with the core out of reset");
        if (scan_out !== 16'h0)
          fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_armed) begin
      if (!presetn && apb_psel && apb_penable && apb_pready)
        fail("APB transfer completes while presetn is low");
      if ((!presetn || apb_edges_out < 2) && apb_pready !== 1'b0)
        fail("apb_pready high in reset");
      if (presetn && apb_edges_out >= 4 && apb_pready !== 1'b1)
        fail("apb_pready low with the APB side out of reset");
    end
  end

  // ------------------------------------------------------------------
  // AXI read slave

  typedef struct {
    bit [39:0] addr;
    int        beats;
    int        sent;
    longint    ready_at;
    bit [1:0]  resp;
    int        error_beat;
  } rd_burst_t;

  int ar_ready_pct  = 100;
  int rd_gap_pct    = 0;
  int rd_lat_min    = 16;
  int rd_lat_max    = 60;
  bit rd_interleave = 1;
  bit rd_last_random = 0;
  int rd_error_at   = -1;
  bit [1:0] rd_error_resp = SLVERR;

  rd_burst_t rd_queue [2][$];
  int        rd_current;
  int        frame_ar_count;
  int        frame_rd_beats;
  bit        frame_rd_error;
  cfg_t      candidates [$];
  bit        candidate_chosen;
  cfg_t      frame_cfg;

  bit        ar_pending;
  bit [39:0] ar_held_addr;
  bit [3:0]  ar_held_id;
  bit [7:0]  ar_held_len;
  bit [2:0]  ar_held_size;
  bit [1:0]  ar_held_burst;

  function automatic bit [255:0] src_beat(bit [39:0] addr);
    bit [255:0] beat;
    for (int i = 0; i < 16; i++)
      beat[16 * i +: 16] = src16[src_index(addr) + 22'(i)];
    return beat;
  endfunction

  // Select the candidate configuration whose first read matches
  function automatic void choose_candidate(bit [39:0] addr);
    if (candidate_chosen || candidates.size() < 2)
      return;
    candidate_chosen = 1;
    foreach (candidates[i]) begin
      build_expected(candidates[i]);
      if (exp_ar.size() > 0 && exp_ar[0].addr == addr) begin
        frame_cfg = candidates[i];
        $display("  frame runs with candidate %0d: %s", i, cfg_text(frame_cfg));
        return;
      end
    end
    fail($sformatf("first read %h matches no candidate configuration", addr));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_queue[0].delete();
      rd_queue[1].delete();
      rd_current <= -1;
      rd_rvalid <= 0;
      rd_rdata <= {8{$urandom}};
      rd_rid <= 4'($urandom);
      rd_rresp <= 2'($urandom);
      rd_rlast <= $urandom_range(1);
      rd_arready <= 1;
      ar_pending <= 0;
    end else if (!checks_armed) begin
      rd_rvalid <= 0;
      rd_current <= -1;
      rd_arready <= 0;
    end else begin
      // address channel checks
      if (ar_pending) begin
        if (!rd_arvalid)
          fail("rd_arvalid dropped before rd_arready");
        else if ({rd_araddr, rd_arid, rd_arlen, rd_arsize, rd_arburst} !== {ar_held_addr, ar_held_id, ar_held_len, ar_held_size, ar_held_burst})
          fail("AR payload changed while waiting for rd_arready");
      end
      ar_pending <= rd_arvalid && !rd_arready;
      ar_held_addr <= rd_araddr;
      ar_held_id <= rd_arid;
      ar_held_len <= rd_arlen;
      ar_held_size <= rd_arsize;
      ar_held_burst <= rd_arburst;

      if (rd_arvalid && rd_arready) begin
        rd_burst_t burst;
        int id;
        id = int'(rd_arid[0]);
        if (rd_arid > 1)
          fail($sformatf("rd_arid %0d", rd_arid));
        if (rd_arsize != 3'd5 || rd_arburst != 2'd1)
          fail($sformatf("AR size %0d burst %0d", rd_arsize, rd_arburst));
        if (rd_arlen != (id == 0 ? 8'd15 : 8'd7))
          fail($sformatf("AR len %0d for ID %0d", rd_arlen, id));
        if ({1'b0, rd_araddr[11:0]} + 13'(32 * (rd_arlen + 1)) > 13'd4096)
          fail($sformatf("read burst at %h crosses 4 KB", rd_araddr));
        if (!src_inside(rd_araddr))
          fail($sformatf("read at %h outside the source memory", rd_araddr));
        if (!frame_active)
          fail($sformatf("read at %h with no frame in flight", rd_araddr));

        // expected tile sequence
        choose_candidate(rd_araddr);
        if (exp_ar.size() == 0)
          fail($sformatf("read %0d at %h ID %0d beyond the expected tiles", frame_ar_count, rd_araddr, rd_arid));
        else begin
          if (exp_ar[0].addr != rd_araddr || exp_ar[0].id != rd_arid)
            fail($sformatf("read %0d at %h ID %0d, expected %h ID %0d",
                           frame_ar_count, rd_araddr, rd_arid, exp_ar[0].addr, exp_ar[0].id));
          void'(exp_ar.pop_front());
        end

        burst.addr = rd_araddr;
        burst.beats = int'(rd_arlen) + 1;
        burst.sent = 0;
        burst.ready_at = cyc + $urandom_range(rd_lat_max, rd_lat_min);
        burst.resp = OKAY;
        burst.error_beat = -1;
        if (frame_ar_count == rd_error_at) begin
          burst.resp = rd_error_resp;
          burst.error_beat = $urandom_range(burst.beats - 1);
        end
        frame_ar_count++;
        rd_queue[id].push_back(burst);
        if (rd_queue[id].size() > 16)
          fail($sformatf("%0d read bursts outstanding on ID %0d", rd_queue[id].size(), id));
      end

      // data channel
      if (rd_rvalid && rd_rready && rd_current >= 0) begin
        rd_queue[rd_current][0].sent++;
        frame_rd_beats++;
        if (rd_rresp != OKAY)
          frame_rd_error = 1;
        if (rd_queue[rd_current][0].sent == rd_queue[rd_current][0].beats)
          void'(rd_queue[rd_current].pop_front());
      end

      if (!(rd_rvalid && !rd_rready) || rd_current < 0) begin
        bit ready0;
        bit ready1;
        bit mid0;
        bit mid1;
        int pick;
        ready0 = rd_queue[0].size() > 0 && rd_queue[0][0].ready_at <= cyc;
        ready1 = rd_queue[1].size() > 0 && rd_queue[1][0].ready_at <= cyc;
        mid0 = ready0 && rd_queue[0][0].sent > 0;
        mid1 = ready1 && rd_queue[1][0].sent > 0;
        pick = -1;
        if (ready0 && ready1) begin
          if (rd_interleave) pick = $urandom_range(1);
          else if (mid1) pick = 1;
          else if (mid0) pick = 0;
          else pick = $urandom_range(1);
        end else if (ready0) pick = 0;
        else if (ready1) pick = 1;
        if (pick >= 0 && $urandom_range(99) < rd_gap_pct)
          pick = -1;

        if (pick >= 0) begin
          rd_burst_t burst;
          burst = rd_queue[pick][0];
          rd_current <= pick;
          rd_rvalid <= 1;
          rd_rid <= 4'(pick);
          rd_rdata <= src_beat(burst.addr + 40'(32 * burst.sent));
          rd_rlast <= rd_last_random ? 1'($urandom_range(1)) : 1'(burst.sent == burst.beats - 1);
          rd_rresp <= (burst.error_beat == burst.sent) ? burst.resp : OKAY;
        end else begin
          rd_rvalid <= 0;
          rd_rdata <= {8{$urandom}};
          rd_rid <= 4'($urandom_range(1));
          rd_rresp <= 2'($urandom);
          rd_rlast <= $urandom_range(1);
        end
      end

      rd_arready <= $urandom_range(99) < ar_ready_pct;
    end
  end

  // ------------------------------------------------------------------
  // AXI write slave

  typedef struct {
    longint   due;
    bit [1:0] resp;
  } wr_resp_t;

  int aw_ready_pct = 100;
  int w_ready_pct  = 100;
  int b_lat_min    = 2;
  int b_lat_max    = 20;
  int wr_error_at  = -1;
  bit [1:0] wr_error_resp = SLVERR;

  bit [39:0]  aw_queue [$];
  wr_resp_t   b_queue [$];
  int         w_beat;
  int         frame_aw_count;
  int         frame_w_bursts;
  int         frame_b_count;
  int         aw_total;
  int         w_bursts_total;
  bit         frame_wr_error;
  byte unsigned dst_count [bit [34:0]];

  bit         aw_pending;
  bit [39:0]  aw_held_addr;
  bit [16:0]  aw_held_ctrl;
  bit         w_pending;
  bit [288:0] w_held;
  bit         b_real;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_queue.delete();
      b_queue.delete();
      w_beat = 0;
      aw_total = 0;
      w_bursts_total = 0;
      wr_awready <= 1;
      wr_wready <= 1;
      wr_bvalid <= 0;
      wr_bresp <= 2'($urandom);
      wr_bid <= 0;
      aw_pending <= 0;
      w_pending <= 0;
      b_real <= 0;
    end else if (!checks_armed) begin
      wr_awready <= 0;
      wr_wready <= 0;
      wr_bvalid <= 0;
      b_real <= 0;
    end else begin
      // stable payloads
      if (aw_pending) begin
        if (!wr_awvalid)
          fail("wr_awvalid dropped before wr_awready");
        else if ({wr_awaddr, wr_awid, wr_awlen, wr_awsize, wr_awburst} !== {aw_held_addr, aw_held_ctrl})
          fail("AW payload changed while waiting for wr_awready");
      end
      aw_pending <= wr_awvalid && !wr_awready;
      aw_held_addr <= wr_awaddr;
      aw_held_ctrl <= {wr_awid, wr_awlen, wr_awsize, wr_awburst};
      if (w_pending) begin
        if (!wr_wvalid)
          fail("wr_wvalid dropped before wr_wready");
        else if ({wr_wdata, wr_wstrb, wr_wlast} !== w_held)
          fail("W payload changed while waiting for wr_wready");
      end
      w_pending <= wr_wvalid && !wr_wready;
      w_held <= {wr_wdata, wr_wstrb, wr_wlast};

      // W never ahead of its AW
      if (wr_wvalid && aw_total <= w_bursts_total)
        fail("wr_wvalid high for a burst whose AW has not been accepted");

      if (wr_awvalid && wr_awready) begin
        if (wr_awid != 0 || wr_awlen != 8'd1 || wr_awsize != 3'd5 || wr_awburst != 2'd1)
          fail($sformatf("AW id %0d len %0d size %0d burst %0d", wr_awid, wr_awlen, wr_awsize, wr_awburst));
        if (wr_awaddr[5:0] != 0)
          fail($sformatf("write burst at %h not 64-byte aligned", wr_awaddr));
        if ({1'b0, wr_awaddr[11:0]} + 13'd64 > 13'd4096)
          fail($sformatf("write burst at %h crosses 4 KB", wr_awaddr));
        if (!frame_active)
          fail($sformatf("write burst at %h with no frame in flight", wr_awaddr));
        if (exp_aw.size() == 0)
          fail($sformatf("write burst %0d at %h beyond the expected bursts", frame_aw_count, wr_awaddr));
        else begin
          if (exp_aw[0] != wr_awaddr)
            fail($sformatf("write burst %0d at %h, expected %h", frame_aw_count, wr_awaddr, exp_aw[0]));
          void'(exp_aw.pop_front());
        end
        aw_queue.push_back(wr_awaddr);
        aw_total++;
        frame_aw_count++;
      end

      if (wr_wvalid && wr_wready && aw_queue.size() > 0) begin
        bit [39:0] addr;
        addr = aw_queue[0] + 40'(32 * w_beat);
        if (wr_wstrb != '1)
          fail($sformatf("wr_wstrb %h at %h", wr_wstrb, addr));
        if (wr_wlast != (w_beat == 1))
          fail($sformatf("wr_wlast %b on beat %0d at %h", wr_wlast, w_beat, addr));
        check_word(addr, wr_wdata);
        if (w_beat == 1) begin
          wr_resp_t response;
          response.due = cyc + $urandom_range(b_lat_max, b_lat_min);
          response.resp = OKAY;
          if (frame_w_bursts == wr_error_at)
            response.resp = wr_error_resp;
          b_queue.push_back(response);
          void'(aw_queue.pop_front());
          w_bursts_total++;
          frame_w_bursts++;
          w_beat = 0;
          if (b_queue.size() > 16)
            fail($sformatf("%0d write bursts waiting for a response", b_queue.size()));
        end else begin
          w_beat = 1;
        end
      end

      // response channel
      if (wr_bvalid && wr_bready && b_real) begin
        if (wr_bresp != OKAY)
          frame_wr_error = 1;
        frame_b_count++;
        void'(b_queue.pop_front());
      end
      if (!(wr_bvalid && !wr_bready) || !b_real) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cyc) begin
          wr_bvalid <= 1;
          b_real <= 1;
          wr_bresp <= b_queue[0].resp;
          wr_bid <= 0;
        end else begin
          wr_bvalid <= 0;
          b_real <= 0;
          wr_bresp <= 2'($urandom);
        end
      end

      wr_awready <= $urandom_range(99) < aw_ready_pct;
      wr_wready <= $urandom_range(99) < w_ready_pct;
    end
  end

  // Compare one written word against the reference
  function automatic void check_word(bit [39:0] addr, bit [255:0] data);
    bit [34:0] key = addr[39:5];
    if (!dst_exp.exists(key)) begin
      fail($sformatf("write at %h outside the crop", addr));
      return;
    end
    if (dst_count.exists(key)) begin
      fail($sformatf("word at %h written twice", addr));
      return;
    end
    dst_count[key] = 1;
    if (data != dst_exp[key]) begin
      bit [39:0] offset = addr - frame_cfg.dst_base;
      int y = int'(offset / 40'(frame_cfg.dst_stride));
      int xbyte = int'(offset % 40'(frame_cfg.dst_stride));
      for (int i = 0; i < 32; i++)
        if (data[8 * i +: 8] != dst_exp[key][8 * i +: 8]) begin
          fail($sformatf("output at %h pixel x %0d y %0d %s: got %02h expected %02h (word %h, expected %h)",
                         addr + 40'(i), (xbyte + i) / 2, y, (i % 2) ? "C" : "Y",
                         data[8 * i +: 8], dst_exp[key][8 * i +: 8], data, dst_exp[key]));
          break;
        end
    end
  endfunction

  // ------------------------------------------------------------------
  // Frame handshake

  bit [7:0] frame_tag;
  bit     frame_reject;
  longint frame_start_cycle;
  longint frame_done_cycle;
  int     frames_done;
  int     frames_started;
  int     last_done_frame;
  int     done_ready_pct = 100;
  bit     done_checked;
  bit     done_pending;
  bit [8:0] done_held;
  bit     idle_check_on;

  bit       start_request;
  bit [7:0] start_tag;

  always @(posedge clk) begin
    frm_start_valid <= start_request;
    frm_start_tag <= start_request ? start_tag : 8'($urandom);
    if (!rst_n) begin
      frame_active = 0;
      done_checked = 0;
      done_pending <= 0;
      frm_done_ready <= 1;
    end else if (checks_armed && core_edges_out >= 2) begin
      if (frm_start_ready && frame_active)
        fail("frm_start_ready high with a frame in flight");
      if (done_pending) begin
        if (!frm_done_valid)
          fail("frm_done_valid dropped before frm_done_ready");
        else if ({frm_done_tag, frm_done_error} !== done_held)
          fail("frame done tag or error changed while waiting for frm_done_ready");
      end
      done_pending <= frm_done_valid && !frm_done_ready;
      done_held <= {frm_done_tag, frm_done_error};

      if (frm_start_valid && frm_start_ready) begin
        start_request = 0;
        frm_start_valid <= 0;
        frame_active = 1;
        frame_tag = frm_start_tag;
        frame_start_cycle = cyc;
        frames_started++;
      end

      if (frm_done_valid && !done_checked) begin
        done_checked = 1;
        check_done();
      end
      if (frm_done_valid && frm_done_ready) begin
        last_done_frame = frames_started;
        frame_active = 0;
        done_checked = 0;
        frame_done_cycle = cyc;
        frames_done++;
      end
      frm_done_ready <= $urandom_range(99) < done_ready_pct;
    end
  end

  function automatic void check_done();
    bit expect_error = frame_reject || frame_rd_error || frame_wr_error;
    if (!frame_active) begin
      fail($sformatf("frame done (tag %h) with no frame in flight", frm_done_tag));
      return;
    end
    if (frm_done_tag != frame_tag)
      fail($sformatf("done tag %h, expected %h", frm_done_tag, frame_tag));
    if (frm_done_error != expect_error)
      fail($sformatf("done error %b, expected %b (reject %b, read error %b, write error %b)",
                     frm_done_error, expect_error, frame_reject, frame_rd_error, frame_wr_error));
    if (rd_queue[0].size() + rd_queue[1].size() != 0)
      fail($sformatf("done with %0d read bursts outstanding", rd_queue[0].size() + rd_queue[1].size()));
    if (aw_queue.size() != 0 || b_queue.size() != 0 || wr_bvalid)
      fail($sformatf("done with %0d write bursts not answered", aw_queue.size() + b_queue.size()));
    if (exp_ar.size() != 0)
      fail($sformatf("done with %0d tile reads missing, next %h", exp_ar.size(), exp_ar[0].addr));
    if (exp_aw.size() != 0)
      fail($sformatf("done with %0d write bursts missing, next %h", exp_aw.size(), exp_aw[0]));
    if (dst_count.num() != dst_exp.num())
      fail($sformatf("done with %0d of %0d output words written", dst_count.num(), dst_exp.num()));
    if (frame_reject && (frame_ar_count != 0 || frame_aw_count != 0))
      fail("memory traffic for a rejected configuration");
  endfunction

  // Idle window for the SRAM enable check, updated away from the rising edge
  always @(negedge clk) begin
    idle_window = idle_check_on && rst_n && core_edges_out > 4 && !frame_active && !frm_start_valid
                  && frames_done > 0 && cyc > frame_done_cycle + 2;
    idle_tick = !idle_tick;
  end

  // ------------------------------------------------------------------
  // APB master

  event        apb_done;
  bit [31:0]   apb_rdata;
  bit          apb_err;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && presetn) begin
      apb_rdata = apb_prdata;
      apb_err = apb_pslverr;
      ->apb_done;
    end
    if (checks_armed && presetn && apb_psel && apb_penable && apb_pready && $isunknown({apb_prdata, apb_pslverr}))
      fail("APB read data or error unknown");
  end

  // Drive the bus 1 ns after the edge. With immediate set, the setup phase starts at once.
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err,
                            input bit immediate = 0);
    if (!immediate) begin
      @(posedge pclk);
      #(1.0);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1;
    @(apb_done);
    rdata = apb_rdata;
    err = apb_err;
    #(1.0);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = $urandom_range(1);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // Master side of the APB rules
  bit        apb_setup_seen;
  bit [44:0] apb_setup_held;

  always @(posedge pclk) begin
    if (apb_psel && !apb_penable) begin
      apb_setup_seen <= 1;
      apb_setup_held <= {apb_pwrite, apb_paddr, apb_pwdata};
    end else if (apb_psel && apb_penable) begin
      if (!apb_setup_seen)
        fail("APB access phase without a setup phase");
      if ({apb_pwrite, apb_paddr, apb_pwdata} != apb_setup_held)
        fail("APB address or data changed in the access phase");
      if (apb_pready)
        apb_setup_seen <= 0;
    end else begin
      if (apb_penable)
        fail("apb_penable high without apb_psel");
      apb_setup_seen <= 0;
    end
  end

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb_access(1, addr, data, rdata, err);
    if (err != expect_err)
      fail($sformatf("APB write %03h = %08h: pslverr %b, expected %b", addr, data, err, expect_err));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_err = 0);
    bit err;
    apb_access(0, addr, 0, data, err);
    if (err != expect_err)
      fail($sformatf("APB read %03h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if (data != value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // ------------------------------------------------------------------
  // Frame driver

  int frames_expected;

  task automatic write_config(cfg_t c);
    bit [31:0] words [REG_COUNT];
    cfg_to_regs(c, words);
    for (int i = 0; i < 15; i++)
      apb_write(reg_offset(i), words[i]);
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS %08h after %0d reads", what, data, limit));
  endtask

  task automatic commit();
    apb_write(CTRL, 1);
    wait_status(32'h6, 32'h4, 200, "commit");
  endtask

  task automatic config_commit(cfg_t c);
    write_config(c);
    commit();
  endtask

  // Set up the expectations of the next frame
  task automatic expect_frame(cfg_t c, bit rebuild = 1);
    frame_cfg = c;
    candidates.delete();
    candidate_chosen = 0;
    if (rebuild)
      build_expected(c);
    frame_reject = !cfg_valid(c);
    frame_ar_count = 0;
    frame_rd_beats = 0;
    frame_rd_error = 0;
    frame_aw_count = 0;
    frame_w_bursts = 0;
    frame_b_count = 0;
    frame_wr_error = 0;
    dst_count.delete();
  endtask

  // Raise frm_start_valid from the next edge and hold it until the handshake
  task automatic start_frame(bit [7:0] tag, int limit = 20000);
    int started = frames_started;
    int waited = 0;
    start_tag = tag;
    start_request = 1;
    while (frames_started == started && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(0.05);
    if (frames_started == started) begin
      fail($sformatf("frame %h not accepted after %0d cycles", tag, limit));
      start_request = 0;
    end
  endtask

  // Wait for the done handshake of the frame started last, which may already have happened
  task automatic wait_done(int limit);
    int waited = 0;
    while (frame_active && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (frame_active)
      fail($sformatf("frame %h not done after %0d cycles: %0d reads issued, %0d beats, %0d bursts written, %0d responses",
                     frame_tag, limit, frame_ar_count, frame_rd_beats, frame_w_bursts, frame_b_count));
    else if (last_done_frame != frames_started)
      fail($sformatf("frame %h ended without its done handshake", frame_tag));
  endtask

  // Poll FRAMES until it counts the frame, then compare ERROR
  task automatic check_counters(bit [2:0] error_bits);
    bit [31:0] data;
    frames_expected = (frames_expected + 1) % 65536;
    for (int i = 0; i < 50; i++) begin
      apb_read(FRAMES, data);
      if (data == frames_expected)
        break;
    end
    if (data != frames_expected)
      fail($sformatf("FRAMES reads %0d, expected %0d", data, frames_expected));
    apb_read(ERROR, data);
    if (data != 32'(error_bits))
      fail($sformatf("ERROR reads %08h, expected %08h", data, error_bits));
  endtask

  function automatic int frame_limit(cfg_t c);
    return (c.ch / 4 + 3) * (c.cw + 200) * 4 + 20000;
  endfunction

  // Run one frame with the committed configuration and check everything
  task automatic run_frame(cfg_t c, bit [7:0] tag, bit rebuild = 1, bit counters = 1);
    bit [2:0] error_bits;
    $display("frame %h: %s", tag, cfg_text(c));
    expect_frame(c, rebuild);
    start_frame(tag);
    wait_done(frame_limit(c));
    if (counters) begin
      error_bits = {frame_reject, frame_wr_error, frame_rd_error};
      check_counters(error_bits);
      if (error_bits != 0)
        apb_write(ERROR, 32'h7);
    end
  endtask

  // ------------------------------------------------------------------
  // Configurations and source data

  function automatic cfg_t make_cfg(int w, int h, int cx, int cy, int cw, int ch);
    cfg_t c;
    int tiles = (w + 63) / 64;
    int rows = (h + 3) / 4;
    c.src_w = w;
    c.src_h = h;
    c.cx = cx;
    c.cy = cy;
    c.cw = cw;
    c.ch = ch;
    c.y_stride = 32'(tiles * 512 + 512 * $urandom_range(2));
    c.c_stride = 32'(tiles * 256 + 256 * $urandom_range(3, 1));
    if (rows * c.y_stride > 32'h1F_0000)
      c.y_stride = 32'(tiles * 512);
    if (rows * c.c_stride > 32'h1F_0000)
      c.c_stride = 32'(tiles * 256);
    c.y_base = {src_window, 22'h0} + 40'(512 * $urandom_range(15));
    c.c_base = {src_window, 22'h0} + 40'h20_0000 + 40'(256 * $urandom_range(15));
    c.dst_base = {8'($urandom_range(8'hEF)), $urandom} & ~40'h3F;
    c.dst_stride = 32'(2 * cw + 64 * $urandom_range(3));
    c.dither = 1;
    c.coef0 = 32'h0000_4000;
    c.coef1 = 32'hFC24_24FC;
    return c;
  endfunction

  function automatic bit [15:0] random_sample();
    case ($urandom_range(15))
      0: return 16'hFFC0 | 16'($urandom_range(63));
      1: return 16'($urandom_range(63));
      default: return 16'($urandom);
    endcase
  endfunction

  // Fill every tile of the source frame with random samples
  function automatic void fill_source(cfg_t c);
    for (int t = 0; t < c.src_h / 4; t++)
      for (int k = 0; k < c.src_w / 64; k++) begin
        bit [39:0] y = c.y_base + 40'(t) * 40'(c.y_stride) + 40'(512 * k);
        bit [39:0] ch = c.c_base + 40'(t) * 40'(c.c_stride) + 40'(256 * k);
        for (int i = 0; i < 256; i++)
          src16[src_index(y) + 22'(i)] = random_sample();
        for (int i = 0; i < 128; i++)
          src16[src_index(ch) + 22'(i)] = random_sample();
      end
  endfunction

  function automatic bit [31:0] random_coef();
    bit [31:0] word;
    for (int k = 0; k < 4; k++)
      word[8 * k +: 8] = 8'($urandom_range(255));
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Model-generated cases

  bit [255:0] case_image [SRC_WORDS];

  task automatic run_cases(ref int tag);
    int fd;
    string line;
    string name;
    int count = 0;
    bit [31:0] regs [REG_COUNT];
    bit [255:0] marker = {8{32'hA5C3_5A3C}};
    cfg_t c;

    fd = $fopen("tests/cases/cases.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/cases.txt cannot be read");
      return;
    end
    while (!$feof(fd)) begin
      void'($fgets(line, fd));
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      name = line;
      count++;

      // load registers and source
      foreach (regs[i]) regs[i] = 0;
      $readmemh({"tests/cases/", name, "_regs.memh"}, regs);
      foreach (case_image[i]) case_image[i] = 0;
      $readmemh({"tests/cases/", name, "_src.memh"}, case_image);
      foreach (case_image[i])
        for (int j = 0; j < 16; j++)
          src16[22'(16 * i + j)] = case_image[i][16 * j +: 16];
      src_window = 0;
      c = regs_to_cfg(regs);

      // expected output from the case file, compared with the bench reference
      build_expected(c);
      foreach (case_image[i]) case_image[i] = marker;
      $readmemh({"tests/cases/", name, "_dst.memh"}, case_image);
      begin
        int present = 0;
        int differ = 0;
        foreach (case_image[i])
          if (case_image[i] != marker) begin
            bit [34:0] key = 35'(i);
            present++;
            if (!dst_exp.exists(key) || dst_exp[key] != case_image[i]) begin
              differ++;
              if (differ == 1)
                fail($sformatf("case %s: reference and case file differ at %h", name, 40'(i) * 32));
            end
            dst_exp[key] = case_image[i];
          end
        if (present != dst_exp.num())
          fail($sformatf("case %s: reference has %0d words, case file %0d", name, dst_exp.num(), present));
        $display("case %s: %0d output words, %0d differ from the reference", name, present, differ);
      end

      config_commit(c);
      run_frame(c, 8'(tag), 0);
      tag++;
    end
    $fclose(fd);
    if (count == 0)
      fail("tests/cases/cases.txt lists no case");
  endtask

  // ------------------------------------------------------------------
  // Watchdog

  longint watchdog_cycles = 2_000_000;

  always @(posedge clk)
    if (cyc > watchdog_cycles && stop_cycle == 0) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cyc));
    end

  // ------------------------------------------------------------------
  // Runs

  `include "dof_tb_runs.svh"

  initial begin
    $timeformat(-9, 3, " ns", 12);
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n = 0;
    presetn = 0;
    frm_done_ready = 0;
    fail_count = 0;
    stop_cycle = 0;
    cyc = 0;
    checks_armed = 0;
    idle_window = 0;
    idle_check_on = 0;
    sram_idle_checks = 0;
    sram_idle_errors = 0;
    frame_active = 0;
    frames_done = 0;
    frames_started = 0;
    last_done_frame = 0;
    frames_expected = 0;
    frame_done_cycle = 0;
    frm_start_valid = 0;
    frm_start_tag = 0;
    start_request = 0;
    start_tag = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = 0;
    src_window = 18'h2_A5B7;

    $display("test %s seed %0d clk %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":   run_workload();
      "pace4k":     run_pace4k();
      "crop":       run_crop();
      "coef":       run_coef();
      "axi_stress": run_axi_stress();
      "axi_error":  run_axi_error();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "reset_mix":  run_reset_mix();
      "idle":       run_idle();
      "regs":       run_regs();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
