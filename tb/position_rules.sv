// ----------------------------------------------------------------------
// position_rules.sv
// Order and steps of the positions a window reader sees
// ----------------------------------------------------------------------

// Each bit of broken flags one rule that the current position breaks:
//   0  columns alternate from an even one
//   1  an odd column repeats the row and chroma position of its pair
//   2  a tile starts at the first position of an even row
//   3  a tile ends on an odd row
//   4  no position in the two cycles after a clear
//   5  the next buffer's header holds for two cycles before a tile start
//   6  that header has a size that the tile writer can hold
//   7  x moves 0 to 2.54 source pixels from one column pair to the next
//   8  y moves at most 0.25 source pixels from one column pair to the next
// The steps are those of the transform limits over the two pixels of a
// column pair. Setting y_step_free drops rule 8.
module position_rules (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 lane_run,
  input  logic                 y_step_free,
  input  logic                 position_valid,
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
  output logic                 accepted,
  output logic [8:0]           broken
);

  localparam logic signed [31:0] PAIR_X_MAX = 32'sd10404;
  localparam logic signed [31:0] PAIR_Y_MAX = 32'sd1024;

  // Last position since the reader was cleared
  logic               clear;
  logic               seen;
  logic               last_odd;
  logic               last_row_even;
  logic signed [29:0] last_chroma_x;
  logic signed [29:0] last_chroma_y;

  assign clear    = rst || !lane_run;
  assign accepted = !clear && position_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      seen <= 1'b0;
    end else if (position_valid) begin
      seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      last_odd      <= column_odd;
      last_row_even <= row_even;
      last_chroma_x <= chroma_x;
      last_chroma_y <= chroma_y;
    end
  end

  // Wait for a tile start, as the reader keeps it
  logic awaited;

  always_ff @(posedge clk) begin
    if (clear) begin
      awaited <= 1'b1;
    end else if (position_valid) begin
      awaited <= tile_last;
    end
  end

  // Header of the next buffer over the last two cycles
  logic [39:0] header_next;
  logic [39:0] header_last;
  logic [39:0] header_before;

  assign header_next = {next_read_buffer, header_x0[next_read_buffer], header_y0[next_read_buffer],
                        header_width[next_read_buffer], header_height[next_read_buffer]};

  always_ff @(posedge clk) begin
    header_last   <= header_next;
    header_before <= header_last;
  end

  // Clears of the last two cycles
  logic [1:0] cleared;

  always_ff @(posedge clk) begin
    cleared <= {cleared[0], clear};
  end

  // Rules
  logic               same_row;
  logic               pair_step;
  logic [6:0]         width;
  logic [5:0]         height;
  logic signed [31:0] move_x;
  logic signed [31:0] move_y;

  assign same_row  = seen && (row_even == last_row_even);
  assign pair_step = row_even && !column_odd && same_row;
  assign width     = header_last[12:6];
  assign height    = header_last[5:0];
  assign move_x    = 32'(chroma_x) - 32'(last_chroma_x);
  assign move_y    = 32'(chroma_y) - 32'(last_chroma_y);

  always_comb begin
    broken = '0;
    if (accepted) begin
      broken[0] = column_odd != (seen && !last_odd);
      broken[1] = column_odd && !(same_row && (chroma_x == last_chroma_x) && (chroma_y == last_chroma_y));
      broken[2] = tile_first && !(row_even && !column_odd && !same_row);
      broken[3] = tile_last && row_even;
      broken[4] = cleared != 2'b00;
      broken[5] = awaited && (header_last != header_before);
      broken[6] = awaited && !((width >= 7'd8) && (width <= 7'd64) && (width[2:0] == 3'd0)
                               && (height >= 6'd4) && (height <= 6'd40) && (height[1:0] == 2'd0));
      broken[7] = pair_step && !((move_x >= 0) && (move_x <= PAIR_X_MAX));
      broken[8] = pair_step && !y_step_free && !((move_y >= -PAIR_Y_MAX) && (move_y <= PAIR_Y_MAX));
    end
  end

endmodule
