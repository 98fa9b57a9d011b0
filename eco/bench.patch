diff -ruN a/tb/framing_register_tb.sv b/tb/framing_register_tb.sv
--- a/tb/framing_register_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/framing_register_tb.sv	2026-12-26 03:14:33.596177938 +0000
@@ -0,0 +1,219 @@
+// ----------------------------------------------------------------------
+// framing_register_tb.sv
+// Unit testbench of the FRAMING_ERROR register bits
+// ----------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module framing_register_tb;
+
+  import zcr_pkg::*;
+
+  localparam logic [11:0] FRAMING_ADDRESS = 12'h014;
+  localparam logic [11:0] UNUSED_ADDRESS  = 12'h018;
+  localparam logic [11:0] COMMIT_ADDRESS  = 12'h008;
+  localparam logic [11:0] TX_ADDRESS      = 12'h050;
+
+  // ----------------------------------------------------------------------
+  // Register file
+  // ----------------------------------------------------------------------
+
+  logic        clk = 1'b0;
+  logic        rst;
+  logic        access_valid;
+  logic        access_write;
+  logic [11:0] access_address;
+  logic [31:0] access_write_data;
+  logic [3:0]  access_strobe;
+  logic [31:0] access_read_data;
+  logic        access_error;
+  logic [1:0]  framing_error;
+  logic        copy_done;
+  logic        reg_valid;
+  logic        reg_lane;
+  logic        reg_global;
+  logic [3:0]  reg_index;
+  logic [25:0] reg_data;
+
+  register_file dut (
+    .clk               (clk),
+    .rst               (rst),
+    .scan_en           (1'b0),
+    .access_valid      (access_valid),
+    .access_write      (access_write),
+    .access_address    (access_address),
+    .access_write_data (access_write_data),
+    .access_strobe     (access_strobe),
+    .access_read_data  (access_read_data),
+    .access_error      (access_error),
+    .framing_error     (framing_error),
+    .copy_request      (1'b0),
+    .copy_done         (copy_done),
+    .status_steady     (1'b0),
+    .status_fading     (1'b0),
+    .status_armed      (1'b0),
+    .status_frame_busy (1'b0),
+    .status_lane_on    (2'b01),
+    .status_alpha      (9'd0),
+    .reg_valid         (reg_valid),
+    .reg_lane          (reg_lane),
+    .reg_global        (reg_global),
+    .reg_index         (reg_index),
+    .reg_data          (reg_data)
+  );
+
+  always #5 clk = ~clk;
+
+  // ----------------------------------------------------------------------
+  // Cycles
+  // ----------------------------------------------------------------------
+
+  int errors = 0;
+  int checks = 0;
+
+  // Inputs change at the falling edge and hold for one cycle. Outputs
+  // of the access are sampled 1 ns later, before the rising edge.
+  task automatic cycle(input bit valid, input bit write, input logic [11:0] address,
+                       input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] error_pulse,
+                       output logic [31:0] read_data, output logic read_error);
+    @(negedge clk);
+    access_valid = valid;
+    access_write = write;
+    access_address = address;
+    access_write_data = data;
+    access_strobe = strobe;
+    framing_error = error_pulse;
+    #1;
+    read_data = access_read_data;
+    read_error = access_error;
+    @(negedge clk);
+    access_valid = 1'b0;
+    access_write = 1'b0;
+    framing_error = 2'b00;
+  endtask
+
+  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                       input logic [1:0] error_pulse, input bit refused, input string what);
+    logic [31:0] unused;
+    logic read_error;
+    cycle(1'b1, 1'b1, address, data, strobe, error_pulse, unused, read_error);
+    checks++;
+    if (read_error !== refused) begin
+      errors++;
+      $display("ERROR %s: write of 0x%03h gave error %b, expected %b", what, address, read_error, refused);
+    end
+  endtask
+
+  task automatic pulse(input logic [1:0] error_pulse);
+    logic [31:0] unused;
+    logic read_error;
+    cycle(1'b0, 1'b0, 12'h000, 32'h0, 4'h0, error_pulse, unused, read_error);
+  endtask
+
+  task automatic expect_bits(input logic [31:0] value, input string what);
+    logic [31:0] read_data;
+    logic read_error;
+    cycle(1'b1, 1'b0, FRAMING_ADDRESS, 32'h0, 4'h0, 2'b00, read_data, read_error);
+    checks++;
+    if (read_error !== 1'b0 || read_data !== value) begin
+      errors++;
+      $display("ERROR %s: FRAMING_ERROR read %h error %b, expected %h", what, read_data, read_error, value);
+    end
+  endtask
+
+  task automatic reset_block();
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (3) @(negedge clk);
+    rst = 1'b0;
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Sequence
+  // ----------------------------------------------------------------------
+
+  initial begin
+    rst = 1'b1;
+    access_valid = 1'b0;
+    access_write = 1'b0;
+    access_address = '0;
+    access_write_data = '0;
+    access_strobe = '0;
+    framing_error = 2'b00;
+    reset_block();
+
+    // Reset value, decode
+    expect_bits(32'h0, "after reset");
+    write(UNUSED_ADDRESS, 32'hFFFF_FFFF, 4'hF, 2'b00, 1'b1, "first unused offset");
+
+    // Error alone, each lane
+    pulse(2'b01);
+    expect_bits(32'h1, "lane 0 error");
+    pulse(2'b10);
+    expect_bits(32'h3, "lane 1 error");
+    pulse(2'b01);
+    expect_bits(32'h3, "repeated lane 0 error");
+
+    // Writes that leave the bits
+    write(FRAMING_ADDRESS, 32'h0, 4'hF, 2'b00, 1'b0, "write of 0");
+    expect_bits(32'h3, "after a write of 0");
+    write(FRAMING_ADDRESS, 32'hFFFF_FFFF, 4'hE, 2'b00, 1'b0, "write with pstrb[0] low");
+    expect_bits(32'h3, "after a write with pstrb[0] low");
+    write(FRAMING_ADDRESS, 32'hFFFF_FFFC, 4'hF, 2'b00, 1'b0, "write to bits 31:2");
+    expect_bits(32'h3, "after a write to bits 31:2");
+
+    // Clear alone, the other lane kept
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "clear of lane 0");
+    expect_bits(32'h2, "after the clear of lane 0");
+    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b00, 1'b0, "clear of lane 1");
+    expect_bits(32'h0, "after the clear of lane 1");
+
+    // Clear and error of one lane in one cycle, from set and from clear
+    pulse(2'b01);
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b01, 1'b0, "clear with a lane 0 error, bit set");
+    expect_bits(32'h1, "clear and lane 0 error in one cycle, bit set before");
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "clear of lane 0");
+    expect_bits(32'h0, "clear of lane 0");
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b01, 1'b0, "clear with a lane 0 error, bit clear");
+    expect_bits(32'h1, "clear and lane 0 error in one cycle, bit clear before");
+    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b10, 1'b0, "clear with a lane 1 error, bit clear");
+    expect_bits(32'h3, "clear and lane 1 error in one cycle, bit clear before");
+    write(FRAMING_ADDRESS, 32'h3, 4'h1, 2'b11, 1'b0, "clear of both with both errors");
+    expect_bits(32'h3, "clear and both errors in one cycle");
+
+    // Clear of one lane with an error of the other
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b10, 1'b0, "clear of lane 0 with a lane 1 error");
+    expect_bits(32'h2, "clear of lane 0 with a lane 1 error");
+    pulse(2'b01);
+    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b01, 1'b0, "clear of lane 1 with a lane 0 error");
+    expect_bits(32'h1, "clear of lane 1 with a lane 0 error");
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "clear of lane 0");
+    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b10, 1'b0, "clear of lane 1 with a lane 1 error, bit clear");
+    write(FRAMING_ADDRESS, 32'h1, 4'h1, 2'b10, 1'b0, "clear of lane 0 with a lane 1 error, bit clear");
+    expect_bits(32'h2, "lane 1 error beside clears");
+
+    // Served while a commit is pending, unlike a shadow register
+    write(COMMIT_ADDRESS, 32'h1, 4'h1, 2'b00, 1'b0, "commit");
+    write(TX_ADDRESS, 32'h0, 4'hF, 2'b00, 1'b1, "shadow write while the commit is pending");
+    pulse(2'b01);
+    expect_bits(32'h3, "lane 0 error while the commit is pending");
+    write(FRAMING_ADDRESS, 32'h2, 4'h1, 2'b00, 1'b0, "clear while the commit is pending");
+    expect_bits(32'h1, "clear while the commit is pending");
+
+    // Core reset clears both
+    pulse(2'b10);
+    expect_bits(32'h3, "before the reset");
+    reset_block();
+    expect_bits(32'h0, "after the second reset");
+
+    $display("SUMMARY %0d checks, %0d errors", checks, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end
+    else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/stream_source.sv b/tb/stream_source.sv
--- a/tb/stream_source.sv	2026-12-26 03:13:57.645953006 +0000
+++ b/tb/stream_source.sv	2026-12-26 03:14:12.776291473 +0000
@@ -62,25 +62,28 @@
     return 1 + (height + height / 2) * (width / 8);
   endfunction
 
-  // Header and tile bookkeeping for one accepted beat
+  // Header and tile bookkeeping for one accepted beat. A header without
+  // FIRST before the counted end replaces the partial tile in its buffer,
+  // so it keeps the tile's number. Data beats outside a tile are
+  // discarded and complete nothing.
   task automatic track(input logic [129:0] beat, input longint when);
     if (beat[129]) begin
       if (beat[48]) begin
         firsts_accepted++;
         tile_in_frame = 0;
       end
-      else begin
+      else if (tile_remaining == 0) begin
         tile_in_frame++;
       end
       tile_remaining = tile_beats(beat[127:0]) - 1;
     end
     else if (tile_remaining > 0) begin
       tile_remaining--;
-    end
-    if (tile_remaining == 0 && firsts_accepted > 0) begin
-      tile_done_cycle[(firsts_accepted - 1) * TILE_KEY + tile_in_frame] = when;
-      if (tile_in_frame == 0) begin
-        first_tiles_done = firsts_accepted;
+      if (tile_remaining == 0 && firsts_accepted > 0) begin
+        tile_done_cycle[(firsts_accepted - 1) * TILE_KEY + tile_in_frame] = when;
+        if (tile_in_frame == 0) begin
+          first_tiles_done = firsts_accepted;
+        end
       end
     end
     last_accept_cycle = when;
diff -ruN a/tb/zcr_tb.sv b/tb/zcr_tb.sv
--- a/tb/zcr_tb.sv	2026-12-26 03:13:57.646001447 +0000
+++ b/tb/zcr_tb.sv	2026-12-26 03:17:53.510291101 +0000
@@ -22,6 +22,7 @@
   localparam int          RESET_PCLK_CYCLES = 4;
   localparam logic [31:0] ID_VALUE          = 32'h5A43_5201;
   localparam logic [31:0] LANE0_ON_BIT      = 32'h0000_0020;
+  localparam logic [11:0] FRAMING_ADDRESS   = 12'h014;
 
   // ----------------------------------------------------------------------
   // Bench limits
@@ -164,7 +165,7 @@
   // ----------------------------------------------------------------------
 
   string test_name = "workload";
-  string case_root = "tests/cases";
+  string case_root = "tests/cases/release_1_1";
   string case_dir;
   int    stall_percent = 0;
   int    gap_percent = 0;
@@ -373,6 +374,8 @@
     $display("SUMMARY checks: %0d frames rated, %0d timed, %0d on the exact issue rule, %0d core and %0d APB resets, %0d and %0d beats offered to a gated lane, %0d cycles of a held output beat",
              rated_frames, timed_frames, exact_frames, core_resets, apb_resets, u_source_0.idle_offers,
              u_source_1.idle_offers, u_sink.held_cycles);
+    $display("SUMMARY framing: %0d FRAMING_ERROR accesses refused during %0d core resets", framing_refusals,
+             core_alone_resets / 2);
     $display("SUMMARY errors: bench %0d, output %0d, APB %0d, port rules %0d",
              bench_errors, u_sink.errors, u_apb.errors, u_port_checker.violations);
     if (test_name == "workload") begin
@@ -583,6 +586,7 @@
     expect_read(12'h008, 32'h0, 32'hFFFF_FFFF, what);
     expect_read(12'h00C, 32'h0, 32'hFFFF_FFFF, what);
     expect_read(12'h010, 32'h40, 32'hFFFF_FFFF, what);
+    expect_read(FRAMING_ADDRESS, 32'h0, 32'hFFFF_FFFF, what);
     for (int lane = 0; lane < 2; lane++) begin
       for (int offset = 0; offset <= 12'h30; offset += 4) begin
         logic [31:0] value;
@@ -594,7 +598,7 @@
 
   // Refused accesses that change nothing
   task automatic check_refusals();
-    expect_refused(1'b0, 12'h014, "unmapped");
+    expect_refused(1'b0, 12'h018, "unmapped");
     expect_refused(1'b0, 12'h03C, "unmapped");
     expect_refused(1'b0, 12'h074, "unmapped");
     expect_refused(1'b0, 12'h07C, "unmapped");
@@ -713,6 +717,9 @@
         repeat (apb_edges) @(posedge pclk);
       end
     join
+    while (framing_access_busy) begin
+      @(negedge core_clk);
+    end
     if (kind == RESET_CORE) begin
       @(negedge core_clk);
       step_off_edges();
@@ -770,6 +777,32 @@
     end
   endtask
 
+  // A read and a clear of FRAMING_ERROR while the core alone is in reset,
+  // which must both be refused. The reset is held until they end, so that
+  // the access after the reset still starts in the first pclk cycle. Only
+  // every second core reset carries them, and the others keep the exact
+  // length of their segment.
+  int core_alone_resets = 0;
+  int framing_refusals = 0;
+  bit framing_access_busy = 0;
+
+  task automatic framing_in_reset();
+    logic [31:0] data;
+    bit error;
+    bit done;
+    for (int write = 0; write < 2; write++) begin
+      u_apb.access(write[0], FRAMING_ADDRESS, 32'h3, 4'h1, 0, data, error, done);
+      if (!done || !error || data !== 32'h0 || core_rst_n !== 1'b0) begin
+        fail($sformatf("%s of FRAMING_ERROR during a core reset gave pslverr %0b data %h done %0b, expected pslverr 1 and data 0 before the release",
+                       write ? "clear" : "read", error, data, done));
+      end
+      else begin
+        framing_refusals++;
+      end
+    end
+    framing_access_busy = 0;
+  endtask
+
   // Reset at a falling edge of core_clk, with its checks
   task automatic run_reset(input int kind, input int length);
     if (kind == 0) begin
@@ -779,7 +812,19 @@
       beat_limit = u_sink.received;
     end
     assert_reset(kind);
-    hold_and_release(kind, length);
+    if (kind == RESET_CORE) begin
+      core_alone_resets++;
+    end
+    if (kind == RESET_CORE && core_alone_resets % 2 == 0) begin
+      framing_access_busy = 1;
+      fork
+        hold_and_release(kind, length);
+        framing_in_reset();
+      join
+    end
+    else begin
+      hold_and_release(kind, length);
+    end
     after_reset(kind, kind != RESET_CORE, 1);
     beat_limit = expected_count;
   endtask
