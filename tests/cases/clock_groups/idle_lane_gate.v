// ----------------------------------------------------------------------
// idle_lane_gate.v
// Small clock tree with no register behind lane 1
// ----------------------------------------------------------------------

// Failure case of the clock groups: lane 1's register hangs on the
// trunk, so lane 1's gate clocks only its bank and its group is empty

module zcr (core_clk, enable, scan_en, data, q);
  input core_clk;
  input enable;
  input scan_en;
  input data;
  output [3:0] q;
  wire clk_trunk;
  wire lane_0_clk;
  wire lane_1_clk;
  wire lane_0_leaf;
  wire lane_1_leaf;
  wire bank_clk;

  // Trunk and lane gates
  BUFx4f_ASAP7_75t_L clkbuf_root (.A(core_clk), .Y(clk_trunk));
  ICGx1_ASAP7_75t_R \u_lane_0.u_lane_gate.u_cell  (.CLK(clk_trunk), .ENA(enable), .SE(scan_en), .GCLK(lane_0_clk));
  ICGx1_ASAP7_75t_R \u_lane_1.u_lane_gate.u_cell  (.CLK(clk_trunk), .ENA(enable), .SE(scan_en), .GCLK(lane_1_clk));
  BUFx4f_ASAP7_75t_L clkbuf_lane_0 (.A(lane_0_clk), .Y(lane_0_leaf));
  BUFx4f_ASAP7_75t_L clkbuf_lane_1 (.A(lane_1_clk), .Y(lane_1_leaf));

  // Lane registers and banks
  DFFHQNx1_ASAP7_75t_R \u_lane_0.u_tile_writer.count_DFF_P_  (.CLK(lane_0_leaf), .D(data), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_lane_1.u_tile_writer.count_DFF_P_  (.CLK(clk_trunk), .D(data), .QN(q[1]));
  fakeram_256x128 \u_lane_0.u_luma_bank_0.u_macro  (.clk(lane_0_leaf));
  fakeram_256x128 \u_lane_1.u_luma_bank_0.u_macro  (.clk(lane_1_leaf));

  // Free tree, direct and behind a register group gate
  DFFHQNx1_ASAP7_75t_R \u_frame_sequencer.alpha_DFF_P_  (.CLK(clk_trunk), .D(data), .QN(q[2]));
  ICGx1_ASAP7_75t_R \u_register_file.u_gate.u_cell  (.CLK(clk_trunk), .ENA(enable), .SE(scan_en), .GCLK(bank_clk));
  DFFHQNx1_ASAP7_75t_R \u_register_file.shadow_DFF_P_  (.CLK(bank_clk), .D(data), .QN(q[3]));
endmodule
