// ----------------------------------------------------------------------
// sram_256x128.sv
// 256x128 bank built from two 256x64 SRAM macros
// ----------------------------------------------------------------------

module sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Low half
  fakeram_256x64 u_macro_low (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // High half
  fakeram_256x64 u_macro_high (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
