// ----------------------------------------------------------------------
// bank_access_stimulus.sv
// Scan shift, reset and lane stop cases of the bank gates
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bank_access_stimulus (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [3:0] luma_read,
  input logic [3:0] luma_chip_enable
);

  localparam int SETTLE_CYCLES = 4;
  localparam int END_CYCLES    = 8;

  // The bench sets test_mode and scan_en only at time 0 and drives
  // core_rst_n only in its own reset tasks, so these pins are written
  // here directly
  int     shift_cycles;
  longint read_after;
  longint access_after;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // +shift_in_reset=N raises test_mode and scan_en for N cycles of the
  // first core reset and lowers them before the reset ends
  initial begin
    if ($value$plusargs("shift_in_reset=%d", shift_cycles) && shift_cycles > 0) begin
      wait (core_rst_n === 1'b0);
      repeat (SETTLE_CYCLES) @(posedge core_clk);

      @(negedge core_clk);
      #0.1;
      zcr_tb.test_mode = 1'b1;
      zcr_tb.scan_en = 1'b1;
      $display("BANK_ACCESS SHIFT scan_en raised at %0.3f ns for %0d cycles", $realtime, shift_cycles);

      repeat (shift_cycles) @(posedge core_clk);
      @(negedge core_clk);
      #0.1;
      zcr_tb.test_mode = 1'b0;
      zcr_tb.scan_en = 1'b0;

      if (core_rst_n !== 1'b0) begin
        $display("BANK_ACCESS ERROR %0.3f ns the shift window ended after the core reset", $realtime);
      end
      else begin
        $display("BANK_ACCESS SHIFT scan_en lowered at %0.3f ns, core reset still asserted", $realtime);
      end
    end
  end

  // +reset_on_read=C asserts the core reset after cycle C, in the first
  // cycle in which lane 0 decides a luma read, and ends the run in reset.
  // test_mode is raised with it so that the reset reaches the lane at the
  // next edge, together with the read's chip enable. Lane 0 is chosen
  // because its lane_run is set in reset, so only the reset can clear
  // its chip enables. The bench gives no verdict on this run.
  initial begin
    if ($value$plusargs("reset_on_read=%d", read_after)) begin
      wait (cycle > read_after);
      @(negedge core_clk);
      while (luma_read == '0) begin
        @(negedge core_clk);
      end
      #0.1;
      zcr_tb.test_mode = 1'b1;
      zcr_tb.core_rst_n = 1'b0;
      $display("BANK_ACCESS RESET core reset asserted at %0.3f ns in cycle %0d with luma reads %b decided in lane 0",
               $realtime, cycle, luma_read);

      repeat (END_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      $display("BANK_ACCESS RESET run ended in reset at %0.3f ns", $realtime);
      $finish;
    end
  end

  // +stop_on_access=C stops lane 0 after cycle C, in the first cycle
  // whose edge is a luma access, and ends the run with the lane stopped.
  // The lane stop is forced on the lane's input, since the sequencer
  // stops a lane only at a frame start, when its banks are idle. The
  // bench gives no verdict on this run.
  initial begin
    if ($value$plusargs("stop_on_access=%d", access_after)) begin
      wait (cycle > access_after);
      @(negedge core_clk);
      while (luma_chip_enable == '0) begin
        @(negedge core_clk);
      end
      #0.1;
      force zcr_tb.dut.u_lane_0.lane_run = 1'b0;
      $display("BANK_ACCESS STOP lane 0 stopped at %0.3f ns in cycle %0d with luma chip enables %b",
               $realtime, cycle, luma_chip_enable);

      repeat (END_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      $display("BANK_ACCESS STOP run ended with lane 0 stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind zcr_tb bank_access_stimulus u_bank_access_stimulus (
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_n),
  .luma_read        (dut.u_lane_0.u_window_reader.luma_read),
  .luma_chip_enable (dut.u_lane_0.luma_bank_chip_enable)
);
