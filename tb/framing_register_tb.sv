// ----------------------------------------------------------------------
// framing_register_tb.sv
// Unit testbench of the FRAMING_ERROR register bits
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module framing_register_tb;

  import zcr_pkg::*;

  localparam logic [11:0] FRAMING_ADDRESS = 12'h014;
  localparam logic [11:0] UNUSED_ADDRESS  = 12'h018;
  localparam logic [11:0] COMMIT_ADDRESS  = 12'h008;
  localparam logic [11:0] TX_ADDRESS      = 12'h050;

  // ----------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic [31:0] access_read_data;
  logic        access_error;
  logic [1:0]  framing_error;
  logic        copy_done;
  logic        reg_valid;
  logic        reg_lane;
  logic        reg_global;
  logic [3:0]  reg_index;
  logic [25:0] reg_data;

  register_file dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .framing_error     (framing_error),
    .copy_request      (1'b0),
    .copy_done         (copy_done),
    .status_steady     (1'b0),
    .status_fading     (1'b0),
    .status_armed      (1'b0),
    .status_frame_busy (1'b0),
    .status_lane_on    (2'b01),
    .status_alpha      (9'd0),
    .reg_valid         (reg_valid),
    .reg_lane          (reg_lane),
    .reg_global        (reg_global),
    .reg_index         (reg_index),
    .reg_data          (reg_data)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------------
  // Cycles
  // ----------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  // Inputs change at the falling edge and hold for one cycle. Outputs
  // of the access are sampled 1 ns later, before the rising edge.
  task automatic cycle(input bit valid, input bit write, input logic [11:0] address,
                       input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] error_pulse,
                       output logic [31:0] read_data, output logic read_error);
    @(negedge clk);
    access_valid = valid;
    access_write = write;
    access_address = address;
    access_write_data = data;
    access_strobe = strobe;
    framing_error = error_pulse;
    #1;
    read_data = access_read_data;
    read_error = access_error;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
    framing_error = 2'b00;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] error_pulse, input bit refused, input string what);
    logic [31:0] unused;
    logic read_error;
    cycle(1'b1, 1'b1, address, data, strobe, error_pulse, unused, read_error);
    checks++;
    if (read_error !== refused) begin
      errors++;
      $display("ERROR %s: write of 0x%03h gave error %b, expected %b", what, address, read_error, refused);
    end
  endtask

  task automatic pulse(input logic [1:0] error_pulse);
    logic [31:0] unused;
    logic read_error;
    cycle(1'b0, 1'b0, 12'h000, 32'h0, 4'h0, error_pulse, unused, read_error);
  endtask

  task automatic expect_bits(input logic [31:0] value, input string what);
    logic [31:0] read_data;
    logic read_error;
    cycle(1'b1, 1'b0, FRAMING_ADDRESS, 32'h0, 4'h0, 2'b00, read_data, read_error);
    checks++;
    if (read_error !== 1'b0 || read_data !== value) begin
      errors++;
      $display("ERROR %s: FRAMING_ERROR read %h error %b, expected %h", what, read_data, read_error, value);
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    rst = 1'b1;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_address = '0;
    access_write_data = '0;
    access_strobe = '0;
    framing_error = 2'b00;
    reset_block();

    // Reset value, decode
    expect_bits(32'h0, "after reset");
    write(UNUSED_ADDRESS, 32'hFFFF_FFFF, 4'hF, 2'b00, 1'b1, "first unused offset");

    // Error alone, each lane
    pulse(2'b01);
    expect_bits(32'h1, "lane 0 error");
    pulse(2'b10);
    expect_bits(32'h3, "lane 1 error");
    pulse(2'b01);
    expect_bits(32'h3, "repeated lane 0 error");

    // Writes that leave the bits
    write(FRAMING_ADDRESS, 32'h0, 4'hF, 2'b00, 1'b0, "write of 0");
    expect_bits(32'h3, "after a write of 0");
    write(FRAMING_ADDRESS, 32'hFFFF_FFFF, 4'hE, 2'b00, 1'b0, "write with pstrb[0] low");
    expect_bits(32'h3, "after a write with pstrb[0] low");
    write(FRAMING_ADDRESS, 32'hFFFF_FFFC, 4'hF, 2'b00, 1'b0, "write to bits 31:2");
    expect_bits(32'h3, "after a write to bits 31:2");

    // Clear alone, the other lane kept
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "clear of lane 0");
    expect_bits(32'h2, "after the clear of lane 0");
    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b00, 1'b0, "clear of lane 1");
    expect_bits(32'h0, "after the clear of lane 1");

    // Clear and error of one lane in one cycle, from set and from clear
    pulse(2'b01);
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b01, 1'b0, "clear with a lane 0 error, bit set");
    expect_bits(32'h1, "clear and lane 0 error in one cycle, bit set before");
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "clear of lane 0");
    expect_bits(32'h0, "clear of lane 0");
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b01, 1'b0, "clear with a lane 0 error, bit clear");
    expect_bits(32'h1, "clear and lane 0 error in one cycle, bit clear before");
    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b10, 1'b0, "clear with a lane 1 error, bit clear");
    expect_bits(32'h3, "clear and lane 1 error in one cycle, bit clear before");
    write(FRAMING_ADDRESS, 32'h3, 4'h1, 2'b11, 1'b0, "clear of both with both errors");
    expect_bits(32'h3, "clear and both errors in one cycle");

    // Clear of one lane with an error of the other
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b10, 1'b0, "clear of lane 0 with a lane 1 error");
    expect_bits(32'h2, "clear of lane 0 with a lane 1 error");
    pulse(2'b01);
    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b01, 1'b0, "clear of lane 1 with a lane 0 error");
    expect_bits(32'h1, "clear of lane 1 with a lane 0 error");
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "clear of lane 0");
    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b10, 1'b0, "clear of lane 1 with a lane 1 error, bit clear");
    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b10, 1'b0, "clear of lane 0 with a lane 1 error, bit clear");
    expect_bits(32'h2, "lane 1 error beside clears");

    // Served while a commit is pending, unlike a shadow register
    write(COMMIT_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "commit");
    write(TX_ADDRESS, 32'h0, 4'hF, 2'b00, 1'b1, "shadow write while the commit is pending");
    pulse(2'b01);
    expect_bits(32'h3, "lane 0 error while the commit is pending");
    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b00, 1'b0, "clear while the commit is pending");
    expect_bits(32'h1, "clear while the commit is pending");

    // Core reset clears both
    pulse(2'b10);
    expect_bits(32'h3, "before the reset");
    reset_block();
    expect_bits(32'h0, "after the second reset");

    $display("SUMMARY %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
