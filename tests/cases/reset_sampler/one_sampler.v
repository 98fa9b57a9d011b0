// ----------------------------------------------------------------------
// one_sampler.v
// Passing case: the asynchronous stage feeds one flop
// ----------------------------------------------------------------------

module zcr (clk, reset_n, ready);
  input  clk;
  input  reset_n;
  output ready;

  wire stage_1_n;
  wire stage_1;
  wire stage_2_n;
  wire tie_high;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R stage_1_flop (.CLK(clk), .D(tie_high), .QN(stage_1_n), .RESETN(reset_n), .SETN(tie_high));
  INVx1_ASAP7_75t_R stage_1_inverter (.A(stage_1_n), .Y(stage_1));
  DFFHQNx1_ASAP7_75t_R stage_2_flop (.CLK(clk), .D(stage_1), .QN(stage_2_n));
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(stage_2_n), .QN(ready));
endmodule
