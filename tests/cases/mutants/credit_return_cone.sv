// ----------------------------------------------------------------------
// credit_return_cone.sv
// Core reset, output stream and sequencer, as in zcr
// ----------------------------------------------------------------------

// Every net that the rest of the block drives into these units is an
// input here, and every net that they drive out is an output, so that
// outputs equal under free inputs are equal inside the block as well.
module credit_return_cone
  import zcr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        rst,

  // Output stream
  input  logic        beat_valid,
  input  logic [9:0]  beat_luma,
  input  logic [9:0]  beat_chroma,
  input  logic        beat_row_even,
  input  logic        beat_tile_last,
  input  logic        beat_frame_first,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [0:0]  m_axis_tuser,
  input  logic        m_axis_tready,

  // Frame sequencer
  input  logic        frame_start,
  input  logic        handoff,
  input  logic [1:0]  tile_available,
  input  logic        reg_valid,
  input  logic        reg_global,
  input  logic [3:0]  reg_index,
  input  logic [25:0] reg_data,
  output logic        copy_request,
  input  logic        copy_done,
  output logic [1:0]  issue_valid,
  output logic [12:0] issue_u,
  output logic [11:0] issue_v,
  output logic        issue_tile_first,
  output logic        issue_tile_last,
  output logic        issue_row_first,
  output logic [1:0]  lane_run,
  output logic        steady,
  output logic        fading,
  output logic        armed,
  output logic [8:0]  alpha,
  output logic        frame_busy,
  output logic        side_valid,
  output logic        side_row_even,
  output logic        side_tile_last,
  output logic        side_frame_first
);

  logic credit_return;

  reset_synchronizer u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (rst)
  );

  frame_sequencer u_frame_sequencer (
    .clk              (core_clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .handoff          (handoff),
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

  output_stream u_output_stream (
    .clk              (core_clk),
    .rst              (rst),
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

endmodule
