// ----------------------------------------------------------------------
// port_reached.v
// Failing case: the asynchronous stage also drives a port
// ----------------------------------------------------------------------

module zcr (clk, reset_n, pending);
  input  clk;
  input  reset_n;
  output pending;

  wire stage_1_n;
  wire stage_2_n;
  wire tie_high;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R stage_1_flop (.CLK(clk), .D(tie_high), .QN(stage_1_n), .RESETN(reset_n), .SETN(tie_high));
  DFFHQNx1_ASAP7_75t_R stage_2_flop (.CLK(clk), .D(stage_1_n), .QN(stage_2_n));
  assign pending = stage_1_n;
endmodule
