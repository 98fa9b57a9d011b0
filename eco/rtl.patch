diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv	2026-12-26 03:04:00.768580397 +0000
+++ b/rtl/lane.sv	2026-12-26 03:04:22.236845147 +0000
@@ -17,6 +17,7 @@
   input  logic [127:0] source_data,
   input  logic         source_valid,
   input  logic         source_header,
+  input  logic         source_last,
   output logic         source_ready,
 
   // Issue bus, cycle t
@@ -34,6 +35,7 @@
 
   // Sequencer
   output logic         tile_available,
+  output logic         framing_error,
 
   // Results, cycle t+22
   output logic [9:0]   lane_luma,
@@ -205,8 +207,10 @@
     .s_tdata              (source_data),
     .s_tvalid             (source_valid),
     .s_tuser              (source_header),
+    .s_tlast              (source_last),
     .writer_ready         (writer_ready),
     .tile_available       (tile_available),
+    .framing_error        (framing_error),
     .read_start           (read_start),
     .read_release         (read_release),
     .read_release_buffer  (read_release_buffer),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-26 03:04:00.768754714 +0000
+++ b/rtl/register_file.sv	2026-12-26 03:04:22.240500589 +0000
@@ -19,6 +19,9 @@
   output logic [31:0] access_read_data,
   output logic        access_error,
 
+  // Framing errors, one pulse per lane
+  input  logic [1:0]  framing_error,
+
   // Frame sequencer
   input  logic        copy_request,
   output logic        copy_done,
@@ -47,6 +50,7 @@
   logic       hit_commit;
   logic       hit_frame_size;
   logic       hit_alpha_step;
+  logic       hit_framing;
   logic       hit_lane;
   logic       lane_select;
   logic [3:0] lane_index;
@@ -59,6 +63,7 @@
   assign hit_commit     = word == ADDRESS_COMMIT[11:2];
   assign hit_frame_size = word == ADDRESS_FRAME_SIZE[11:2];
   assign hit_alpha_step = word == ADDRESS_ALPHA_STEP[11:2];
+  assign hit_framing    = word == ADDRESS_FRAMING[11:2];
 
   // Lane blocks at 0x040 and 0x080, 13 words each
   assign lane_select = word[5];
@@ -68,7 +73,7 @@
                      && (lane_index < 4'(LANE_REGISTERS));
 
   assign hit_shadow    = hit_frame_size || hit_alpha_step || hit_lane;
-  assign address_valid = hit_id || hit_status || hit_commit || hit_shadow;
+  assign address_valid = hit_id || hit_status || hit_commit || hit_framing || hit_shadow;
 
   // ----------------------------------------------------------------------
   // Error rules
@@ -268,6 +273,24 @@
   end
 
   // ----------------------------------------------------------------------
+  // Framing errors
+  // ----------------------------------------------------------------------
+  // Write 1 to clear. An error in the cycle of its lane's clear leaves
+  // the bit set, so that no error is lost.
+  logic [1:0] framing_status;
+  logic [1:0] framing_clear;
+
+  assign framing_clear = (write_accepted && hit_framing && access_strobe[0]) ? access_write_data[1:0] : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      framing_status <= 2'b00;
+    end else begin
+      framing_status <= (framing_status & ~framing_clear) | framing_error;
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Register bus
   // ----------------------------------------------------------------------
   logic [25:0] copy_data;
@@ -333,6 +356,8 @@
       read_word = status_word;
     end else if (hit_commit) begin
       read_word = {31'd0, commit_pending};
+    end else if (hit_framing) begin
+      read_word = {30'd0, framing_status};
     end else if (hit_frame_size) begin
       read_word = {9'd0, shadow_tiles_y, 9'd0, shadow_tiles_x};
     end else if (hit_alpha_step) begin
diff -ruN a/rtl/tile_writer.sv b/rtl/tile_writer.sv
--- a/rtl/tile_writer.sv	2026-12-26 03:04:00.769015852 +0000
+++ b/rtl/tile_writer.sv	2026-12-26 03:04:22.238465820 +0000
@@ -14,10 +14,12 @@
   input  logic [127:0]         s_tdata,
   input  logic                 s_tvalid,
   input  logic                 s_tuser,
+  input  logic                 s_tlast,
   output logic                 writer_ready,
 
   // Sequencer
   output logic                 tile_available,
+  output logic                 framing_error,
 
   // Window reader: buffer hand-over and headers
   input  logic                 read_start,
@@ -133,6 +135,20 @@
     assign fifo_entry[entry] = beat;
   end
 
+  // Last flags beside the entries
+  logic fifo_last [FIFO_DEPTH];
+  logic head_last;
+
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
+      if (fifo_push && (fifo_write_pointer == 2'(entry))) begin
+        fifo_last[entry] <= s_tlast;
+      end
+    end
+  end
+
+  assign head_last = (fifo_count != 3'd0) ? fifo_last[fifo_read_pointer] : s_tlast;
+
   // ----------------------------------------------------------------------
   // Head beat fields
   // ----------------------------------------------------------------------
@@ -569,6 +585,26 @@
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Framing check
+  // ----------------------------------------------------------------------
+  // Every beat taken is judged, except those discarded while the lane
+  // aligns; the FIRST header that ends the alignment is judged too.
+  logic beat_judged;
+  logic framing_now;
+
+  assign beat_judged = consume && ((mode != MODE_ALIGN) || start_tile);
+  assign framing_now = beat_judged
+                    && ((head_last != tile_end) || (start_tile && (mode == MODE_FILL)));
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      framing_error <= 1'b0;
+    end else begin
+      framing_error <= framing_now;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Writer state
   // ----------------------------------------------------------------------
diff -ruN a/rtl/zcr.sv b/rtl/zcr.sv
--- a/rtl/zcr.sv	2026-12-26 03:04:00.769159311 +0000
+++ b/rtl/zcr.sv	2026-12-26 03:04:22.235365327 +0000
@@ -91,6 +91,8 @@
   logic         source_1_valid;
   logic         source_0_header;
   logic         source_1_header;
+  logic         source_0_last;
+  logic         source_1_last;
   logic         frame_start_port;
   logic         handoff_port;
 
@@ -114,6 +116,8 @@
     source_1_data   <= s1_axis_tdata;
     source_0_header <= s0_axis_tuser[0];
     source_1_header <= s1_axis_tuser[0];
+    source_0_last   <= s0_axis_tlast;
+    source_1_last   <= s1_axis_tlast;
   end
 
   // ----------------------------------------------------------------------
@@ -166,6 +170,7 @@
   logic        reg_global;
   logic [3:0]  reg_index;
   logic [25:0] reg_data;
+  logic [1:0]  framing_error;
 
   register_file u_register_file (
     .clk               (core_clk),
@@ -178,6 +183,7 @@
     .access_strobe     (access_strobe),
     .access_read_data  (access_read_data),
     .access_error      (access_error),
+    .framing_error     (framing_error),
     .copy_request      (copy_request),
     .copy_done         (copy_done),
     .status_steady     (steady),
@@ -258,6 +264,7 @@
     .source_data      (source_0_data),
     .source_valid     (source_0_valid),
     .source_header    (source_0_header),
+    .source_last      (source_0_last),
     .source_ready     (s0_axis_tready),
     .issue_valid      (issue_valid[0]),
     .issue_u          (issue_u),
@@ -269,6 +276,7 @@
     .reg_index        (reg_index),
     .reg_data         (reg_data),
     .tile_available   (tile_available[0]),
+    .framing_error    (framing_error[0]),
     .lane_luma        (lane_0_luma),
     .lane_chroma      (lane_0_chroma)
   );
@@ -283,6 +291,7 @@
     .source_data      (source_1_data),
     .source_valid     (source_1_valid),
     .source_header    (source_1_header),
+    .source_last      (source_1_last),
     .source_ready     (s1_axis_tready),
     .issue_valid      (issue_valid[1]),
     .issue_u          (issue_u),
@@ -294,6 +303,7 @@
     .reg_index        (reg_index),
     .reg_data         (reg_data),
     .tile_available   (tile_available[1]),
+    .framing_error    (framing_error[1]),
     .lane_luma        (lane_1_luma),
     .lane_chroma      (lane_1_chroma)
   );
diff -ruN a/rtl/zcr_pkg.sv b/rtl/zcr_pkg.sv
--- a/rtl/zcr_pkg.sv	2026-12-26 03:04:00.769217159 +0000
+++ b/rtl/zcr_pkg.sv	2026-12-26 03:04:22.231912774 +0000
@@ -88,6 +88,7 @@
   localparam logic [11:0] ADDRESS_COMMIT     = 12'h008;
   localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h00C;
   localparam logic [11:0] ADDRESS_ALPHA_STEP = 12'h010;
+  localparam logic [11:0] ADDRESS_FRAMING    = 12'h014;
   localparam logic [11:0] ADDRESS_LANE_0     = 12'h040;
   localparam logic [11:0] ADDRESS_LANE_1     = 12'h080;
 
