// ----------------------------------------------------------------------
// unknown_unit.v
// Netlist with a register of no known unit
// ----------------------------------------------------------------------

// Failure case of the unit count: u_histogram is no unit of the design
module zcr (core_clk, a, b, y, z);
  input core_clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_R _000001_ (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_lane_0.u_tile_writer.level[0]$_DFF_P_  (.CLK(core_clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R _000002_ (.A(n2), .Y(y));
  INVx1_ASAP7_75t_R _000003_ (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \u_lane_0.u_histogram.count[0]$_DFF_P_  (.CLK(core_clk), .D(n3), .QN(z));
endmodule
