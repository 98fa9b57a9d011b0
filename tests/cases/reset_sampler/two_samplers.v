// ----------------------------------------------------------------------
// two_samplers.v
// Failing case: two flops sample the asynchronous stage
// ----------------------------------------------------------------------
// The timed flop and a port's ready flop each take the asynchronously
// cleared stage through their own gates, as in release 1.7.

module zcr (clk, reset_n, run, ready);
  input  clk;
  input  reset_n;
  input  run;
  output ready;

  wire stage_2_n;
  wire pending;
  wire timed_n;
  wire ready_next;
  wire tie_high;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R stage_2_flop (.CLK(clk), .D(tie_high), .QN(stage_2_n), .RESETN(reset_n), .SETN(tie_high));
  BUFx2_ASAP7_75t_R pending_buffer (.A(stage_2_n), .Y(pending));
  DFFHQNx1_ASAP7_75t_R timed_flop (.CLK(clk), .D(pending), .QN(timed_n));
  NOR2xp33_ASAP7_75t_R ready_gate (.A(pending), .B(run), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(ready_next), .QN(ready));
endmodule
