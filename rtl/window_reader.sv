// ----------------------------------------------------------------------
// window_reader.sv
// Luma and chroma window reads with held words
// ----------------------------------------------------------------------

module window_reader
  import zcr_pkg::*;
#(
  parameter int LUMA_TAPS = LUMA_TAPS_DEFAULT
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           lane_run,

  // Source position, t+9
  input  logic                           position_valid,
  input  logic signed [29:0]             source_x,
  input  logic signed [29:0]             source_y,
  input  logic signed [29:0]             chroma_x,
  input  logic signed [29:0]             chroma_y,
  input  logic                           column_odd,
  input  logic                           row_even,
  input  logic                           tile_first,
  input  logic                           tile_last,

  // Tile writer: headers and buffer hand-over; read_start comes with a
  // tile's first position (t+9), read_release after its last read (t+12)
  input  logic                           next_read_buffer,
  input  logic [1:0][12:0]               header_x0,
  input  logic [1:0][12:0]               header_y0,
  input  logic [1:0][6:0]                header_width,
  input  logic [1:0][5:0]                header_height,
  output logic                           read_start,
  output logic                           read_release,
  output logic                           read_release_buffer,

  // Tile writer: write requests, data in the cycle after the grant
  input  logic                           luma_write_valid,
  input  logic [1:0]                     luma_write_bank,
  input  logic [7:0]                     luma_write_address,
  output logic                           luma_write_grant,
  input  logic [109:0]                   luma_write_data,
  input  logic                           chroma_write_valid,
  input  logic [7:0]                     chroma_write_address,
  output logic                           chroma_write_grant,
  input  logic [119:0]                   chroma_write_data,

  // Bank ports
  output logic [3:0]                     luma_bank_chip_enable,
  output logic [3:0]                     luma_bank_write_enable,
  output logic [3:0][7:0]                luma_bank_address,
  output logic [127:0]                   luma_bank_write_data,
  input  logic [3:0][127:0]              luma_bank_read_data,
  output logic                           chroma_bank_chip_enable,
  output logic                           chroma_bank_write_enable,
  output logic [7:0]                     chroma_bank_address,
  output logic [127:0]                   chroma_bank_write_data,
  input  logic [127:0]                   chroma_bank_read_data,

  // Luma window, t+13
  output logic                           window_valid,
  output logic [3:0][LUMA_TAPS-1:0][9:0] window_pixels,
  output logic [1:0]                     window_row_base,
  output logic [4:0]                     phase_x,
  output logic [4:0]                     phase_y,

  // Chroma window, t+16
  output logic                           chroma_valid,
  output logic [1:0][1:0][9:0]           chroma_pixels,
  output logic [4:0]                     chroma_phase_x,
  output logic [4:0]                     chroma_phase_y
);

  if (LUMA_TAPS < LUMA_TAPS_MIN || LUMA_TAPS > LUMA_TAPS_MAX) begin : g_luma_taps_check
    $error("LUMA_TAPS must be 2, 3 or 4");
  end

  localparam int MARGIN       = (LUMA_TAPS == 2) ? 0 : 1;
  localparam int QUEUE_DEPTH  = 4;
  localparam int SLOTS        = 12;
  localparam int CHROMA_DELAY = 5;

  logic clear;

  assign clear = rst || !lane_run;

  // ----------------------------------------------------------------------
  // Tile constants
  // ----------------------------------------------------------------------
  // A tile's first position always follows the last one of the tile before
  // (or a clear), so the constants of the next buffer are loaded while a
  // tile start is awaited and stay for the whole tile.
  typedef struct packed {
    logic [12:0] x0;
    logic [12:0] y0;
    logic [13:0] luma_x_low;
    logic [13:0] luma_x_high;
    logic [13:0] luma_y_low;
    logic [13:0] luma_y_high;
    logic [13:0] chroma_x_high;
    logic [13:0] chroma_y_high;
    logic [5:0]  luma_x_limit;
    logic [5:0]  luma_y_limit;
    logic [4:0]  chroma_y_limit;
    logic [1:0]  chroma_y_limit_slot;
    logic [1:0]  chroma_index_limit;
    logic [6:0]  chroma_row_limit_base;
    logic [3:0]  chroma_offset_limit;
  } tile_constants_t;

  tile_constants_t tile;
  logic            tile_buffer;
  logic            tile_awaited;
  logic [12:0]     next_x0;
  logic [12:0]     next_y0;
  logic [6:0]      next_width;
  logic [5:0]      next_height;
  logic            next_buffer;

  assign read_start = position_valid && tile_first;

  // Chroma row j is held in row slot j mod 3
  function automatic logic [1:0] row_slot(input logic [4:0] row);
    return 2'(row % 5'd3);
  endfunction

  function automatic logic [1:0] next_row_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Held word of a component, row slot and word index parity. Row slot 3
  // never occurs; it maps onto slot 0, so that no index passes the arrays.
  function automatic logic [3:0] held_slot(input logic component, input logic [1:0] row,
                                           input logic index_odd);
    logic [1:0] known_row;
    known_row = (row == 2'd3) ? 2'd0 : row;
    return (component ? 4'd6 : 4'd0) + {1'b0, known_row, index_odd};
  endfunction

  // Header of the next buffer; the writer holds it from the buffer's fill on
  always_ff @(posedge clk) begin
    next_buffer <= next_read_buffer;
    next_x0     <= header_x0[next_read_buffer];
    next_y0     <= header_y0[next_read_buffer];
    next_width  <= header_width[next_read_buffer];
    next_height <= header_height[next_read_buffer];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tile_awaited <= 1'b1;
    end else if (position_valid) begin
      tile_awaited <= tile_last;
    end
  end

  logic tile_clk;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (rst || tile_awaited || (position_valid && tile_last)),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // Clamp thresholds: low = first start in range, high = first start past it
  always_ff @(posedge tile_clk) begin
    tile_buffer                <= next_buffer;
    tile.x0                    <= next_x0;
    tile.y0                    <= next_y0;
    tile.luma_x_low            <= 14'(next_x0) + 14'(MARGIN);
    tile.luma_x_high           <= 14'(next_x0) + 14'(next_width - 7'(LUMA_TAPS - MARGIN - 1));
    tile.luma_y_low            <= 14'(next_y0) + 14'(MARGIN);
    tile.luma_y_high           <= 14'(next_y0) + 14'(next_height - 6'(LUMA_TAPS - MARGIN - 1));
    tile.chroma_x_high         <= 14'(next_x0) + 14'(next_width - 7'd2);
    tile.chroma_y_high         <= 14'(next_y0) + 14'(next_height - 6'd2);
    tile.luma_x_limit          <= 6'(next_width - 7'(LUMA_TAPS));
    tile.luma_y_limit          <= next_height - 6'(LUMA_TAPS);
    tile.chroma_y_limit        <= next_height[5:1] - 5'd2;
    tile.chroma_y_limit_slot   <= row_slot(next_height[5:1] - 5'd2);
    tile.chroma_row_limit_base <= {next_height[5:2] - 4'd1, 3'd0} + {1'b0, next_height[5:2] - 4'd1, 2'd0};
    tile.chroma_index_limit    <= (next_width >= 7'd48) ? 2'd2 :
                                  (next_width >= 7'd26) ? 2'd1 : 2'd0;
    tile.chroma_offset_limit   <= (next_width >= 7'd48) ? 4'(next_width[6:1] - 6'd24) :
                                  (next_width >= 7'd26) ? 4'(next_width[6:1] - 6'd13) :
                                                          4'(next_width[6:1] - 6'd2);
  end

  // ----------------------------------------------------------------------
  // Position stage, t+9: tile-relative start, phase, clamp
  // ----------------------------------------------------------------------
  logic signed [19:0] luma_x_integer;
  logic signed [19:0] luma_y_integer;
  logic signed [19:0] chroma_x_integer;
  logic signed [19:0] chroma_y_integer;
  logic               luma_x_under;
  logic               luma_x_over;
  logic               luma_y_under;
  logic               luma_y_over;
  logic               chroma_x_under;
  logic               chroma_x_over;
  logic               chroma_y_under;
  logic               chroma_y_over;
  logic        [5:0]  window_start_x;
  logic        [5:0]  window_start_y;
  logic        [4:0]  chroma_row;
  logic        [1:0]  chroma_row_slot;
  logic        [1:0]  chroma_index;
  logic        [3:0]  chroma_offset;
  logic        [6:0]  chroma_word_base;

  assign luma_x_integer   = {{2{source_x[29]}}, source_x[29:12]};
  assign luma_y_integer   = {{2{source_y[29]}}, source_y[29:12]};
  assign chroma_x_integer = {{2{chroma_x[29]}}, chroma_x[29:12]};
  assign chroma_y_integer = {{2{chroma_y[29]}}, chroma_y[29:12]};

  assign luma_x_under   = luma_x_integer < $signed({6'd0, tile.luma_x_low});
  assign luma_x_over    = luma_x_integer >= $signed({6'd0, tile.luma_x_high});
  assign luma_y_under   = luma_y_integer < $signed({6'd0, tile.luma_y_low});
  assign luma_y_over    = luma_y_integer >= $signed({6'd0, tile.luma_y_high});
  assign chroma_x_under = chroma_x_integer < $signed({7'd0, tile.x0});
  assign chroma_x_over  = chroma_x_integer >= $signed({6'd0, tile.chroma_x_high});
  assign chroma_y_under = chroma_y_integer < $signed({7'd0, tile.y0});
  assign chroma_y_over  = chroma_y_integer >= $signed({6'd0, tile.chroma_y_high});

  // Clamped starts; the phase is kept. In range, the start is the low six
  // bits of the tile-relative position.
  logic [4:0] chroma_column_in;
  logic [4:0] chroma_row_in;

  assign chroma_column_in = 5'((chroma_x[17:12] - tile.x0[5:0]) >> 1);
  assign chroma_row_in    = 5'((chroma_y[17:12] - tile.y0[5:0]) >> 1);

  always_comb begin
    if (luma_x_under) begin
      window_start_x = '0;
    end else if (luma_x_over) begin
      window_start_x = tile.luma_x_limit;
    end else begin
      window_start_x = source_x[17:12] - tile.luma_x_low[5:0];
    end

    if (luma_y_under) begin
      window_start_y = '0;
    end else if (luma_y_over) begin
      window_start_y = tile.luma_y_limit;
    end else begin
      window_start_y = source_y[17:12] - tile.luma_y_low[5:0];
    end

    if (chroma_y_under) begin
      chroma_row      = '0;
      chroma_row_slot = '0;
    end else if (chroma_y_over) begin
      chroma_row      = tile.chroma_y_limit;
      chroma_row_slot = tile.chroma_y_limit_slot;
    end else begin
      chroma_row      = chroma_row_in;
      chroma_row_slot = row_slot(chroma_row_in);
    end
  end

  // Word index (11 new samples a word) and offset of a chroma column
  function automatic logic [1:0] word_index(input logic [4:0] column);
    return (column >= 5'd22) ? 2'd2 : (column >= 5'd11) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [3:0] word_offset(input logic [4:0] column);
    return 4'((column >= 5'd22) ? column - 5'd22 : (column >= 5'd11) ? column - 5'd11 : column);
  endfunction

  always_comb begin
    if (chroma_x_under) begin
      chroma_index  = '0;
      chroma_offset = '0;
    end else if (chroma_x_over) begin
      chroma_index  = tile.chroma_index_limit;
      chroma_offset = tile.chroma_offset_limit;
    end else begin
      chroma_index  = word_index(chroma_column_in);
      chroma_offset = word_offset(chroma_column_in);
    end
  end

  // Word address of the top row, 6 row + index, with the row part formed
  // beside the clamp compares
  logic [6:0] row_base_in;
  logic [6:0] row_base;

  assign row_base_in = 7'(chroma_row_in) * 7'd6;

  always_comb begin
    if (chroma_y_under) begin
      row_base = '0;
    end else if (chroma_y_over) begin
      row_base = tile.chroma_row_limit_base;
    end else begin
      row_base = row_base_in;
    end
  end

  assign chroma_word_base = row_base + 7'(chroma_index);

  // ----------------------------------------------------------------------
  // Chroma row start
  // ----------------------------------------------------------------------
  // The first position of an even row reads its first word straight from
  // this stage, one cycle ahead of the decision stage, because a row start
  // can need eight words before its fourth position. An odd row of at least
  // 48 positions precedes it, so the queue is empty and no slot is busy.
  logic       previous_row_even;
  logic       row_start;
  logic [3:0] start_slot;

  assign row_start  = position_valid && row_even && (tile_first || !previous_row_even);
  assign start_slot = held_slot(1'b0, chroma_row_slot, chroma_index[0]);

  always_ff @(posedge clk) begin
    if (clear) begin
      previous_row_even <= 1'b0;
    end else if (position_valid) begin
      previous_row_even <= row_even;
    end
  end

  // ----------------------------------------------------------------------
  // Decision stage, t+10
  // ----------------------------------------------------------------------
  logic       decide_valid;
  logic       decide_tile_first;
  logic       decide_tile_last;
  logic       decide_row_even;
  logic       decide_odd;
  logic       decide_buffer;
  logic [5:0] decide_start_x;
  logic [5:0] decide_start_y;
  logic [4:0] decide_phase_x;
  logic [4:0] decide_phase_y;
  logic [4:0] decide_chroma_row;
  logic [1:0] decide_chroma_row_slot;
  logic [1:0] decide_chroma_index;
  logic [3:0] decide_chroma_offset;
  logic [6:0] decide_chroma_base;
  logic [1:0] decide_chroma_index_limit;
  logic       decide_row_start;
  logic [4:0] decide_chroma_phase_x;
  logic [4:0] decide_chroma_phase_y;

  always_ff @(posedge clk) begin
    if (clear) begin
      decide_valid     <= 1'b0;
      decide_row_start <= 1'b0;
    end else begin
      decide_valid     <= position_valid;
      decide_row_start <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    decide_tile_first         <= tile_first;
    decide_tile_last          <= tile_last;
    decide_row_even           <= row_even;
    decide_odd                <= column_odd;
    decide_buffer             <= tile_buffer;
    decide_start_x            <= window_start_x;
    decide_start_y            <= window_start_y;
    decide_phase_x            <= source_x[11:7];
    decide_phase_y            <= source_y[11:7];
    decide_chroma_row         <= chroma_row;
    decide_chroma_row_slot    <= chroma_row_slot;
    decide_chroma_index       <= chroma_index;
    decide_chroma_offset      <= chroma_offset;
    decide_chroma_base        <= chroma_word_base;
    decide_chroma_index_limit <= tile.chroma_index_limit;
    decide_chroma_phase_x     <= {chroma_x[12] ^ tile.x0[0], chroma_x[11:8]};
    decide_chroma_phase_y     <= {chroma_y[12] ^ tile.y0[0], chroma_y[11:8]};
  end

  // ----------------------------------------------------------------------
  // Luma read decision
  // ----------------------------------------------------------------------
  logic [3:0]      luma_in_window;
  logic [3:0][7:0] luma_word_address;
  logic [3:0]      luma_hit;
  logic [3:0]      luma_read;
  logic [3:0]      luma_write_go;
  logic [3:0][7:0] luma_tag;
  logic [3:0]      luma_tag_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] window_row;
      logic [3:0] word_row;
      window_row              = 2'(bank) - decide_start_y[1:0];
      word_row                = decide_start_y[5:2] + 4'(2'(bank) < decide_start_y[1:0]);
      luma_in_window[bank]    = 3'(window_row) < 3'(LUMA_TAPS);
      luma_word_address[bank] = {decide_buffer, word_row, decide_start_x[5:3]};
      luma_hit[bank]          = luma_tag_valid[bank] && !decide_tile_first
                             && (luma_tag[bank] == luma_word_address[bank]);
      luma_read[bank]         = decide_valid && luma_in_window[bank] && !luma_hit[bank];
      luma_write_go[bank]     = luma_write_valid && (luma_write_bank == 2'(bank)) && !luma_read[bank];
    end
  end

  assign luma_write_grant     = luma_write_valid && !luma_read[luma_write_bank];
  assign luma_bank_write_data = {18'd0, luma_write_data};

  // Held tags, cleared at a tile start
  always_ff @(posedge clk) begin
    if (clear) begin
      luma_tag_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (decide_valid && decide_tile_first) begin
          luma_tag_valid[bank] <= luma_read[bank];
        end else if (luma_read[bank]) begin
          luma_tag_valid[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (luma_read[bank]) begin
        luma_tag[bank] <= luma_word_address[bank];
      end
    end
  end

  // Luma bank ports
  always_ff @(posedge clk) begin
    if (clear) begin
      luma_bank_chip_enable  <= '0;
      luma_bank_write_enable <= '0;
    end else begin
      luma_bank_chip_enable  <= luma_read | luma_write_go;
      luma_bank_write_enable <= luma_write_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      luma_bank_address[bank] <= luma_read[bank] ? luma_word_address[bank] : luma_write_address;
    end
  end

  // ----------------------------------------------------------------------
  // Luma read cycle, t+11
  // ----------------------------------------------------------------------
  logic       luma_read_valid;
  logic [3:0] luma_read_bank;
  logic [3:0] luma_read_in_window;
  logic [2:0] luma_read_column;
  logic [1:0] luma_read_row_base;
  logic [4:0] luma_read_phase_x;
  logic [4:0] luma_read_phase_y;
  logic       luma_read_tile_last;
  logic       luma_read_buffer;

  always_ff @(posedge clk) begin
    if (clear) begin
      luma_read_valid <= 1'b0;
      luma_read_bank  <= '0;
    end else begin
      luma_read_valid <= decide_valid;
      luma_read_bank  <= luma_read;
    end
  end

  always_ff @(posedge clk) begin
    luma_read_in_window <= luma_in_window;
    luma_read_column    <= decide_start_x[2:0];
    luma_read_row_base  <= decide_start_y[1:0];
    luma_read_phase_x   <= decide_phase_x;
    luma_read_phase_y   <= decide_phase_y;
    luma_read_tile_last <= decide_tile_last;
    luma_read_buffer    <= decide_buffer;
  end

  // ----------------------------------------------------------------------
  // Luma alignment cycle, t+12
  // ----------------------------------------------------------------------
  logic            align_valid;
  logic [3:0]      align_read;
  logic [3:0][7:0] align_from_read;
  logic [3:0][7:0] align_from_held;
  logic [1:0]      align_row_base;
  logic [4:0]      align_phase_x;
  logic [4:0]      align_phase_y;
  logic            align_tile_last;
  logic            align_buffer;
  logic [109:0]    luma_held [4];

  always_ff @(posedge clk) begin
    if (clear) begin
      align_valid     <= 1'b0;
      align_read      <= '0;
      align_from_read <= '0;
      align_from_held <= '0;
    end else begin
      align_valid <= luma_read_valid;
      align_read  <= luma_read_bank;
      for (int bank = 0; bank < 4; bank++) begin
        for (int column = 0; column < 8; column++) begin
          align_from_read[bank][column] <= luma_read_valid && luma_read_in_window[bank]
                                        && luma_read_bank[bank] && (luma_read_column == 3'(column));
          align_from_held[bank][column] <= luma_read_valid && luma_read_in_window[bank]
                                        && !luma_read_bank[bank] && (luma_read_column == 3'(column));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    align_row_base  <= luma_read_row_base;
    align_phase_x   <= luma_read_phase_x;
    align_phase_y   <= luma_read_phase_y;
    align_tile_last <= luma_read_tile_last;
    align_buffer    <= luma_read_buffer;
  end

  assign read_release        = align_valid && align_tile_last;
  assign read_release_buffer = align_buffer;

  // Held words take the fresh word after each read
  for (genvar bank = 0; bank < 4; bank++) begin : g_luma_held
    logic         held_clk;
    logic [109:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || align_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      word <= luma_bank_read_data[bank][109:0];
    end

    assign luma_held[bank] = word;
  end

  // Window alignment from the fresh or the held word; one-hot selects keep
  // the read data path to an and-or of eight positions.
  logic [3:0][LUMA_TAPS-1:0][9:0] window_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int tap = 0; tap < LUMA_TAPS; tap++) begin
        window_next[bank][tap] = '0;
        for (int column = 0; column < 8; column++) begin
          window_next[bank][tap] = window_next[bank][tap]
            | ({10{align_from_read[bank][column]}} & luma_bank_read_data[bank][10*(column+tap) +: 10])
            | ({10{align_from_held[bank][column]}} & luma_held[bank][10*(column+tap) +: 10]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Luma window register, t+13
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_pixels   <= window_next;
    window_row_base <= align_row_base;
    phase_x         <= align_phase_x;
    phase_y         <= align_phase_y;
  end

  // ----------------------------------------------------------------------
  // Chroma held words
  // ----------------------------------------------------------------------
  // A slot of {component, row slot, index parity} holds one word of the
  // three rows and two word indices that a stretch of the row uses. Each slot
  // has the tag of the last read requested for it, and a busy count that
  // keeps a newer word out until every earlier user has formed its window.
  logic             pushed_valid [SLOTS];
  logic [1:0]       busy [SLOTS];
  logic [4:0]       pushed_row [SLOTS];
  logic [1:0]       pushed_index [SLOTS];
  logic [119:0]     chroma_held [SLOTS];

  logic             chroma_active;
  logic [3:0]       top_slot;
  logic [3:0]       bottom_slot;
  logic [4:0]       bottom_row;
  logic             top_hit;
  logic             bottom_hit;
  logic             top_miss;
  logic             bottom_miss;
  logic [7:0]       top_address;
  logic [7:0]       bottom_address;

  assign chroma_active  = decide_valid && decide_row_even;
  assign bottom_row     = decide_chroma_row + 5'd1;
  assign top_slot       = held_slot(decide_odd, decide_chroma_row_slot, decide_chroma_index[0]);
  assign bottom_slot    = held_slot(decide_odd, next_row_slot(decide_chroma_row_slot), decide_chroma_index[0]);
  // At a row start the top word is already read and every other tag is stale
  assign top_hit        = decide_row_start
                       || (pushed_valid[top_slot] && (pushed_row[top_slot] == decide_chroma_row)
                           && (pushed_index[top_slot] == decide_chroma_index));
  assign bottom_hit     = !decide_row_start
                       && pushed_valid[bottom_slot] && (pushed_row[bottom_slot] == bottom_row)
                       && (pushed_index[bottom_slot] == decide_chroma_index);
  assign top_miss       = chroma_active && !top_hit;
  assign bottom_miss    = chroma_active && !bottom_hit;
  assign top_address    = {decide_buffer, decide_chroma_base + (decide_odd ? 7'd3 : 7'd0)};
  assign bottom_address = top_address + 8'd6;

  // ----------------------------------------------------------------------
  // Chroma read requests
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] row;
    logic [1:0] index;
    logic [7:0] address;
    logic [1:0] delay;
  } chroma_request_t;

  chroma_request_t queue [QUEUE_DEPTH];
  logic            chroma_queue_empty;
  logic [1:0]      queue_read_pointer;
  logic [1:0]      queue_write_pointer;
  logic [2:0]      queue_count;
  chroma_request_t request [2];
  logic [1:0]      request_count;
  chroma_request_t head;
  logic            head_ready;

  assign chroma_queue_empty = queue_count == 3'd0;
  assign head               = queue[queue_read_pointer];
  assign head_ready         = !chroma_queue_empty && (head.delay == 2'd0);

  function automatic logic [1:0] busy_after(input logic [1:0] count);
    return (count == 2'd0) ? 2'd0 : count - 2'd1;
  endfunction

  always_comb begin
    chroma_request_t top_request;
    chroma_request_t bottom_request;
    top_request.slot       = top_slot;
    top_request.row        = decide_chroma_row;
    top_request.index      = decide_chroma_index;
    top_request.address    = top_address;
    top_request.delay      = busy_after(busy[top_slot]);
    bottom_request.slot    = bottom_slot;
    bottom_request.row     = bottom_row;
    bottom_request.index   = decide_chroma_index;
    bottom_request.address = bottom_address;
    bottom_request.delay   = busy_after(busy[bottom_slot]);
    request[0]             = top_miss ? top_request : bottom_request;
    request[1]             = bottom_request;
    request_count          = 2'(top_miss) + 2'(bottom_miss);
  end

  // ----------------------------------------------------------------------
  // Chroma prefetch of the next word index
  // ----------------------------------------------------------------------
  logic       prefetch_enable;
  logic       prefetch_buffer;
  logic [4:0] prefetch_row;
  logic [1:0] prefetch_row_slot;
  logic [1:0] prefetch_index;
  logic       prefetch_index_ok;
  logic [6:0] prefetch_base;
  logic       prefetch_found;
  logic [3:0] prefetch_slot;
  logic [4:0] prefetch_target_row;
  logic [7:0] prefetch_address;

  always_comb begin
    prefetch_found      = 1'b0;
    prefetch_slot       = '0;
    prefetch_target_row = prefetch_row;
    prefetch_address    = '0;
    for (int target = 3; target >= 0; target--) begin
      logic       component;
      logic       lower;
      logic [4:0] target_row;
      logic [3:0] slot;
      logic       needed;
      logic       free;
      component  = 1'(target >> 1);
      lower      = 1'(target);
      target_row = prefetch_row + 5'(lower);
      slot       = held_slot(component, lower ? next_row_slot(prefetch_row_slot) : prefetch_row_slot,
                             prefetch_index[0]);
      needed     = !(pushed_valid[slot] && (pushed_row[slot] == target_row)
                     && (pushed_index[slot] == prefetch_index));
      free       = (busy[slot] == 2'd0)
                && !(chroma_active && ((slot == top_slot) || (slot == bottom_slot)));
      if (needed && free) begin
        prefetch_found      = 1'b1;
        prefetch_slot       = slot;
        prefetch_target_row = target_row;
        prefetch_address    = {prefetch_buffer, prefetch_base + (lower ? 7'd6 : 7'd0)
                                                + (component ? 7'd3 : 7'd0)};
      end
    end
    prefetch_found = prefetch_found && prefetch_enable && prefetch_index_ok;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_enable <= 1'b0;
    end else if (decide_valid) begin
      prefetch_enable <= decide_row_even;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_active) begin
      prefetch_buffer   <= decide_buffer;
      prefetch_row      <= decide_chroma_row;
      prefetch_row_slot <= decide_chroma_row_slot;
      prefetch_index    <= decide_chroma_index + 2'd1;
      prefetch_index_ok <= decide_chroma_index < decide_chroma_index_limit;
      prefetch_base     <= decide_chroma_base + 7'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Chroma read issue: row start, queue, new request, prefetch
  // ----------------------------------------------------------------------
  logic       queue_issue;
  logic       bypass_issue;
  logic       prefetch_issue;
  logic       read_issue;
  logic [3:0] issue_slot;
  logic [4:0] issue_row;
  logic [1:0] issue_index;
  logic [1:0] push_count;

  assign queue_issue    = !row_start && head_ready;
  assign bypass_issue   = !row_start && chroma_queue_empty && (request_count != 2'd0)
                       && (busy[request[0].slot] == 2'd0);
  assign prefetch_issue = !row_start && chroma_queue_empty && (request_count == 2'd0)
                       && prefetch_found;
  assign read_issue     = row_start || queue_issue || bypass_issue || prefetch_issue;
  assign push_count     = request_count;

  // The row-start read enters last, so its address passes one select
  logic       queued_issue;
  logic [3:0] queued_slot;
  logic [4:0] queued_row;
  logic [1:0] queued_index;
  logic [7:0] queued_address;

  assign queued_issue = queue_issue || bypass_issue || prefetch_issue;

  always_comb begin
    if (queue_issue) begin
      queued_slot    = head.slot;
      queued_row     = head.row;
      queued_index   = head.index;
      queued_address = head.address;
    end else if (bypass_issue) begin
      queued_slot    = request[0].slot;
      queued_row     = request[0].row;
      queued_index   = request[0].index;
      queued_address = request[0].address;
    end else begin
      queued_slot    = prefetch_slot;
      queued_row     = prefetch_target_row;
      queued_index   = prefetch_index;
      queued_address = prefetch_address;
    end
  end

  assign issue_slot    = row_start ? start_slot : queued_slot;
  assign issue_row     = row_start ? chroma_row : queued_row;
  assign issue_index   = row_start ? chroma_index : queued_index;

  // Request queue
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
      queue_count         <= '0;
    end else begin
      queue_read_pointer  <= queue_read_pointer + 2'(queue_issue || bypass_issue);
      queue_write_pointer <= queue_write_pointer + push_count;
      queue_count         <= queue_count + 3'(push_count) - 3'(queue_issue || bypass_issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue[entry].delay <= busy_after(queue[entry].delay);
    end
    if (push_count != 2'd0) begin
      queue[queue_write_pointer] <= request[0];
    end
    if (push_count == 2'd2) begin
      queue[queue_write_pointer + 2'd1] <= request[1];
    end
  end

  // Slot tags and busy counts
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        pushed_valid[slot] <= 1'b0;
        busy[slot]         <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (chroma_active && ((4'(slot) == top_slot) || (4'(slot) == bottom_slot))) begin
          busy[slot] <= 2'd2;
        end else begin
          busy[slot] <= busy_after(busy[slot]);
        end
      end
      if (decide_row_start) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          pushed_valid[slot] <= (4'(slot) == top_slot) || (4'(slot) == bottom_slot);
        end
      end else begin
        if (top_miss) begin
          pushed_valid[top_slot] <= 1'b1;
        end
        if (bottom_miss) begin
          pushed_valid[bottom_slot] <= 1'b1;
        end
        if (prefetch_issue) begin
          pushed_valid[prefetch_slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_row_start) begin
      pushed_row[top_slot]      <= decide_chroma_row;
      pushed_index[top_slot]    <= decide_chroma_index;
      pushed_row[bottom_slot]   <= bottom_row;
      pushed_index[bottom_slot] <= decide_chroma_index;
    end else begin
      if (top_miss) begin
        pushed_row[top_slot]   <= decide_chroma_row;
        pushed_index[top_slot] <= decide_chroma_index;
      end
      if (bottom_miss) begin
        pushed_row[bottom_slot]   <= bottom_row;
        pushed_index[bottom_slot] <= decide_chroma_index;
      end
      if (prefetch_issue) begin
        pushed_row[prefetch_slot]   <= prefetch_target_row;
        pushed_index[prefetch_slot] <= prefetch_index;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Chroma bank port
  // ----------------------------------------------------------------------
  logic chroma_write_go;

  assign chroma_write_go        = chroma_write_valid && !read_issue;
  assign chroma_write_grant     = chroma_write_go;
  assign chroma_bank_write_data = {8'd0, chroma_write_data};

  always_ff @(posedge clk) begin
    if (clear) begin
      chroma_bank_chip_enable  <= 1'b0;
      chroma_bank_write_enable <= 1'b0;
    end else begin
      chroma_bank_chip_enable  <= read_issue || chroma_write_go;
      chroma_bank_write_enable <= chroma_write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      chroma_bank_address <= {tile_buffer, chroma_word_base};
    end else if (queued_issue) begin
      chroma_bank_address <= queued_address;
    end else begin
      chroma_bank_address <= chroma_write_address;
    end
  end

  // Read in flight: address on the bank, then data on the bank output
  logic       issued_valid;
  logic [3:0] issued_slot;
  logic [4:0] issued_row;
  logic [1:0] issued_index;
  logic       arriving_valid;
  logic [3:0] arriving_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      issued_valid   <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      issued_valid   <= read_issue;
      arriving_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_slot   <= issue_slot;
    issued_row    <= issue_row;
    issued_index  <= issue_index;
    arriving_slot <= issued_slot;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_chroma_held
    logic         held_clk;
    logic [119:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (arriving_valid && (arriving_slot == 4'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      word <= chroma_bank_read_data[119:0];
    end

    assign chroma_held[slot] = word;
  end

  // ----------------------------------------------------------------------
  // Chroma position delay, t+11 to t+15
  // ----------------------------------------------------------------------
  logic       chroma_stage_valid [CHROMA_DELAY];
  logic       chroma_stage_odd [CHROMA_DELAY];
  logic [4:0] chroma_stage_row [CHROMA_DELAY];
  logic [1:0] chroma_stage_row_slot [CHROMA_DELAY];
  logic [1:0] chroma_stage_index [CHROMA_DELAY];
  logic [3:0] chroma_stage_offset [CHROMA_DELAY];
  logic [4:0] chroma_stage_phase_x [CHROMA_DELAY];
  logic [4:0] chroma_stage_phase_y [CHROMA_DELAY];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int stage = 0; stage < CHROMA_DELAY; stage++) begin
        chroma_stage_valid[stage] <= 1'b0;
      end
    end else begin
      chroma_stage_valid[0] <= chroma_active;
      for (int stage = 1; stage < CHROMA_DELAY; stage++) begin
        chroma_stage_valid[stage] <= chroma_stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chroma_stage_odd[0]     <= decide_odd;
    chroma_stage_row[0]     <= decide_chroma_row;
    chroma_stage_row_slot[0] <= decide_chroma_row_slot;
    chroma_stage_index[0]   <= decide_chroma_index;
    chroma_stage_offset[0]  <= decide_chroma_offset;
    chroma_stage_phase_x[0] <= decide_chroma_phase_x;
    chroma_stage_phase_y[0] <= decide_chroma_phase_y;
    for (int stage = 1; stage < CHROMA_DELAY; stage++) begin
      chroma_stage_odd[stage]     <= chroma_stage_odd[stage-1];
      chroma_stage_row[stage]     <= chroma_stage_row[stage-1];
      chroma_stage_row_slot[stage] <= chroma_stage_row_slot[stage-1];
      chroma_stage_index[stage]   <= chroma_stage_index[stage-1];
      chroma_stage_offset[stage]  <= chroma_stage_offset[stage-1];
      chroma_stage_phase_x[stage] <= chroma_stage_phase_x[stage-1];
      chroma_stage_phase_y[stage] <= chroma_stage_phase_y[stage-1];
    end
  end

  // A word read with its address on the bank at t+14 is taken straight
  // from the bank output at t+15; any other word from its slot.
  logic [3:0] late_top_slot;
  logic [3:0] late_bottom_slot;
  logic [4:0] late_bottom_row;
  logic       form_top_from_read;
  logic       form_bottom_from_read;

  assign late_top_slot    = held_slot(chroma_stage_odd[3], chroma_stage_row_slot[3], chroma_stage_index[3][0]);
  assign late_bottom_slot = held_slot(chroma_stage_odd[3], next_row_slot(chroma_stage_row_slot[3]),
                                      chroma_stage_index[3][0]);
  assign late_bottom_row  = chroma_stage_row[3] + 5'd1;

  always_ff @(posedge clk) begin
    form_top_from_read    <= issued_valid && (issued_slot == late_top_slot)
                          && (issued_row == chroma_stage_row[3])
                          && (issued_index == chroma_stage_index[3]);
    form_bottom_from_read <= issued_valid && (issued_slot == late_bottom_slot)
                          && (issued_row == late_bottom_row)
                          && (issued_index == chroma_stage_index[3]);
  end

  // ----------------------------------------------------------------------
  // Chroma window formation, t+15
  // ----------------------------------------------------------------------
  // The three row slots of the component and word index are aligned, then
  // the top and bottom rows are selected by the top row's slot.
  logic [119:0]         form_word [3];
  logic [19:0]          form_pair [3];
  logic [19:0]          form_read_pair;
  logic [19:0]          form_top_pair;
  logic [19:0]          form_bottom_pair;
  logic [1:0]           form_top_slot;
  logic [1:0][1:0][9:0] chroma_next;

  // Samples at the offset and the next one; offsets run 0 to 10
  function automatic logic [19:0] sample_pair(input logic [119:0] word, input logic [3:0] offset);
    logic [19:0] pair;
    pair = '0;
    for (int position = 0; position < 11; position++) begin
      if (offset == 4'(position)) begin
        pair = word[10*position +: 20];
      end
    end
    return pair;
  endfunction

  assign form_top_slot  = chroma_stage_row_slot[4];
  assign form_read_pair = sample_pair(chroma_bank_read_data[119:0], chroma_stage_offset[4]);

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      form_word[row] = chroma_held[held_slot(chroma_stage_odd[4], 2'(row), chroma_stage_index[4][0])];
      form_pair[row] = sample_pair(form_word[row], chroma_stage_offset[4]);
    end
  end

  always_comb begin
    case (form_top_slot)
      2'd0:    begin form_top_pair = form_pair[0]; form_bottom_pair = form_pair[1]; end
      2'd1:    begin form_top_pair = form_pair[1]; form_bottom_pair = form_pair[2]; end
      default: begin form_top_pair = form_pair[2]; form_bottom_pair = form_pair[0]; end
    endcase
    if (form_top_from_read) begin
      form_top_pair = form_read_pair;
    end
    if (form_bottom_from_read) begin
      form_bottom_pair = form_read_pair;
    end
  end

  always_comb begin
    chroma_next = '0;
    if (chroma_stage_valid[4]) begin
      chroma_next[0][0] = form_top_pair[9:0];
      chroma_next[0][1] = form_top_pair[19:10];
      chroma_next[1][0] = form_bottom_pair[9:0];
      chroma_next[1][1] = form_bottom_pair[19:10];
    end
  end

  // ----------------------------------------------------------------------
  // Chroma window register, t+16
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      chroma_valid <= 1'b0;
    end else begin
      chroma_valid <= chroma_stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    chroma_pixels  <= chroma_next;
    chroma_phase_x <= chroma_stage_phase_x[4];
    chroma_phase_y <= chroma_stage_phase_y[4];
  end

endmodule
