// ----------------------------------------------------------------------
// unknown_cell.v
// Failing case: a cell that no LEF describes
// ----------------------------------------------------------------------

module zcr (clk, reset_n, ready);
  input  clk;
  input  reset_n;
  output ready;

  wire stage_1_n;
  wire tie_high;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R stage_1_flop (.CLK(clk), .D(tie_high), .QN(stage_1_n), .RESETN(reset_n), .SETN(tie_high));
  MYSTERYx1 stage_2_flop (.CLK(clk), .D(stage_1_n), .QN(ready));
endmodule
