// ----------------------------------------------------------------------
// stream_source.sv
// Source tile stream driver of one lane
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module stream_source (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         hold,
  input  logic         lane_on,
  input  logic         lane_idle,
  input  int           first_limit,
  input  int           gap_percent,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output logic [0:0]   tuser,
  input  logic         tready
);

  localparam int MAX_BEATS = 1 << 17;
  localparam int TILE_KEY  = 1 << 16;

  logic [129:0] beats [0:MAX_BEATS-1];
  int           beat_count = 0;
  int           next_beat = 0;
  bit           sticky = 0;

  // Tile tracking from the headers
  int           firsts_accepted = 0;
  int           first_tiles_done = 0;
  int           tile_in_frame = 0;
  int           tile_remaining = 0;
  longint       tile_done_cycle [int];
  longint       last_accept_cycle = 0;
  int           accepted = 0;
  int           idle_offers = 0;

  task automatic load(input string path, input int count);
    beat_count = count;
    if (count > MAX_BEATS) begin
      $display("ERROR stream_source: %0d beats exceed the bench's %0d", count, MAX_BEATS);
      beat_count = MAX_BEATS;
    end
    if (count > 0) begin
      $readmemh(path, beats);
    end
  endtask

  function automatic int tile_beats(input logic [127:0] header);
    int width;
    int height;
    width = int'(header[38:32]) & ~7;
    height = int'(header[45:40]) & ~3;
    if (width < 8) width = 8;
    if (width > 64) width = 64;
    if (height < 4) height = 4;
    if (height > 40) height = 40;
    return 1 + (height + height / 2) * (width / 8);
  endfunction

  // Header and tile bookkeeping for one accepted beat. A header without
  // FIRST before the counted end replaces the partial tile in its buffer,
  // so it keeps the tile's number. Data beats outside a tile are
  // discarded and complete nothing.
  task automatic track(input logic [129:0] beat, input longint when);
    if (beat[129]) begin
      if (beat[48]) begin
        firsts_accepted++;
        tile_in_frame = 0;
      end
      else if (tile_remaining == 0) begin
        tile_in_frame++;
      end
      tile_remaining = tile_beats(beat[127:0]) - 1;
    end
    else if (tile_remaining > 0) begin
      tile_remaining--;
      if (tile_remaining == 0 && firsts_accepted > 0) begin
        tile_done_cycle[(firsts_accepted - 1) * TILE_KEY + tile_in_frame] = when;
        if (tile_in_frame == 0) begin
          first_tiles_done = firsts_accepted;
        end
      end
    end
    last_accept_cycle = when;
    accepted++;
  endtask

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  // Offer decided at the falling edge, taken at the next rising edge
  always @(negedge clk) begin
    bit offer;
    bit is_first;
    if (rst_n !== 1'b1 || next_beat >= beat_count) begin
      tvalid <= 1'b0;
      sticky = 0;
    end
    else begin
      if (sticky) begin
        offer = 1;
      end
      else begin
        is_first = beats[next_beat][129] && beats[next_beat][48];
        if (hold) begin
          offer = 0;
        end
        else if (lane_on) begin
          offer = !is_first || firsts_accepted < first_limit;
          if (offer && gap_percent > 0 && ($urandom % 100) < gap_percent) begin
            offer = 0;
          end
        end
        else begin
          offer = lane_idle;
        end
      end
      if (offer && !lane_on) begin
        idle_offers++;
      end
      tvalid <= offer;
      tdata <= beats[next_beat][127:0];
      tlast <= beats[next_beat][128];
      tuser <= beats[next_beat][129];
      if (offer && tready === 1'b1) begin
        track(beats[next_beat], cycle + 1);
        next_beat++;
        sticky = 0;
      end
      else begin
        sticky = offer;
      end
    end
  end

endmodule
