// ----------------------------------------------------------------------
// unnamed_register.v
// Netlist with a register that lost its name
// ----------------------------------------------------------------------

// Failure case of the unit count: register _000003_ has no hierarchy
module zcr (core_clk, a, b, y, z);
  input core_clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_R _000001_ (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_blender.beat_luma[0]$_DFF_P_  (.CLK(core_clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R _000002_ (.A(n2), .Y(y));
  DFFHQNx1_ASAP7_75t_R _000003_ (.CLK(core_clk), .D(n1), .QN(z));
endmodule
