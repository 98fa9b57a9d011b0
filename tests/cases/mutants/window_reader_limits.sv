// ----------------------------------------------------------------------
// window_reader_limits.sv
// Window reader under the transform limits
// ----------------------------------------------------------------------

// The positions are assumed to follow the rules of position_rules, which
// hold the coordinate generator's order and the transform limits. Setting
// y_step_free drops the y step limit alone.
module window_reader_limits
  import zcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 lane_run,
  input  logic                 y_step_free,
  input  logic                 position_valid,
  input  logic signed [29:0]   source_x,
  input  logic signed [29:0]   source_y,
  input  logic signed [29:0]   chroma_x,
  input  logic signed [29:0]   chroma_y,
  input  logic                 column_odd,
  input  logic                 row_even,
  input  logic                 tile_first,
  input  logic                 tile_last,
  input  logic                 next_read_buffer,
  input  logic [1:0][12:0]     header_x0,
  input  logic [1:0][12:0]     header_y0,
  input  logic [1:0][6:0]      header_width,
  input  logic [1:0][5:0]      header_height,
  output logic                 read_start,
  output logic                 read_release,
  output logic                 read_release_buffer,
  input  logic                 luma_write_valid,
  input  logic [1:0]           luma_write_bank,
  input  logic [7:0]           luma_write_address,
  output logic                 luma_write_grant,
  input  logic [109:0]         luma_write_data,
  input  logic                 chroma_write_valid,
  input  logic [7:0]           chroma_write_address,
  output logic                 chroma_write_grant,
  input  logic [119:0]         chroma_write_data,
  output logic [3:0]           luma_bank_chip_enable,
  output logic [3:0]           luma_bank_write_enable,
  output logic [3:0][7:0]      luma_bank_address,
  output logic [127:0]         luma_bank_write_data,
  input  logic [3:0][127:0]    luma_bank_read_data,
  output logic                 chroma_bank_chip_enable,
  output logic                 chroma_bank_write_enable,
  output logic [7:0]           chroma_bank_address,
  output logic [127:0]         chroma_bank_write_data,
  input  logic [127:0]         chroma_bank_read_data,
  output logic                 window_valid,
  output logic [3:0][1:0][9:0] window_pixels,
  output logic [1:0]           window_row_base,
  output logic [4:0]           phase_x,
  output logic [4:0]           phase_y,
  output logic                 chroma_valid,
  output logic [1:0][1:0][9:0] chroma_pixels,
  output logic [4:0]           chroma_phase_x,
  output logic [4:0]           chroma_phase_y
);

  window_reader #(.LUMA_TAPS(2)) u_window_reader (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .lane_run                 (lane_run),
    .position_valid           (position_valid),
    .source_x                 (source_x),
    .source_y                 (source_y),
    .chroma_x                 (chroma_x),
    .chroma_y                 (chroma_y),
    .column_odd               (column_odd),
    .row_even                 (row_even),
    .tile_first               (tile_first),
    .tile_last                (tile_last),
    .next_read_buffer         (next_read_buffer),
    .header_x0                (header_x0),
    .header_y0                (header_y0),
    .header_width             (header_width),
    .header_height            (header_height),
    .read_start               (read_start),
    .read_release             (read_release),
    .read_release_buffer      (read_release_buffer),
    .luma_write_valid         (luma_write_valid),
    .luma_write_bank          (luma_write_bank),
    .luma_write_address       (luma_write_address),
    .luma_write_grant         (luma_write_grant),
    .luma_write_data          (luma_write_data),
    .chroma_write_valid       (chroma_write_valid),
    .chroma_write_address     (chroma_write_address),
    .chroma_write_grant       (chroma_write_grant),
    .chroma_write_data        (chroma_write_data),
    .luma_bank_chip_enable    (luma_bank_chip_enable),
    .luma_bank_write_enable   (luma_bank_write_enable),
    .luma_bank_address        (luma_bank_address),
    .luma_bank_write_data     (luma_bank_write_data),
    .luma_bank_read_data      (luma_bank_read_data),
    .chroma_bank_chip_enable  (chroma_bank_chip_enable),
    .chroma_bank_write_enable (chroma_bank_write_enable),
    .chroma_bank_address      (chroma_bank_address),
    .chroma_bank_write_data   (chroma_bank_write_data),
    .chroma_bank_read_data    (chroma_bank_read_data),
    .window_valid             (window_valid),
    .window_pixels            (window_pixels),
    .window_row_base          (window_row_base),
    .phase_x                  (phase_x),
    .phase_y                  (phase_y),
    .chroma_valid             (chroma_valid),
    .chroma_pixels            (chroma_pixels),
    .chroma_phase_x           (chroma_phase_x),
    .chroma_phase_y           (chroma_phase_y)
  );

  // Positions as the coordinate generator sends them, at the transform
  // limits
  logic [8:0] broken;

  position_rules u_rules (
    .clk              (clk),
    .rst              (rst),
    .lane_run         (lane_run),
    .y_step_free      (y_step_free),
    .position_valid   (position_valid),
    .chroma_x         (chroma_x),
    .chroma_y         (chroma_y),
    .column_odd       (column_odd),
    .row_even         (row_even),
    .tile_first       (tile_first),
    .tile_last        (tile_last),
    .next_read_buffer (next_read_buffer),
    .header_x0        (header_x0),
    .header_y0        (header_y0),
    .header_width     (header_width),
    .header_height    (header_height),
    .accepted         (),
    .broken           (broken)
  );

  // The block is reset at power-up
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || rst);
    assume (broken == '0);
  end

endmodule
