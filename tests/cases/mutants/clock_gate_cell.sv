// ----------------------------------------------------------------------
// clock_gate_cell.sv
// Kit clock gate as an empty box for proofs
// ----------------------------------------------------------------------

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
