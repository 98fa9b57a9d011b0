// ----------------------------------------------------------------------
// chroma_read_lane_tb.sv
// Chroma read check on both lanes, clocked by the lane clocks
// ----------------------------------------------------------------------

// The check watches each lane's chroma bank pins, the lane's reset and
// run inputs, and the reader's row start strobe, on the lane clock. The
// bank's own clock has edges only where the bank is enabled, which would
// hide the row start and the clear from the check. The bench itself
// stands unchanged and its verdict still closes every run.
module chroma_read_lane_tb;

  zcr_tb bench ();

  chroma_read_check #(
    .LANE (0)
  ) u_lane_0_check (
    .clk          (bench.dut.u_lane_0.lane_clk),
    .clear        (bench.dut.u_lane_0.rst || !bench.dut.u_lane_0.lane_run),
    .row_start    (bench.dut.u_lane_0.u_window_reader.row_start),
    .chip_enable  (bench.dut.u_lane_0.u_chroma_bank.chip_enable),
    .write_enable (bench.dut.u_lane_0.u_chroma_bank.write_enable),
    .address      (bench.dut.u_lane_0.u_chroma_bank.address)
  );

  chroma_read_check #(
    .LANE (1)
  ) u_lane_1_check (
    .clk          (bench.dut.u_lane_1.lane_clk),
    .clear        (bench.dut.u_lane_1.rst || !bench.dut.u_lane_1.lane_run),
    .row_start    (bench.dut.u_lane_1.u_window_reader.row_start),
    .chip_enable  (bench.dut.u_lane_1.u_chroma_bank.chip_enable),
    .write_enable (bench.dut.u_lane_1.u_chroma_bank.write_enable),
    .address      (bench.dut.u_lane_1.u_chroma_bank.address)
  );

endmodule
