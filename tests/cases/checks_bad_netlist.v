// Netlist that misses the Vt and clock gating limits
module dof(clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [2:0] d;
  output [2:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted;
  ICGx1_ASAP7_75t_SL \u_pack.clockgate$_1  (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \u_pack.word[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(gated_clk),
    .D(d[0])
  );
  BUFx2_ASAP7_75t_SL _1_ (
    .Y(buffered_clk),
    .A(clk)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.status[0]$_DFF_P_  (
    .QN(q[1]),
    .CLK(buffered_clk),
    .D(d[1])
  );
  INVx1_ASAP7_75t_SL _2_ (
    .Y(inverted),
    .A(d[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.status[1]$_DFF_P_  (
    .QN(q[2]),
    .CLK(clk),
    .D(inverted)
  );
endmodule
