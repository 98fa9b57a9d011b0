// ----------------------------------------------------------------------
// bank_access_sram64.sv
// Bank access monitor on the twenty 256x64 halves
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// One monitor for the twenty halves. Its lanes 0 and 1 are the low halves
// of lanes 0 and 1, and its lanes 2 and 3 the high halves, each on the
// clock of the lane that holds it. A second monitor would print the same
// unlabelled lines, so its verdict could not be told from the first's.
bind zcr bank_access_monitor #(
  .LANES          (4),
  .BANKS_PER_LANE (5)
) u_bank_access_monitor (
  .core_clk          (core_clk),
  .core_reset        (rst),
  .scan_en           (scan_en),
  .lane_clk          ({u_lane_1.lane_clk, u_lane_0.lane_clk, u_lane_1.lane_clk, u_lane_0.lane_clk}),
  .bank_clk          ({u_lane_1.u_chroma_bank.u_macro_high.clk,
                       u_lane_1.u_luma_bank_3.u_macro_high.clk,
                       u_lane_1.u_luma_bank_2.u_macro_high.clk,
                       u_lane_1.u_luma_bank_1.u_macro_high.clk,
                       u_lane_1.u_luma_bank_0.u_macro_high.clk,
                       u_lane_0.u_chroma_bank.u_macro_high.clk,
                       u_lane_0.u_luma_bank_3.u_macro_high.clk,
                       u_lane_0.u_luma_bank_2.u_macro_high.clk,
                       u_lane_0.u_luma_bank_1.u_macro_high.clk,
                       u_lane_0.u_luma_bank_0.u_macro_high.clk,
                       u_lane_1.u_chroma_bank.u_macro_low.clk,
                       u_lane_1.u_luma_bank_3.u_macro_low.clk,
                       u_lane_1.u_luma_bank_2.u_macro_low.clk,
                       u_lane_1.u_luma_bank_1.u_macro_low.clk,
                       u_lane_1.u_luma_bank_0.u_macro_low.clk,
                       u_lane_0.u_chroma_bank.u_macro_low.clk,
                       u_lane_0.u_luma_bank_3.u_macro_low.clk,
                       u_lane_0.u_luma_bank_2.u_macro_low.clk,
                       u_lane_0.u_luma_bank_1.u_macro_low.clk,
                       u_lane_0.u_luma_bank_0.u_macro_low.clk}),
  .bank_chip_enable  ({u_lane_1.u_chroma_bank.u_macro_high.ce_in,
                       u_lane_1.u_luma_bank_3.u_macro_high.ce_in,
                       u_lane_1.u_luma_bank_2.u_macro_high.ce_in,
                       u_lane_1.u_luma_bank_1.u_macro_high.ce_in,
                       u_lane_1.u_luma_bank_0.u_macro_high.ce_in,
                       u_lane_0.u_chroma_bank.u_macro_high.ce_in,
                       u_lane_0.u_luma_bank_3.u_macro_high.ce_in,
                       u_lane_0.u_luma_bank_2.u_macro_high.ce_in,
                       u_lane_0.u_luma_bank_1.u_macro_high.ce_in,
                       u_lane_0.u_luma_bank_0.u_macro_high.ce_in,
                       u_lane_1.u_chroma_bank.u_macro_low.ce_in,
                       u_lane_1.u_luma_bank_3.u_macro_low.ce_in,
                       u_lane_1.u_luma_bank_2.u_macro_low.ce_in,
                       u_lane_1.u_luma_bank_1.u_macro_low.ce_in,
                       u_lane_1.u_luma_bank_0.u_macro_low.ce_in,
                       u_lane_0.u_chroma_bank.u_macro_low.ce_in,
                       u_lane_0.u_luma_bank_3.u_macro_low.ce_in,
                       u_lane_0.u_luma_bank_2.u_macro_low.ce_in,
                       u_lane_0.u_luma_bank_1.u_macro_low.ce_in,
                       u_lane_0.u_luma_bank_0.u_macro_low.ce_in}),
  .bank_write_enable ({u_lane_1.u_chroma_bank.u_macro_high.we_in,
                       u_lane_1.u_luma_bank_3.u_macro_high.we_in,
                       u_lane_1.u_luma_bank_2.u_macro_high.we_in,
                       u_lane_1.u_luma_bank_1.u_macro_high.we_in,
                       u_lane_1.u_luma_bank_0.u_macro_high.we_in,
                       u_lane_0.u_chroma_bank.u_macro_high.we_in,
                       u_lane_0.u_luma_bank_3.u_macro_high.we_in,
                       u_lane_0.u_luma_bank_2.u_macro_high.we_in,
                       u_lane_0.u_luma_bank_1.u_macro_high.we_in,
                       u_lane_0.u_luma_bank_0.u_macro_high.we_in,
                       u_lane_1.u_chroma_bank.u_macro_low.we_in,
                       u_lane_1.u_luma_bank_3.u_macro_low.we_in,
                       u_lane_1.u_luma_bank_2.u_macro_low.we_in,
                       u_lane_1.u_luma_bank_1.u_macro_low.we_in,
                       u_lane_1.u_luma_bank_0.u_macro_low.we_in,
                       u_lane_0.u_chroma_bank.u_macro_low.we_in,
                       u_lane_0.u_luma_bank_3.u_macro_low.we_in,
                       u_lane_0.u_luma_bank_2.u_macro_low.we_in,
                       u_lane_0.u_luma_bank_1.u_macro_low.we_in,
                       u_lane_0.u_luma_bank_0.u_macro_low.we_in})
);
