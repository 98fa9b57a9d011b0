// ----------------------------------------------------------------------
// zcr.sv
// Zoom crop resampler top level
// ----------------------------------------------------------------------

module zcr
  import zcr_pkg::*;
#(
  parameter int LUMA_TAPS = LUMA_TAPS_DEFAULT
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Source stream, lane 0
  input  logic [127:0] s0_axis_tdata,
  input  logic         s0_axis_tvalid,
  input  logic         s0_axis_tlast,
  input  logic [0:0]   s0_axis_tuser,
  output logic         s0_axis_tready,

  // Source stream, lane 1
  input  logic [127:0] s1_axis_tdata,
  input  logic         s1_axis_tvalid,
  input  logic         s1_axis_tlast,
  input  logic [0:0]   s1_axis_tuser,
  output logic         s1_axis_tready,

  // Sequencer strobes
  input  logic         frame_start,
  input  logic         handoff,

  // Output stream
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (LUMA_TAPS < LUMA_TAPS_MIN || LUMA_TAPS > LUMA_TAPS_MAX) begin : g_luma_taps_check
    $error("LUMA_TAPS must be 2, 3 or 4");
  end

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic rst;
  logic rst_pending;
  logic apb_rst;
  logic apb_rst_pending;

  reset_synchronizer u_core_reset_sync (
    .clk           (core_clk),
    .reset_n_in    (core_rst_n),
    .test_mode     (test_mode),
    .reset         (rst),
    .reset_pending (rst_pending)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk           (pclk),
    .reset_n_in    (presetn),
    .test_mode     (test_mode),
    .reset         (apb_rst),
    .reset_pending (apb_rst_pending)
  );

  // ----------------------------------------------------------------------
  // Input port registers
  // ----------------------------------------------------------------------
  logic [127:0] source_0_data;
  logic [127:0] source_1_data;
  logic         source_0_valid;
  logic         source_1_valid;
  logic         source_0_header;
  logic         source_1_header;
  logic         source_0_last;
  logic         source_1_last;
  logic         frame_start_port;
  logic         handoff_port;

  // Valid only for beats that completed the handshake
  always_ff @(posedge core_clk) begin
    if (rst) begin
      source_0_valid   <= 1'b0;
      source_1_valid   <= 1'b0;
      frame_start_port <= 1'b0;
      handoff_port     <= 1'b0;
    end else begin
      source_0_valid   <= s0_axis_tvalid && s0_axis_tready;
      source_1_valid   <= s1_axis_tvalid && s1_axis_tready;
      frame_start_port <= frame_start;
      handoff_port     <= handoff;
    end
  end

  always_ff @(posedge core_clk) begin
    source_0_data   <= s0_axis_tdata;
    source_1_data   <= s1_axis_tdata;
    source_0_header <= s0_axis_tuser[0];
    source_1_header <= s1_axis_tuser[0];
    source_0_last   <= s0_axis_tlast;
    source_1_last   <= s1_axis_tlast;
  end

  // ----------------------------------------------------------------------
  // APB bridge
  // ----------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic [31:0] access_read_data;
  logic        access_error;

  apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .apb_rst_pending   (apb_rst_pending),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .core_clk          (core_clk),
    .core_rst          (rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // ----------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------
  logic        copy_request;
  logic        copy_done;
  logic        steady;
  logic        fading;
  logic        armed;
  logic [8:0]  alpha;
  logic        frame_busy;
  logic [1:0]  lane_run;
  logic        reg_valid;
  logic        reg_lane;
  logic        reg_global;
  logic [3:0]  reg_index;
  logic [25:0] reg_data;
  logic [1:0]  framing_error;

  register_file u_register_file (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .framing_error     (framing_error),
    .copy_request      (copy_request),
    .copy_done         (copy_done),
    .status_steady     (steady),
    .status_fading     (fading),
    .status_armed      (armed),
    .status_frame_busy (frame_busy),
    .status_lane_on    (lane_run),
    .status_alpha      (alpha),
    .reg_valid         (reg_valid),
    .reg_lane          (reg_lane),
    .reg_global        (reg_global),
    .reg_index         (reg_index),
    .reg_data          (reg_data)
  );

  // ----------------------------------------------------------------------
  // Frame sequencer
  // ----------------------------------------------------------------------
  logic [1:0]  tile_available;
  logic        credit_return;
  logic [1:0]  issue_valid;
  logic [12:0] issue_u;
  logic [11:0] issue_v;
  logic        issue_tile_first;
  logic        issue_tile_last;
  logic        issue_row_first;
  logic        side_valid;
  logic        side_row_even;
  logic        side_tile_last;
  logic        side_frame_first;

  frame_sequencer u_frame_sequencer (
    .clk              (core_clk),
    .rst              (rst),
    .frame_start      (frame_start_port),
    .handoff          (handoff_port),
    .tile_available   (tile_available),
    .credit_return    (credit_return),
    .reg_valid        (reg_valid),
    .reg_global       (reg_global),
    .reg_index        (reg_index),
    .reg_data         (reg_data),
    .copy_request     (copy_request),
    .copy_done        (copy_done),
    .issue_valid      (issue_valid),
    .issue_u          (issue_u),
    .issue_v          (issue_v),
    .issue_tile_first (issue_tile_first),
    .issue_tile_last  (issue_tile_last),
    .issue_row_first  (issue_row_first),
    .lane_run         (lane_run),
    .steady           (steady),
    .fading           (fading),
    .armed            (armed),
    .alpha            (alpha),
    .frame_busy       (frame_busy),
    .side_valid       (side_valid),
    .side_row_even    (side_row_even),
    .side_tile_last   (side_tile_last),
    .side_frame_first (side_frame_first)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  logic [9:0] lane_0_luma;
  logic [9:0] lane_0_chroma;
  logic [9:0] lane_1_luma;
  logic [9:0] lane_1_chroma;

  lane #(
    .LUMA_TAPS (LUMA_TAPS)
  ) u_lane_0 (
    .clk              (core_clk),
    .rst              (rst),
    .rst_pending      (rst_pending),
    .scan_en          (scan_en),
    .lane_run         (lane_run[0]),
    .source_data      (source_0_data),
    .source_valid     (source_0_valid),
    .source_header    (source_0_header),
    .source_last      (source_0_last),
    .source_ready     (s0_axis_tready),
    .issue_valid      (issue_valid[0]),
    .issue_u          (issue_u),
    .issue_v          (issue_v),
    .issue_tile_first (issue_tile_first),
    .issue_tile_last  (issue_tile_last),
    .issue_row_first  (issue_row_first),
    .reg_write        (reg_valid && !reg_global && !reg_lane),
    .reg_index        (reg_index),
    .reg_data         (reg_data),
    .tile_available   (tile_available[0]),
    .framing_error    (framing_error[0]),
    .lane_luma        (lane_0_luma),
    .lane_chroma      (lane_0_chroma)
  );

  lane #(
    .LUMA_TAPS (LUMA_TAPS)
  ) u_lane_1 (
    .clk              (core_clk),
    .rst              (rst),
    .rst_pending      (rst_pending),
    .scan_en          (scan_en),
    .lane_run         (lane_run[1]),
    .source_data      (source_1_data),
    .source_valid     (source_1_valid),
    .source_header    (source_1_header),
    .source_last      (source_1_last),
    .source_ready     (s1_axis_tready),
    .issue_valid      (issue_valid[1]),
    .issue_u          (issue_u),
    .issue_v          (issue_v),
    .issue_tile_first (issue_tile_first),
    .issue_tile_last  (issue_tile_last),
    .issue_row_first  (issue_row_first),
    .reg_write        (reg_valid && !reg_global && reg_lane),
    .reg_index        (reg_index),
    .reg_data         (reg_data),
    .tile_available   (tile_available[1]),
    .framing_error    (framing_error[1]),
    .lane_luma        (lane_1_luma),
    .lane_chroma      (lane_1_chroma)
  );

  // ----------------------------------------------------------------------
  // Blender and output stream
  // ----------------------------------------------------------------------
  logic       beat_valid;
  logic [9:0] beat_luma;
  logic [9:0] beat_chroma;
  logic       beat_row_even;
  logic       beat_tile_last;
  logic       beat_frame_first;

  blender u_blender (
    .clk              (core_clk),
    .rst              (rst),
    .steady           (steady),
    .alpha            (alpha),
    .lane_0_luma      (lane_0_luma),
    .lane_0_chroma    (lane_0_chroma),
    .lane_1_luma      (lane_1_luma),
    .lane_1_chroma    (lane_1_chroma),
    .side_valid       (side_valid),
    .side_row_even    (side_row_even),
    .side_tile_last   (side_tile_last),
    .side_frame_first (side_frame_first),
    .beat_valid       (beat_valid),
    .beat_luma        (beat_luma),
    .beat_chroma      (beat_chroma),
    .beat_row_even    (beat_row_even),
    .beat_tile_last   (beat_tile_last),
    .beat_frame_first (beat_frame_first)
  );

  output_stream u_output_stream (
    .clk              (core_clk),
    .rst              (rst),
    .rst_pending      (rst_pending),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_luma        (beat_luma),
    .beat_chroma      (beat_chroma),
    .beat_row_even    (beat_row_even),
    .beat_tile_last   (beat_tile_last),
    .beat_frame_first (beat_frame_first),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready),
    .credit_return    (credit_return)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
