// ----------------------------------------------------------------------
// busy_top_slot_shadow.sv
// Busy count of slot 0 as the mutant keeps it
// ----------------------------------------------------------------------

// The mutant differs from the window reader only in the next value of
// busy[0]. mutant_busy follows the mutant's rule on the reader's own
// signals, and the assertion holds it equal to busy[0] wherever busy[0]
// is read: the delay of a request for slot 0 (and the queue bypass that
// tests it) and the free test of a prefetch into slot 0. The prefetch
// test is taken whenever slot 0 can be a prefetch target, needed or not.
module busy_top_slot_shadow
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

  window_reader_limits u_limits (.*);

  // Reader signals
  logic       clear;
  logic       chroma_active;
  logic [3:0] top_slot;
  logic [3:0] bottom_slot;
  logic       top_miss;
  logic       bottom_miss;
  logic [1:0] busy;
  logic       prefetch_index_odd;
  logic [1:0] prefetch_row_slot;

  assign clear              = u_limits.u_window_reader.clear;
  assign chroma_active      = u_limits.u_window_reader.chroma_active;
  assign top_slot           = u_limits.u_window_reader.top_slot;
  assign bottom_slot        = u_limits.u_window_reader.bottom_slot;
  assign top_miss           = u_limits.u_window_reader.top_miss;
  assign bottom_miss        = u_limits.u_window_reader.bottom_miss;
  assign busy               = u_limits.u_window_reader.busy[0];
  assign prefetch_index_odd = u_limits.u_window_reader.prefetch_index[0];
  assign prefetch_row_slot  = u_limits.u_window_reader.prefetch_row_slot;

  // Mutant count
  logic [1:0] mutant_busy;

  always_ff @(posedge clk) begin
    if (clear) begin
      mutant_busy <= '0;
    end else if (chroma_active && (bottom_slot == 4'd0)) begin
      mutant_busy <= 2'd2;
    end else begin
      mutant_busy <= (mutant_busy == 2'd0) ? 2'd0 : mutant_busy - 2'd1;
    end
  end

  // Reads of busy[0]
  logic request_read;
  logic prefetch_read;

  assign request_read  = chroma_active && ((top_miss && (top_slot == 4'd0))
                                           || (bottom_miss && (bottom_slot == 4'd0)));
  assign prefetch_read = !prefetch_index_odd && (prefetch_row_slot != 2'd1);

  always_comb begin
    if (request_read || prefetch_read) begin
      assert (mutant_busy == busy);
    end
  end

  // Header that the tile constants were loaded from
  logic [39:0] tile_header;
  logic [12:0] tile_x0;
  logic [12:0] tile_y0;
  logic [6:0]  tile_width;
  logic [5:0]  tile_height;

  always_ff @(posedge clk) begin
    if (rst || u_limits.u_rules.awaited || (position_valid && tile_last)) begin
      tile_header <= u_limits.u_rules.header_last;
    end
  end

  assign tile_x0     = tile_header[38:26];
  assign tile_y0     = tile_header[25:13];
  assign tile_width  = tile_header[12:6];
  assign tile_height = tile_header[5:0];

  // Invariants that keep the induction to reachable states. The harness
  // follows the reader's wait for a tile start, and the tile constants
  // never change after an even row position.
  always_comb begin
    assert (u_limits.u_rules.awaited == u_limits.u_window_reader.tile_awaited);
    if (u_limits.u_rules.seen && u_limits.u_rules.last_row_even) begin
      assert (!u_limits.u_rules.awaited);
    end
  end

  // Within a tile the chroma constants are those of a header that the
  // writer can hold
  always_comb begin
    if (u_limits.started && !u_limits.u_rules.awaited) begin
      assert ((tile_width >= 7'd8) && (tile_width <= 7'd64) && (tile_width[2:0] == 3'd0));
      assert ((tile_height >= 6'd4) && (tile_height <= 6'd40) && (tile_height[1:0] == 2'd0));
      assert (u_limits.u_window_reader.tile_buffer == tile_header[39]);
      assert (u_limits.u_window_reader.tile.x0 == tile_x0);
      assert (u_limits.u_window_reader.tile.y0 == tile_y0);
      assert (u_limits.u_window_reader.tile.chroma_x_high == 14'(tile_x0) + 14'(tile_width) - 14'd2);
      assert (u_limits.u_window_reader.tile.chroma_y_high == 14'(tile_y0) + 14'(tile_height) - 14'd2);
      assert (u_limits.u_window_reader.tile.chroma_y_limit == 5'(tile_height >> 1) - 5'd2);
      assert (u_limits.u_window_reader.tile.chroma_y_limit_slot
              == 2'((5'(tile_height >> 1) - 5'd2) % 5'd3));
      assert (u_limits.u_window_reader.tile.chroma_row_limit_base
              == 7'd6 * 7'(u_limits.u_window_reader.tile.chroma_y_limit));
      assert (u_limits.u_window_reader.tile.chroma_index_limit
              == ((tile_width >= 7'd48) ? 2'd2 : (tile_width >= 7'd26) ? 2'd1 : 2'd0));
    end
  end

endmodule
