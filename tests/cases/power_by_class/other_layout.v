// ----------------------------------------------------------------------
// other_layout.v
// Netlist of another layout, with a buffer the power table lacks
// ----------------------------------------------------------------------

module zcr (core_clk, data, q);
  input core_clk;
  input data;
  output q;

  wire clknet_0_core_clk;
  wire gated_clock;
  wire bank_clock;
  wire enable;
  wire tag;

  BUFx4f_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
  ICGx1_ASAP7_75t_R \u_lane_0.u_lane_gate.u_cell  (.CLK(clknet_0_core_clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clock));
  BUFx4f_ASAP7_75t_R \u_lane_0.u_luma_bank_0.u_macro_clock_buffer_0  (.A(gated_clock),
    .Y(bank_clock));
  fakeram_256x128 \u_lane_0.u_luma_bank_0.u_macro  (.clk(bank_clock),
    .ce_in(enable),
    .we_in(1'b0));
  SDFHx1_ASAP7_75t_L \u_lane_0.u_window_reader.tag[0]$_DFF_P_  (.CLK(gated_clock),
    .D(data),
    .SE(1'b0),
    .SI(1'b0),
    .QN(tag));
  INVx1_ASAP7_75t_R _000001_ (.A(tag),
    .Y(enable));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(tag),
    .Y(q));
endmodule
