// ----------------------------------------------------------------------
// no_asynchronous.v
// Failing case: no flop has a driven asynchronous clear
// ----------------------------------------------------------------------

module zcr (clk, data, ready);
  input  clk;
  input  data;
  output ready;

  wire tie_high;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R held_flop (.CLK(clk), .D(data), .QN(ready), .RESETN(tie_high), .SETN(tie_high));
endmodule
