// Configuration transfer into the core
module dof_cfg_sync
  import dof_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst,
  input  cfg_t cfg_staging,
  input  logic commit_req,
  output logic commit_busy,

  input  logic clk,
  input  logic core_rst,
  output cfg_t cfg_pending,
  output logic cfg_loaded
);

  // keep the committed set
  cfg_t committed;
  logic holding;
  logic request;
  logic drain;
  logic replay_armed;
  logic hold_reset;
  logic ack_sync;
  logic loaded_sync;

  // cross the handshake
  logic request_sync;
  logic acknowledge;
  logic capture;

  dof_sync_bit u_sync_ack (
    .clk (pclk),
    .rst (apb_rst),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  dof_sync_bit u_sync_loaded (
    .clk (pclk),
    .rst (apb_rst),
    .d   (cfg_loaded),
    .q   (loaded_sync)
  );

  // A replay is armed one cycle before its request rises and counts as busy from then on. A commit that
  // passed its busy check in the APB setup phase then meets an armed replay at worst, and takes its place.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      holding      <= 1'b0;
      request      <= 1'b0;
      drain        <= 1'b0;
      replay_armed <= 1'b0;
    end else if (commit_req) begin
      holding      <= 1'b1;
      request      <= 1'b1;
      replay_armed <= 1'b0;
    end else if (replay_armed) begin
      request      <= 1'b1;
      replay_armed <= 1'b0;
    end else if (request) begin
      if (ack_sync) begin
        request <= 1'b0;
        drain   <= 1'b1;
      end
    end else if (drain) begin
      if (!ack_sync)
        drain <= 1'b0;
    end else if (holding && !loaded_sync) begin
      replay_armed <= 1'b1;
    end
  end

  assign commit_busy = request | drain | replay_armed;

  // Clear the committed set one cycle after the request, so that the core sees the request fall while
  // the set is still stable.
  always_ff @(posedge pclk) begin
    hold_reset <= apb_rst;
  end

  always_ff @(posedge pclk) begin
    if (hold_reset)
      committed <= '0;
    else if (commit_req)
      committed <= cfg_staging;
  end

  // synchronize the request
  dof_sync_bit u_sync_request (
    .clk (clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_sync)
  );

  // Hold the loaded flag low for 64 cycles after a core reset, about six pclk cycles, so that the APB side
  // sees it fall after every core reset, in STATUS.LOADED and in the replay of the committed set.
  logic [5:0] wake;
  logic       awake;

  assign capture = request_sync & ~acknowledge & awake;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wake  <= '0;
      awake <= 1'b0;
    end else if (!awake) begin
      wake  <= wake + 6'd1;
      awake <= &wake;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      cfg_loaded  <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
        cfg_loaded  <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The committed set crosses without a synchronizer because it is stable while the request is up. Its
  // flops feed these capture registers directly, so the crossing can be bounded to one core period.
  always_ff @(posedge clk) begin
    if (capture)
      cfg_pending <= committed;
  end

endmodule
