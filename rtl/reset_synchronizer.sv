// ----------------------------------------------------------------------
// reset_synchronizer.sv
// Asynchronous assert into one stage, sampled once, timed release
// ----------------------------------------------------------------------

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset,
  output logic reset_pending
);

  logic stage_1;
  logic stage_2;
  logic reset_timed;

  // The one stage that the pin clears asynchronously
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
    end
  end

  // Plain flop, the only one that samples the asynchronous stage. Every
  // other flop takes the fall from it, so all of them see the fall at the
  // same edge, whatever its time in the cycle.
  always_ff @(posedge clk) begin
    stage_2 <= stage_1;
  end

  // Plain flop, so the internal reset is timed like data
  always_ff @(posedge clk) begin
    reset_timed <= ~stage_2;
  end

  // The timed flop's input: high from the edge after the pin's fall until
  // the second edge after its rise. Port flops that take it as data turn
  // low at the same edge at which the internal reset asserts.
  assign reset_pending = ~stage_2;

  // Scan modes drive the reset from the pin. The bypass is built from kit
  // cells because synthesis of a plain mux adds a consensus term that
  // carries the pin past the test_mode case analysis.
  logic reset_pin;
  logic functional_mode;

  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (reset_n_in),
    .Y (reset_pin)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin),
    .B1 (functional_mode),
    .B2 (reset_timed),
    .Y  (reset)
  );

endmodule
