// ----------------------------------------------------------------------
// tile_writer_banks.sv
// Tile writer as its banks see it
// ----------------------------------------------------------------------

// The chroma write data is shown only in the cycle after a grant outside
// reset, when the window reader drives it into the bank with the write
// enable set. In other cycles the queue head may hold a word loaded while
// the reset held every entry gate open, and no bank stores it.
module tile_writer_banks (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 lane_run,
  input  logic [127:0]         s_tdata,
  input  logic                 s_tvalid,
  input  logic                 s_tuser,
  output logic                 writer_ready,
  output logic                 tile_available,
  input  logic                 read_start,
  input  logic                 read_release,
  input  logic                 read_release_buffer,
  output logic                 next_read_buffer,
  output logic [1:0][12:0]     header_x0,
  output logic [1:0][12:0]     header_y0,
  output logic [1:0][6:0]      header_width,
  output logic [1:0][5:0]      header_height,
  output logic                 luma_write_valid,
  output logic [1:0]           luma_write_bank,
  output logic [7:0]           luma_write_address,
  input  logic                 luma_write_grant,
  output logic [109:0]         luma_write_data,
  output logic                 chroma_write_valid,
  output logic [7:0]           chroma_write_address,
  input  logic                 chroma_write_grant,
  output logic [119:0]         chroma_written_data
);

  logic [119:0] chroma_write_data;
  logic         chroma_written;

  tile_writer u_tile_writer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .lane_run             (lane_run),
    .s_tdata              (s_tdata),
    .s_tvalid             (s_tvalid),
    .s_tuser              (s_tuser),
    .writer_ready         (writer_ready),
    .tile_available       (tile_available),
    .read_start           (read_start),
    .read_release         (read_release),
    .read_release_buffer  (read_release_buffer),
    .next_read_buffer     (next_read_buffer),
    .header_x0            (header_x0),
    .header_y0            (header_y0),
    .header_width         (header_width),
    .header_height        (header_height),
    .luma_write_valid     (luma_write_valid),
    .luma_write_bank      (luma_write_bank),
    .luma_write_address   (luma_write_address),
    .luma_write_grant     (luma_write_grant),
    .luma_write_data      (luma_write_data),
    .chroma_write_valid   (chroma_write_valid),
    .chroma_write_address (chroma_write_address),
    .chroma_write_grant   (chroma_write_grant),
    .chroma_write_data    (chroma_write_data)
  );

  always_ff @(posedge clk) begin
    chroma_written <= !rst && chroma_write_valid && chroma_write_grant;
  end

  assign chroma_written_data = chroma_written ? chroma_write_data : '0;

endmodule
