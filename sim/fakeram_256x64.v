// SRAM model, 256 x 64
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input  [7:0]       addr_in,
  input              we_in,
  input  [63:0] wd_in,
  input              clk,
  input              ce_in
);
  import dof_tb_pkg::*;

  reg [63:0] mem [0:255];
  integer i;

  // write stores the word, read returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // check the enable in the idle window, at the macro clock and in mid-cycle of the free clock
  always @(posedge clk)
    check_idle();

  always @(idle_tick)
    check_idle();

  task check_idle;
    if (idle_window) begin
      sram_idle_checks = sram_idle_checks + 1;
      if (ce_in !== 1'b0) begin
        sram_idle_errors = sram_idle_errors + 1;
        if (sram_idle_errors <= 5)
          $display("BENCH FAIL %t: %m ce_in is %b in the idle window", $realtime, ce_in);
      end
    end
  endtask

endmodule
