// ----------------------------------------------------------------------
// tile_writer.sv
// Source tile assembly into the luma and chroma banks
// ----------------------------------------------------------------------

module tile_writer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 lane_run,

  // Accepted source beats, one cycle after the port handshake; a ready
  // cycle admits a beat two cycles later, and the FIFO allows three
  input  logic [127:0]         s_tdata,
  input  logic                 s_tvalid,
  input  logic                 s_tuser,
  input  logic                 s_tlast,
  output logic                 writer_ready,

  // Sequencer
  output logic                 tile_available,
  output logic                 framing_error,

  // Window reader: buffer hand-over and headers
  input  logic                 read_start,
  input  logic                 read_release,
  input  logic                 read_release_buffer,
  output logic                 next_read_buffer,
  output logic [1:0][12:0]     header_x0,
  output logic [1:0][12:0]     header_y0,
  output logic [1:0][6:0]      header_width,
  output logic [1:0][5:0]      header_height,

  // Window reader: write requests, data in the cycle after the grant
  output logic                 luma_write_valid,
  output logic [1:0]           luma_write_bank,
  output logic [7:0]           luma_write_address,
  input  logic                 luma_write_grant,
  output logic [109:0]         luma_write_data,
  output logic                 chroma_write_valid,
  output logic [7:0]           chroma_write_address,
  input  logic                 chroma_write_grant,
  output logic [119:0]         chroma_write_data
);

  localparam int FIFO_DEPTH   = 4;
  localparam int LUMA_DEPTH   = 2;
  localparam int CHROMA_DEPTH = 4;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_READING
  } buffer_state_t;

  typedef enum logic [1:0] {
    MODE_ALIGN,
    MODE_IDLE,
    MODE_FILL,
    MODE_DRAIN
  } writer_mode_t;

  logic clear;

  assign clear = rst || !lane_run;

  // ----------------------------------------------------------------------
  // Beat packing
  // ----------------------------------------------------------------------
  // A beat keeps the 10 low bits of each container, plus the header bits
  // that lie above them (X0[12:10], Y0[12:10], H[5:2]).
  localparam int ENTRY_BITS = 91;

  logic [ENTRY_BITS-1:0] input_beat;
  logic [79:0]           input_samples;

  always_comb begin
    for (int container = 0; container < 8; container++) begin
      input_samples[10*container +: 10] = s_tdata[16*container +: 10];
    end
  end

  assign input_beat = {s_tuser, s_tdata[45:42], s_tdata[28:26], s_tdata[12:10], input_samples};

  // ----------------------------------------------------------------------
  // Input FIFO with bypass
  // ----------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_read_pointer;
  logic [1:0]  fifo_write_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        head_valid;
  logic [ENTRY_BITS-1:0] head_beat;
  logic        consume;

  assign head_valid = (fifo_count != 3'd0) || s_tvalid;
  assign head_beat  = (fifo_count != 3'd0) ? fifo_entry[fifo_read_pointer] : input_beat;
  assign fifo_pop   = consume && (fifo_count != 3'd0);
  assign fifo_push  = s_tvalid && !(consume && (fifo_count == 3'd0));

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_read_pointer  <= '0;
      fifo_write_pointer <= '0;
      fifo_count         <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (fifo_push && (fifo_write_pointer == 2'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= input_beat;
    end

    assign fifo_entry[entry] = beat;
  end

  // Last flags beside the entries
  logic fifo_last [FIFO_DEPTH];
  logic head_last;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (fifo_push && (fifo_write_pointer == 2'(entry))) begin
        fifo_last[entry] <= s_tlast;
      end
    end
  end

  assign head_last = (fifo_count != 3'd0) ? fifo_last[fifo_read_pointer] : s_tlast;

  // ----------------------------------------------------------------------
  // Head beat fields
  // ----------------------------------------------------------------------
  logic        head_header;
  logic        head_first;
  logic [12:0] head_x0;
  logic [12:0] head_y0;
  logic [6:0]  head_width_field;
  logic [5:0]  head_height_field;
  logic [6:0]  head_width;
  logic [5:0]  head_height;
  logic [9:0]  head_sample [8];

  assign head_header       = head_beat[90];
  assign head_x0           = {head_beat[82:80], head_beat[9:0]};
  assign head_y0           = {head_beat[85:83], head_beat[19:10]};
  assign head_width_field  = {head_beat[26:23], 3'd0};
  assign head_height_field = {head_beat[89:86], 2'd0};
  assign head_first        = head_beat[30];

  // Width to 8..64, height to 4..40
  always_comb begin
    if (head_width_field < 7'd8) begin
      head_width = 7'd8;
    end else if (head_width_field > 7'd64) begin
      head_width = 7'd64;
    end else begin
      head_width = head_width_field;
    end
    if (head_height_field < 6'd4) begin
      head_height = 6'd4;
    end else if (head_height_field > 6'd40) begin
      head_height = 6'd40;
    end else begin
      head_height = head_height_field;
    end
  end

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      head_sample[sample] = head_beat[10*sample +: 10];
    end
  end

  // ----------------------------------------------------------------------
  // Buffer states
  // ----------------------------------------------------------------------
  buffer_state_t buffer_state [2];
  writer_mode_t  mode;
  logic [2:0]    beat_last;
  logic          write_buffer;
  logic          read_buffer;
  logic          start_tile;
  logic          drain_done;
  logic          next_buffer;
  logic          buffer_ok;

  // Buffer that the next header will fill
  assign next_buffer = (mode == MODE_DRAIN) ? !write_buffer : write_buffer;
  assign buffer_ok   = (mode == MODE_ALIGN)
                    || (mode == MODE_FILL)
                    || (buffer_state[next_buffer] == BUFFER_EMPTY);

  buffer_state_t buffer_state_next [2];
  logic          read_buffer_next;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_state_next[buffer] = buffer_state[buffer];
      if (read_release && (read_release_buffer == 1'(buffer))
          && (buffer_state[buffer] == BUFFER_READING)) begin
        buffer_state_next[buffer] = BUFFER_EMPTY;
      end
      if (read_start && (read_buffer == 1'(buffer))
          && (buffer_state[buffer] == BUFFER_FULL)) begin
        buffer_state_next[buffer] = BUFFER_READING;
      end
      if (start_tile && (write_buffer == 1'(buffer))) begin
        buffer_state_next[buffer] = BUFFER_FILLING;
      end
      if (drain_done && (write_buffer == 1'(buffer))) begin
        buffer_state_next[buffer] = BUFFER_FULL;
      end
    end
    read_buffer_next = read_buffer;
    if (read_start && (buffer_state[read_buffer] == BUFFER_FULL)) begin
      read_buffer_next = !read_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_state[0] <= BUFFER_EMPTY;
      buffer_state[1] <= BUFFER_EMPTY;
      read_buffer     <= 1'b0;
      tile_available  <= 1'b0;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      read_buffer     <= read_buffer_next;
      tile_available  <= buffer_state_next[read_buffer_next] == BUFFER_FULL;
    end
  end

  assign next_read_buffer = read_buffer;

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------
  // A ready cycle admits a beat two cycles later (tready register, port
  // register); one more cycle of admissions is counted as margin.
  logic       ready_delayed_1;
  logic       ready_delayed_2;
  logic [2:0] fifo_demand;

  // A tile 8 pixels wide makes two chroma words of every chroma beat, and
  // its beats are admitted every other cycle so that no words back up.
  logic pace;

  assign fifo_demand  = fifo_count + 3'(s_tvalid) + 3'(ready_delayed_1) + 3'(ready_delayed_2);
  assign pace         = (mode == MODE_FILL) && (beat_last == 3'd0);
  assign writer_ready = !clear && buffer_ok && (fifo_demand < 3'(FIFO_DEPTH))
                     && !(pace && ready_delayed_1);

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_delayed_1 <= 1'b0;
      ready_delayed_2 <= 1'b0;
    end else begin
      ready_delayed_1 <= writer_ready;
      ready_delayed_2 <= ready_delayed_1;
    end
  end

  // ----------------------------------------------------------------------
  // Tile position
  // ----------------------------------------------------------------------
  logic [5:0] tile_height;
  logic [2:0] beat_index;
  logic [5:0] row;
  logic       chroma_phase;
  logic [6:0] chroma_row_base;
  logic       row_end;
  logic       luma_last_row;
  logic       chroma_last_row;

  assign row_end         = beat_index == beat_last;
  assign luma_last_row   = row == tile_height - 6'd1;
  assign chroma_last_row = row == {1'b0, tile_height[5:1]} - 6'd1;

  // ----------------------------------------------------------------------
  // Luma word assembly
  // ----------------------------------------------------------------------
  logic [79:0]  luma_previous;
  logic [79:0]  head_samples;
  logic         luma_tail_pending;
  logic [1:0]   luma_tail_bank;
  logic [7:0]   luma_tail_address;
  logic         luma_beat_push;
  logic [109:0] luma_beat_word;
  logic [7:0]   luma_beat_address;

  assign head_samples      = head_beat[79:0];
  assign luma_beat_push    = beat_index != 3'd0;
  assign luma_beat_word    = {head_samples[29:0], luma_previous};
  assign luma_beat_address = {write_buffer, row[5:2], beat_index - 3'd1};

  // ----------------------------------------------------------------------
  // Chroma word assembly
  // ----------------------------------------------------------------------
  // Beat b carries samples 4b..4b+3 of both components; word k holds
  // samples 11k..11k+11, so the beat lands at offset 4b - 11k.
  logic [9:0]   chroma_word [2][12];
  logic [1:0]   chroma_index;
  logic [4:0]   chroma_offset;
  logic         chroma_overlap;
  logic         chroma_beat_push;
  logic         chroma_tail_start;
  logic [9:0]   chroma_merged [2][12];
  logic [9:0]   chroma_carry [2][2];
  logic [9:0]   chroma_beat_sample [2][4];
  logic         chroma_tail_pending;
  logic [9:0]   chroma_tail [2][2];
  logic [7:0]   chroma_tail_address;
  logic [7:0]   chroma_beat_address;

  assign chroma_overlap      = chroma_offset >= 5'd8;
  assign chroma_beat_push    = chroma_overlap || row_end;
  assign chroma_tail_start   = row_end && (chroma_offset >= 5'd9);
  assign chroma_beat_address = {write_buffer, chroma_row_base + 7'(chroma_index)};

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      for (int sample = 0; sample < 4; sample++) begin
        chroma_beat_sample[component][sample] = head_sample[2*sample + component];
      end
      for (int position = 0; position < 12; position++) begin
        chroma_merged[component][position] = chroma_word[component][position];
        for (int sample = 0; sample < 4; sample++) begin
          if (5'(position) == chroma_offset + 5'(sample)) begin
            chroma_merged[component][position] = chroma_beat_sample[component][sample];
          end
        end
      end
      for (int position = 0; position < 2; position++) begin
        chroma_carry[component][position] = '0;
        for (int sample = 0; sample < 4; sample++) begin
          if (5'(position + 11) == chroma_offset + 5'(sample)) begin
            chroma_carry[component][position] = chroma_beat_sample[component][sample];
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write queues
  // ----------------------------------------------------------------------
  // An entry stays unchanged for one cycle after its grant, so the bank
  // writes its data straight from the queue.
  logic [1:0]   luma_queue_bank [LUMA_DEPTH];
  logic [7:0]   luma_queue_address [LUMA_DEPTH];
  logic [109:0] luma_queue_data [LUMA_DEPTH];
  logic         luma_queue_read_pointer;
  logic         luma_queue_write_pointer;
  logic [1:0]   luma_queue_count;
  logic         luma_queue_entry;
  logic         luma_queue_room;
  logic         luma_push;
  logic [1:0]   luma_push_bank;
  logic [7:0]   luma_push_address;
  logic [109:0] luma_push_data;
  logic         luma_pop;

  logic [7:0]   chroma_queue_address [CHROMA_DEPTH];
  logic [119:0] chroma_queue_data [CHROMA_DEPTH];
  logic [1:0]   chroma_queue_read_pointer;
  logic [1:0]   chroma_queue_write_pointer;
  logic [2:0]   chroma_queue_count;
  logic [1:0]   chroma_queue_entry;
  logic         chroma_queue_room;
  logic         chroma_push;
  logic [7:0]   chroma_push_address;
  logic [119:0] chroma_push_data [2];
  logic         chroma_pop;

  assign luma_queue_room   = luma_queue_count < 2'(LUMA_DEPTH);
  assign chroma_queue_room = chroma_queue_count <= 3'(CHROMA_DEPTH - 2);

  assign luma_write_valid     = luma_queue_count != 2'd0;
  assign luma_write_bank      = luma_queue_bank[luma_queue_read_pointer];
  assign luma_write_address   = luma_queue_address[luma_queue_read_pointer];
  assign luma_write_data      = luma_queue_data[luma_queue_entry];
  assign luma_pop             = luma_write_valid && luma_write_grant;

  assign chroma_write_valid   = chroma_queue_count != 3'd0;
  assign chroma_write_address = chroma_queue_address[chroma_queue_read_pointer];
  assign chroma_write_data    = chroma_queue_data[chroma_queue_entry];
  assign chroma_pop           = chroma_write_valid && chroma_write_grant;

  always_ff @(posedge clk) begin
    if (clear) begin
      luma_queue_read_pointer    <= '0;
      luma_queue_write_pointer   <= '0;
      luma_queue_count           <= '0;
      chroma_queue_read_pointer  <= '0;
      chroma_queue_write_pointer <= '0;
      chroma_queue_count         <= '0;
    end else begin
      if (luma_push) begin
        luma_queue_write_pointer <= !luma_queue_write_pointer;
      end
      if (luma_pop) begin
        luma_queue_read_pointer <= !luma_queue_read_pointer;
      end
      luma_queue_count <= luma_queue_count + 2'(luma_push) - 2'(luma_pop);

      if (chroma_push) begin
        chroma_queue_write_pointer <= chroma_queue_write_pointer + 2'd2;
      end
      if (chroma_pop) begin
        chroma_queue_read_pointer <= chroma_queue_read_pointer + 2'd1;
      end
      chroma_queue_count <= chroma_queue_count + (chroma_push ? 3'd2 : 3'd0) - 3'(chroma_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (luma_pop) begin
      luma_queue_entry <= luma_queue_read_pointer;
    end
    if (chroma_pop) begin
      chroma_queue_entry <= chroma_queue_read_pointer;
    end
  end

  for (genvar entry = 0; entry < LUMA_DEPTH; entry++) begin : g_luma_entry
    logic         entry_clk;
    logic [1:0]   bank;
    logic [7:0]   address;
    logic [109:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (luma_push && (luma_queue_write_pointer == 1'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank    <= luma_push_bank;
      address <= luma_push_address;
      data    <= luma_push_data;
    end

    assign luma_queue_bank[entry]    = bank;
    assign luma_queue_address[entry] = address;
    assign luma_queue_data[entry]    = data;
  end

  // Cb goes to the write pointer's entry, Cr to the next one
  for (genvar entry = 0; entry < CHROMA_DEPTH; entry++) begin : g_chroma_entry
    logic         entry_clk;
    logic         second;
    logic [7:0]   address;
    logic [119:0] data;

    assign second = chroma_queue_write_pointer != 2'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (chroma_push && ((chroma_queue_write_pointer == 2'(entry))
                                         || (chroma_queue_write_pointer + 2'd1 == 2'(entry))))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= chroma_push_address + (second ? 8'd3 : 8'd0);
      data    <= chroma_push_data[second];
    end

    assign chroma_queue_address[entry] = address;
    assign chroma_queue_data[entry]    = data;
  end

  // ----------------------------------------------------------------------
  // Beat processing
  // ----------------------------------------------------------------------
  logic luma_tail_push;
  logic chroma_tail_push;
  logic beat_ok;
  logic beat_take;
  logic tile_end;

  assign luma_tail_push   = luma_tail_pending && luma_queue_room;
  assign chroma_tail_push = chroma_tail_pending && chroma_queue_room;

  // A pending tail owns its queue's push port; a luma beat also waits
  // while the tail still reads the previous beat's pixels.
  always_comb begin
    if (chroma_phase) begin
      beat_ok = !chroma_beat_push || (chroma_queue_room && !chroma_tail_pending);
    end else if (luma_tail_pending) begin
      beat_ok = luma_tail_push && !luma_beat_push;
    end else begin
      beat_ok = !luma_beat_push || luma_queue_room;
    end
  end

  always_comb begin
    consume    = 1'b0;
    start_tile = 1'b0;
    beat_take  = 1'b0;
    if (head_valid) begin
      case (mode)
        MODE_ALIGN: begin
          consume    = 1'b1;
          start_tile = head_header && head_first;
        end
        MODE_IDLE: begin
          start_tile = head_header && (buffer_state[write_buffer] == BUFFER_EMPTY);
          consume    = !head_header || start_tile;
        end
        MODE_FILL: begin
          start_tile = head_header;
          beat_take  = !head_header && beat_ok;
          consume    = start_tile || beat_take;
        end
        default: begin
          consume = !head_header;
        end
      endcase
    end
  end

  assign tile_end   = beat_take && chroma_phase && chroma_last_row && row_end;
  assign drain_done = (mode == MODE_DRAIN)
                   && !luma_tail_pending && !chroma_tail_pending
                   && (luma_queue_count == 2'd0) && (chroma_queue_count == 3'd0);

  // Queue pushes
  always_comb begin
    luma_push         = 1'b0;
    luma_push_bank    = row[1:0];
    luma_push_address = luma_beat_address;
    luma_push_data    = luma_beat_word;
    if (luma_tail_push) begin
      luma_push         = 1'b1;
      luma_push_bank    = luma_tail_bank;
      luma_push_address = luma_tail_address;
      luma_push_data    = {30'd0, luma_previous};
    end else if (beat_take && !chroma_phase && luma_beat_push) begin
      luma_push = 1'b1;
    end
  end

  always_comb begin
    chroma_push         = 1'b0;
    chroma_push_address = chroma_beat_address;
    for (int component = 0; component < 2; component++) begin
      for (int position = 0; position < 12; position++) begin
        chroma_push_data[component][10*position +: 10] = chroma_merged[component][position];
      end
    end
    if (chroma_tail_push) begin
      chroma_push         = 1'b1;
      chroma_push_address = chroma_tail_address;
      for (int component = 0; component < 2; component++) begin
        chroma_push_data[component] = {100'd0, chroma_tail[component][1], chroma_tail[component][0]};
      end
    end else if (beat_take && chroma_phase && chroma_beat_push) begin
      chroma_push = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Framing check
  // ----------------------------------------------------------------------
  // Every beat taken is judged, except those discarded while the lane
  // aligns; the FIRST header that ends the alignment is judged too.
  logic beat_judged;
  logic framing_now;

  assign beat_judged = consume && ((mode != MODE_ALIGN) || start_tile);
  assign framing_now = beat_judged
                    && ((head_last != tile_end) || (start_tile && (mode == MODE_FILL)));

  always_ff @(posedge clk) begin
    if (clear) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= framing_now;
    end
  end

  // ----------------------------------------------------------------------
  // Writer state
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      mode                <= MODE_ALIGN;
      write_buffer        <= 1'b0;
      luma_tail_pending   <= 1'b0;
      chroma_tail_pending <= 1'b0;
    end else begin
      if (luma_tail_push) begin
        luma_tail_pending <= 1'b0;
      end
      if (chroma_tail_push) begin
        chroma_tail_pending <= 1'b0;
      end

      if (start_tile) begin
        mode                <= MODE_FILL;
        luma_tail_pending   <= 1'b0;
        chroma_tail_pending <= 1'b0;
      end else if (beat_take) begin
        if (!chroma_phase && row_end) begin
          luma_tail_pending <= 1'b1;
        end
        if (chroma_phase && chroma_tail_start) begin
          chroma_tail_pending <= 1'b1;
        end
        if (tile_end) begin
          mode <= MODE_DRAIN;
        end
      end else if (drain_done) begin
        mode         <= MODE_IDLE;
        write_buffer <= !write_buffer;
      end
    end
  end

  // Tile counters and assembly registers
  always_ff @(posedge clk) begin
    if (start_tile) begin
      beat_last       <= head_width[5:3] - 3'd1;
      tile_height     <= head_height;
      beat_index      <= '0;
      row             <= '0;
      chroma_phase    <= 1'b0;
      chroma_row_base <= '0;
      chroma_index    <= '0;
      chroma_offset   <= '0;
    end else if (beat_take) begin
      beat_index <= row_end ? 3'd0 : beat_index + 3'd1;

      if (!chroma_phase) begin
        if (row_end) begin
          luma_tail_bank    <= row[1:0];
          luma_tail_address <= {write_buffer, row[5:2], beat_index};
          row               <= luma_last_row ? 6'd0 : row + 6'd1;
          chroma_phase      <= luma_last_row;
        end
      end else begin
        if (chroma_tail_start) begin
          chroma_tail         <= chroma_carry;
          chroma_tail_address <= chroma_beat_address + 8'd1;
        end
        if (row_end) begin
          chroma_index    <= '0;
          chroma_offset   <= '0;
          row             <= row + 6'd1;
          chroma_row_base <= chroma_row_base + 7'd6;
        end else if (chroma_overlap) begin
          chroma_index  <= chroma_index + 2'd1;
          chroma_offset <= chroma_offset - 5'd7;
        end else begin
          chroma_offset <= chroma_offset + 5'd4;
        end
      end
    end
  end

  // Assembly registers
  logic previous_clk;
  logic word_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (rst || (beat_take && !chroma_phase)),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    luma_previous <= head_samples;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || start_tile || (beat_take && chroma_phase)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int position = 0; position < 12; position++) begin
        if (start_tile || row_end) begin
          chroma_word[component][position] <= '0;
        end else if (chroma_overlap) begin
          chroma_word[component][position] <= (position < 2) ? chroma_carry[component][position] : '0;
        end else begin
          chroma_word[component][position] <= chroma_merged[component][position];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Headers
  // ----------------------------------------------------------------------
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_header
    logic        header_clk;
    logic [12:0] x0;
    logic [12:0] y0;
    logic [6:0]  width;
    logic [5:0]  height;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (start_tile && (write_buffer == 1'(buffer)))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      x0     <= head_x0;
      y0     <= head_y0;
      width  <= head_width;
      height <= head_height;
    end

    assign header_x0[buffer]     = x0;
    assign header_y0[buffer]     = y0;
    assign header_width[buffer]  = width;
    assign header_height[buffer] = height;
  end

endmodule
