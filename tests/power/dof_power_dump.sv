// Activity dump of the power runs
module dof_power_dump;

  string  file = "activity.vcd";
  string  window = "";
  longint skip_cycles;
  longint window_cycles;
  longint cycle;
  longint start_cycle;
  int     frame_starts;
  int     frame_dones;
  int     strays;
  longint busy_cycles;
  bit     dumping;
  real    start_ns;
  real    end_ns;

  always @(posedge dof_tb.clk) begin
    cycle <= cycle + 1;
    if (dof_tb.frm_start_valid && dof_tb.frm_start_ready)
      frame_starts <= frame_starts + 1;
    if (dof_tb.frm_done_valid && dof_tb.frm_done_ready)
      frame_dones <= frame_dones + 1;
  end

  // Count the busy cycles of the window, and those that do not match its kind
  always @(negedge dof_tb.clk)
    if (dumping) begin
      busy_cycles += dof_tb.frame_active;
      case (window)
        "workload": strays += !dof_tb.frame_active;
        "idle":     strays += dof_tb.frame_active || dof_tb.frm_start_valid;
        default:    ;
      endcase
    end

  // Hold the bench's copy of scan_out low, a guard from layouts whose chains ended without a gate. The chains
  // now end on an AND with scan_en, and the design's nets are left alone.
  initial
    force dof_tb.scan_out = '0;

  task automatic wait_cycles(longint cycles);
    longint last = cycle + cycles;
    while (cycle < last)
      @(negedge dof_tb.clk);
  endtask

  initial begin
    void'($value$plusargs("power_vcd=%s", file));
    void'($value$plusargs("power_window=%s", window));
    case (window)
      "workload": begin skip_cycles = 20000; window_cycles = 24000; end
      "idle":     begin skip_cycles = 1000;  window_cycles = 40000; end
      "pace4k":   begin skip_cycles = 0;     window_cycles = 0;     end
      default: begin
        $display("POWER FAIL: +power_window=workload|idle|pace4k is needed, not '%s'", window);
        $finish;
      end
    endcase
    void'($value$plusargs("power_skip=%d", skip_cycles));
    void'($value$plusargs("power_cycles=%d", window_cycles));

    // Wait for the event that opens the window: the first frame start, or the end of the second frame
    if (window == "idle")
      wait (frame_dones == 2);
    else
      wait (frame_starts == 1);
    @(negedge dof_tb.clk);
    wait_cycles(skip_cycles);

    // Dump whole clock cycles, edge to edge
    start_ns = $realtime;
    $display("POWER %s window opens at %0.3f ns", window, start_ns);
    $dumpfile(file);
    $dumpvars(0, dof_tb.dut);
    dumping = 1;
    start_cycle = cycle;
    if (window == "pace4k") begin
      wait (frame_starts == 2);
      @(negedge dof_tb.clk);
    end else begin
      wait_cycles(window_cycles);
    end
    dumping = 0;
    end_ns = $realtime;

    // Stop the dump 1 ps after the window, so that the file holds the time stamp of the window's end. The
    // simulator ignores $dumpoff and writes on to the end of the run, so the power script cuts the file to the
    // window.
    #0.001;
    $dumpoff;
    $display("POWER %s_start_ns %0.3f", window, start_ns);
    $display("POWER %s_end_ns %0.3f", window, end_ns);
    $display("POWER %s_cycles %0d", window, cycle - start_cycle);
    $display("POWER %s_busy_cycles %0d", window, busy_cycles);
    if (strays != 0)
      $display("POWER FAIL: %0d cycles of the %s window are not of its kind", strays, window);

    // End a long run at the window's end when asked, ahead of the bench's own verdict
    if ($test$plusargs("power_finish")) begin
      $display("POWER %s run ended after the window, with no bench verdict", window);
      $finish;
    end
  end

endmodule
