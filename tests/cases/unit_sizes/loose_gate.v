// ----------------------------------------------------------------------
// loose_gate.v
// Netlist with a gate that reaches no unit
// ----------------------------------------------------------------------

// Failure case of the unit count: the NOR gate runs from ports to a port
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
  NOR2xp33_ASAP7_75t_R _000003_ (.A(a), .B(b), .Y(z));
endmodule
