// ----------------------------------------------------------------------
// lane_stop_tb.sv
// Held source beats at a lane stop, framing clears
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lane_stop_tb;

  // ----------------------------------------------------------------------
  // Rules of the specification
  // ----------------------------------------------------------------------

  // A beat accepted in cycle A is taken in A + 1 when nothing holds it,
  // and its framing error sets the bit in A + 3
  localparam longint      ERROR_DELAY        = 3;
  localparam longint      ISSUE_DELAY        = 40;
  localparam longint      LATENCY            = 26;
  localparam int          CORE_RESET_CYCLES  = 24;
  localparam int          RESET_PCLK_CYCLES  = 4;
  localparam int          OUTPUT_WIDTH       = 48;
  localparam int          OUTPUT_TILE_BEATS  = 48 * 24;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h004;
  localparam logic [11:0] COMMIT_ADDRESS     = 12'h008;
  localparam logic [11:0] ALPHA_STEP_ADDRESS = 12'h010;
  localparam logic [11:0] FRAMING_ADDRESS    = 12'h014;
  localparam int          LANE_ON_FIRST_BIT  = 5;

  // ----------------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------------

  // Stop offsets are acceptance cycles of the held header counted from G,
  // the first cycle of the stopped lane's low tready. Clear offsets are
  // acceptance cycles counted from the setup phase of the clear.
  localparam int     SOURCE_WIDTH    = 16;
  localparam int     SOURCE_HEIGHT   = 8;
  localparam int     TILE_BEATS      = 1 + (SOURCE_HEIGHT + SOURCE_HEIGHT / 2) * SOURCE_WIDTH / 8;
  localparam int     HELD_BEATS      = 3;
  localparam int     READY_PCLK      = 12;
  localparam int     WAIT_LIMIT      = 20000;
  localparam int     GATE_LIMIT      = 200;
  localparam longint START_LEAD      = 20;
  localparam longint SETTLE          = 16;
  localparam int     OFFSET_FIRST    = -12;
  localparam int     OFFSET_LAST     = -1;
  localparam int     OFFSET_LONG     = -200;
  localparam int     CLEAR_SPAN      = 48;

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] s0_axis_tdata;
  logic         s0_axis_tvalid;
  logic         s0_axis_tready;
  logic         s0_axis_tlast;
  logic [0:0]   s0_axis_tuser;
  logic [127:0] s1_axis_tdata;
  logic         s1_axis_tvalid;
  logic         s1_axis_tready;
  logic         s1_axis_tlast;
  logic [0:0]   s1_axis_tuser;
  logic         frame_start;
  logic         handoff;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  zcr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s0_axis_tlast  (s0_axis_tlast),
    .s0_axis_tuser  (s0_axis_tuser),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .s1_axis_tlast  (s1_axis_tlast),
    .s1_axis_tuser  (s1_axis_tuser),
    .frame_start    (frame_start),
    .handoff        (handoff),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .pprot          (pprot),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // Lanes that the bench knows to be gated
  logic [1:0] lane_idle;

  port_checker u_port_checker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s0_axis_tready (s0_axis_tready),
    .s1_axis_tready (s1_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .lane_idle      (lane_idle),
    .pready         (pready)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The pclk period is exactly five core periods, so every access that
  // starts on a pclk edge meets the core clock in the same phase and its
  // clear lands in the same core cycle of the access in every trial.
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 5.0;

  longint cycle = 0;

  initial begin : core_clock
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #0.317;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // A signal is in cycle C when it holds during cycle C, and the counter
  // reads C from the rising edge that starts C
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string check, input string message);
    errors++;
    $display("FAIL %s: %s", check, message);
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  // ----------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------

  // Every pixel of a tile has the same luma, Cb and Cr. A flat tile gives
  // exactly its own values at every output position of an identity
  // transform, whatever the phase or the clamping of the window, so each
  // output beat names the tile that it came from.
  typedef struct {
    logic [9:0] luma;
    logic [9:0] cb;
    logic [9:0] cr;
  } tile_t;

  int tile_serial = 0;

  function automatic tile_t new_tile();
    tile_t tile;
    tile_serial++;
    tile.luma = 10'((64 + 37 * tile_serial) % 1024);
    tile.cb   = 10'((512 + 101 * tile_serial) % 1024);
    tile.cr   = 10'((300 + 59 * tile_serial) % 1024);
    return tile;
  endfunction

  // Header fields X0 = 0, Y0 = 0, W, H and FIRST
  function automatic logic [127:0] header_word(input bit first);
    logic [127:0] word;
    word        = '0;
    word[38:32] = 7'(SOURCE_WIDTH);
    word[45:40] = 6'(SOURCE_HEIGHT);
    word[48]    = first;
    return word;
  endfunction

  // Beat 0 is the header, then the luma rows and the chroma rows
  function automatic logic [127:0] tile_word(input tile_t tile, input int index);
    logic [127:0] word;
    if (index == 0) begin
      return header_word(1);
    end
    word = '0;
    for (int container = 0; container < 8; container++) begin
      if (index <= SOURCE_HEIGHT * SOURCE_WIDTH / 8) begin
        word[16*container +: 10] = tile.luma;
      end else begin
        word[16*container +: 10] = (container % 2 == 0) ? tile.cb : tile.cr;
      end
    end
    return word;
  endfunction

  function automatic logic [33:0] expected_beat(input tile_t tile, input int index);
    logic [31:0] data;
    int          row;
    int          column;
    row        = index / OUTPUT_WIDTH;
    column     = index % OUTPUT_WIDTH;
    data       = '0;
    data[9:0]  = tile.luma;
    if (row % 2 == 0) begin
      data[25:16] = (column % 2 == 0) ? tile.cb : tile.cr;
    end
    return {index == 0, index == OUTPUT_TILE_BEATS - 1, data};
  endfunction

  // ----------------------------------------------------------------------
  // Source drivers
  // ----------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    bit           header;
    bit           last;
    longint       earliest;
    int           tag;
  } beat_t;

  beat_t        pending_0 [$];
  beat_t        pending_1 [$];
  longint       accepted_at [int];
  int           next_tag = 0;
  logic [127:0] source_data [2];
  logic         source_valid [2];
  logic         source_header [2];
  logic         source_last [2];

  assign s0_axis_tdata  = source_data[0];
  assign s0_axis_tvalid = source_valid[0];
  assign s0_axis_tuser  = source_header[0];
  assign s0_axis_tlast  = source_last[0];
  assign s1_axis_tdata  = source_data[1];
  assign s1_axis_tvalid = source_valid[1];
  assign s1_axis_tuser  = source_header[1];
  assign s1_axis_tlast  = source_last[1];

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      source_data[lane]   = '0;
      source_valid[lane]  = 1'b0;
      source_header[lane] = 1'b0;
      source_last[lane]   = 1'b0;
    end
  end

  function automatic int queue_beat(input int lane, input logic [127:0] data, input bit header,
                                    input bit last, input longint earliest);
    beat_t beat;
    beat.data     = data;
    beat.header   = header;
    beat.last     = last;
    beat.earliest = earliest;
    beat.tag      = next_tag++;
    if (lane == 0) begin
      pending_0.push_back(beat);
    end else begin
      pending_1.push_back(beat);
    end
    return beat.tag;
  endfunction

  // Beats first to last of a correctly framed tile; returns the last tag
  function automatic int queue_tile_beats(input int lane, input tile_t tile, input int first, input int last,
                                          input longint earliest);
    int tag;
    tag = -1;
    for (int index = first; index <= last; index++) begin
      tag = queue_beat(lane, tile_word(tile, index), index == 0, index == TILE_BEATS - 1, earliest);
    end
    return tag;
  endfunction

  function automatic void drop_pending(input int lane);
    if (lane == 0) begin
      pending_0.delete();
    end else begin
      pending_1.delete();
    end
  endfunction

  // The head beat is offered from its earliest cycle and held until
  // tready is seen high in the same cycle
  task automatic drive_lane(input int lane, input logic ready);
    beat_t beat;
    bit    offer;
    offer = 0;
    if (lane == 0 && pending_0.size() != 0) begin
      beat  = pending_0[0];
      offer = cycle >= beat.earliest;
    end
    if (lane == 1 && pending_1.size() != 0) begin
      beat  = pending_1[0];
      offer = cycle >= beat.earliest;
    end
    if (!offer) begin
      source_valid[lane]  = 1'b0;
      source_header[lane] = 1'b0;
      source_last[lane]   = 1'b0;
      return;
    end
    source_data[lane]   = beat.data;
    source_header[lane] = beat.header;
    source_last[lane]   = beat.last;
    source_valid[lane]  = 1'b1;
    if (ready === 1'b1) begin
      accepted_at[beat.tag] = cycle;
      if (lane == 0) begin
        void'(pending_0.pop_front());
      end else begin
        void'(pending_1.pop_front());
      end
    end
  endtask

  always @(negedge core_clk) begin
    drive_lane(0, s0_axis_tready);
    drive_lane(1, s1_axis_tready);
  end

  // ----------------------------------------------------------------------
  // Output sink and monitors
  // ----------------------------------------------------------------------

  longint      output_cycle [$];
  logic [33:0] output_beat [$];
  logic        ready_history [2][longint];

  assign m_axis_tready = 1'b1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_cycle.push_back(cycle);
      output_beat.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
    ready_history[0][cycle] = s0_axis_tready;
    ready_history[1][cycle] = s1_axis_tready;
  end

  function automatic logic ready_at(input int lane, input longint when);
    if (!ready_history[lane].exists(when)) begin
      return 1'bx;
    end
    return ready_history[lane][when];
  endfunction

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  function automatic void abort(input string what);
    fail("timeout", what);
    $display("SUMMARY %0d checks, %0d failures", checks, errors);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Returns at the falling edge in cycle when
  task automatic wait_cycle(input longint when, input string what);
    if (cycle > when) begin
      fail("lineup", $sformatf("%s: cycle %0d has passed (now %0d)", what, when, cycle));
      return;
    end
    do begin
      @(negedge core_clk);
    end while (cycle < when);
  endtask

  task automatic wait_accepted(input int tag, input string what);
    int waited;
    waited = 0;
    while (!accepted_at.exists(tag)) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        abort($sformatf("%s: beat not accepted in %0d cycles", what, WAIT_LIMIT));
      end
    end
  endtask

  task automatic wait_output(input int beats, input string what);
    int waited;
    waited = 0;
    while (output_beat.size() < beats) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        abort($sformatf("%s: %0d of %0d output beats in %0d cycles", what, output_beat.size(), beats,
                        WAIT_LIMIT));
      end
    end
  endtask

  task automatic wait_ready(input int lane, input string what);
    int waited;
    waited = 0;
    while (((lane == 0) ? s0_axis_tready : s1_axis_tready) !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        abort($sformatf("%s: lane %0d tready stayed low", what, lane));
      end
    end
  endtask

  task automatic strobe(input bit start, input bit hand, input longint when);
    wait_cycle(when, "strobe");
    frame_start = start;
    handoff     = hand;
    @(negedge core_clk);
    frame_start = 1'b0;
    handoff     = 1'b0;
  endtask

  task automatic send_tile(input int lane, input tile_t tile, input string what);
    int tag;
    tag = queue_tile_beats(lane, tile, 0, TILE_BEATS - 1, 0);
    wait_accepted(tag, what);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    u_apb.access(1, address, data, strobes, 0, read_data, error, done);
    if (!done || error) begin
      fail("apb", $sformatf("write of 0x%03h ended with done %0b pslverr %0b", address, done, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    u_apb.access(0, address, 32'd0, 4'h0, 0, data, error, done);
    if (!done || error) begin
      fail("apb", $sformatf("read of 0x%03h ended with done %0b pslverr %0b", address, done, error));
    end
  endtask

  task automatic expect_framing(input logic [1:0] expected, input string check, input string what);
    logic [31:0] data;
    apb_read(FRAMING_ADDRESS, data);
    if (data !== {30'd0, expected}) begin
      fail(check, $sformatf("%s: FRAMING_ERROR reads 0x%08h, expected 0x%08h", what, data, {30'd0, expected}));
    end else begin
      pass();
    end
  endtask

  task automatic expect_lanes(input logic [1:0] expected, input string check, input string what);
    logic [31:0] data;
    apb_read(STATUS_ADDRESS, data);
    if (data[LANE_ON_FIRST_BIT +: 2] !== expected) begin
      fail(check, $sformatf("%s: STATUS reads 0x%08h, LANE0_ON %b and LANE1_ON %b expected", what, data,
                            expected[0], expected[1]));
    end else begin
      pass();
    end
  endtask

  // Core reset of twice the minimum length, then the wait of the
  // core-ready level before the first access
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n  = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    drop_pending(0);
    drop_pending(1);
    repeat (2 * CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_idle  = 2'b10;
    repeat (READY_PCLK) @(posedge pclk);
    @(negedge core_clk);
    output_cycle.delete();
    output_beat.delete();
    ready_history[0].delete();
    ready_history[1].delete();
    accepted_at.delete();
    expect_framing(2'b00, "reset", "after a core reset");
  endtask

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  // Every beat of a frame leaves ISSUE_DELAY + LATENCY cycles after its
  // frame_start, one a cycle, and carries the given tile's values
  task automatic check_frame(input int first, input longint start, input tile_t tile, input string check,
                             input string what);
    logic [33:0] expected;
    bit          good;
    wait_output(first + OUTPUT_TILE_BEATS, what);
    good = 1;
    for (int index = 0; index < OUTPUT_TILE_BEATS; index++) begin
      if (output_cycle[first + index] != start + ISSUE_DELAY + LATENCY + longint'(index)) begin
        fail(check, $sformatf("%s: beat %0d left in cycle %0d, due in %0d (frame_start in %0d)", what, index,
                              output_cycle[first + index], start + ISSUE_DELAY + LATENCY + longint'(index),
                              start));
        good = 0;
        break;
      end
      expected = expected_beat(tile, index);
      if (output_beat[first + index] !== expected) begin
        fail(check, $sformatf("%s: beat %0d tuser, tlast, tdata %b %b %08h, expected %b %b %08h", what, index,
                              output_beat[first + index][33], output_beat[first + index][32],
                              output_beat[first + index][31:0], expected[33], expected[32], expected[31:0]));
        good = 0;
        break;
      end
    end
    if (good) begin
      pass();
    end
  endtask

  // A frame start once the lanes' tiles have settled, with the frame
  // checked; a frame must not have left any beat beyond its own
  int frames_before = 0;

  task automatic run_frame(input tile_t tile, input string check, input string what);
    longint start;
    int     first;
    wait_cycle(cycle + SETTLE, what);
    first = output_beat.size();
    if (first != frames_before * OUTPUT_TILE_BEATS) begin
      fail(check, $sformatf("%s: %0d output beats before the frame start, %0d expected", what, first,
                            frames_before * OUTPUT_TILE_BEATS));
    end
    start = cycle + 2;
    strobe(1, 0, start);
    check_frame(first, start, tile, check, what);
    frames_before++;
  endtask

  // ----------------------------------------------------------------------
  // Beats held in the input FIFO at a lane stop
  // ----------------------------------------------------------------------

  // Brings lane L to the frame start that stops it: ALPHA_STEP 256, so a
  // fade is one frame and the next frame start flips the steady lane.
  // Lane 1 needs a fade to tele and back. Returns with both buffers of
  // lane L empty and the steady lane's tile for the stopping frame
  // written.
  task automatic prepare_stop(input int lane, output tile_t steady_tile);
    tile_t wide;
    tile_t tele;
    tile_t tele_next;
    tile_t wide_fade;
    tile_t tele_fade;
    core_reset();
    frames_before = 0;
    apb_write(ALPHA_STEP_ADDRESS, 32'h100, 4'hF);
    apb_write(COMMIT_ADDRESS, 32'h1, 4'hF);

    // Fade to tele at alpha 256, then the tele lane alone
    wide      = new_tile();
    tele      = new_tile();
    tele_next = new_tile();
    send_tile(0, wide, "wide tile");
    strobe(0, 1, cycle + 2);
    lane_idle[1] = 1'b0;
    send_tile(1, tele, "tele tile");
    send_tile(1, tele_next, "second tele tile");
    run_frame(tele, "prepare", "fade to tele");
    steady_tile = tele_next;
    if (lane == 0) begin
      return;
    end
    run_frame(tele_next, "prepare", "tele lane alone");
    lane_idle[0] = 1'b1;

    // Fade back to wide
    wide_fade = new_tile();
    tele_fade = new_tile();
    steady_tile = new_tile();
    strobe(0, 1, cycle + 2);
    lane_idle[0] = 1'b0;
    send_tile(0, wide_fade, "wide tile of the fade back");
    send_tile(0, steady_tile, "second wide tile");
    send_tile(1, tele_fade, "tele tile of the fade back");
    run_frame(wide_fade, "prepare", "fade to wide");
  endtask

  // The frame start that stops lane L, with both of the lane's buffers
  // holding tiles that no frame will read. The last beat of the second
  // tile is accepted in cycle G + offset - 1 and the next tile's FIRST
  // header with tlast high in G + offset, followed by beats with tlast
  // high: data beats, or a second FIRST header and data beats. The header
  // finds no empty buffer, so it waits in the input FIFO with the beats
  // behind it until the lane stops, and none of them may be judged. The
  // calibration sends no such tiles and measures gate_delay, from
  // frame_start to the fall of tready.
  longint gate_delay [2] = '{-1, -1};

  task automatic stop_trial(input int lane, input bit calibrate, input bit headers, input int offset);
    tile_t  steady_tile;
    tile_t  stale_first;
    tile_t  stale_second;
    tile_t  held;
    tile_t  fresh_fade;
    tile_t  fresh_steady;
    tile_t  other;
    longint start;
    longint gate;
    longint target;
    int     first;
    int     tag;
    int     last_tag;
    int     header_tag;
    int     held_tags [HELD_BEATS];
    int     held_taken;
    string  what;

    if (calibrate) begin
      what = $sformatf("lane %0d calibration", lane);
    end else if (headers) begin
      what = $sformatf("lane %0d, held header and a second header accepted from G%0d", lane, offset);
    end else begin
      what = $sformatf("lane %0d, held header and data beats accepted from G%0d", lane, offset);
    end
    prepare_stop(lane, steady_tile);

    // Both buffers full
    stale_first  = new_tile();
    stale_second = new_tile();
    held         = new_tile();
    if (!calibrate) begin
      send_tile(lane, stale_first, $sformatf("%s, first stale tile", what));
      tag = queue_tile_beats(lane, stale_second, 0, TILE_BEATS - 2, 0);
      wait_accepted(tag, $sformatf("%s, second stale tile", what));
    end

    // Stopping frame start, with the held beats lined up on G
    wait_cycle(cycle + SETTLE, what);
    first = output_beat.size();
    start = cycle + START_LEAD;
    if (!calibrate && start + gate_delay[lane] + offset < cycle + 4) begin
      start = cycle + 4 - gate_delay[lane] - offset;
    end
    target = start + gate_delay[lane] + offset;
    if (!calibrate) begin
      last_tag   = queue_tile_beats(lane, stale_second, TILE_BEATS - 1, TILE_BEATS - 1, target - 1);
      header_tag = queue_beat(lane, header_word(1), 1, 1, target);
      for (int index = 0; index < HELD_BEATS; index++) begin
        if (headers && index == 0) begin
          held_tags[index] = queue_beat(lane, header_word(1), 1, 1, target + 1);
        end else begin
          held_tags[index] = queue_beat(lane, tile_word(held, 1 + index), 0, 1, target + 1);
        end
      end
    end
    strobe(1, 0, start);

    // tready falls at the stop
    if (calibrate) begin
      gate = -1;
      for (int waited = 0; waited < GATE_LIMIT; waited++) begin
        if (((lane == 0) ? s0_axis_tready : s1_axis_tready) !== 1'b1) begin
          gate = cycle;
          break;
        end
        @(negedge core_clk);
      end
      if (gate < 0) begin
        fail("lineup", $sformatf("%s: tready did not fall within %0d cycles", what, GATE_LIMIT));
        return;
      end
      gate_delay[lane] = gate - start;
    end
    gate = start + gate_delay[lane];
    wait_cycle(gate + SETTLE, what);

    // The source gives up whatever the lane did not accept
    drop_pending(lane);
    lane_idle[lane] = 1'b1;

    held_taken = 0;
    if (!calibrate) begin
      if (!accepted_at.exists(last_tag) || accepted_at[last_tag] != target - 1
          || !accepted_at.exists(header_tag) || accepted_at[header_tag] != target) begin
        fail("lineup", $sformatf("%s: last beat and header accepted in %0d and %0d, planned %0d and %0d", what,
                                 accepted_at.exists(last_tag) ? accepted_at[last_tag] : -1,
                                 accepted_at.exists(header_tag) ? accepted_at[header_tag] : -1, target - 1,
                                 target));
        return;
      end
      for (int index = 0; index < HELD_BEATS; index++) begin
        if (accepted_at.exists(held_tags[index])) begin
          held_taken++;
        end
      end
    end

    // Stopped lane
    for (longint when = gate; when < cycle; when++) begin
      if (ready_at(lane, when) !== 1'b0) begin
        fail("stop_ready", $sformatf("%s: tready %b in cycle %0d, low from G = %0d expected", what,
                                     ready_at(lane, when), when, gate));
        break;
      end
    end
    check_frame(first, start, steady_tile, "stop_frame", $sformatf("%s, stopping frame", what));
    frames_before++;
    expect_framing(2'b00, "stop_discard", $sformatf("%s, after the stop", what));
    expect_lanes(2'(1 << (1 - lane)), "stop_status", $sformatf("%s, after the stop", what));

    // Ungated again, the lane discards beats until a FIRST header, so the
    // beats with tlast high ahead of it are not judged either
    strobe(0, 1, cycle + 2);
    lane_idle[lane] = 1'b0;
    wait_ready(lane, what);
    void'(queue_beat(lane, tile_word(held, 1), 0, 1, 0));
    void'(queue_beat(lane, header_word(0), 1, 1, 0));
    tag = queue_beat(lane, tile_word(held, 2), 0, 1, 0);
    wait_accepted(tag, $sformatf("%s, beats before the FIRST header", what));

    // Fade to the lane at alpha 256, then the lane alone
    fresh_fade   = new_tile();
    fresh_steady = new_tile();
    other        = new_tile();
    send_tile(lane, fresh_fade, $sformatf("%s, tile after the ungating", what));
    send_tile(lane, fresh_steady, $sformatf("%s, second tile after the ungating", what));
    send_tile(1 - lane, other, $sformatf("%s, steady lane tile", what));
    run_frame(fresh_fade, "realign_frame", $sformatf("%s, fade back to lane %0d", what, lane));
    run_frame(fresh_steady, "realign_frame", $sformatf("%s, lane %0d alone", what, lane));
    lane_idle[1 - lane] = 1'b1;
    expect_framing(2'b00, "realign_bits", $sformatf("%s, after the realignment", what));

    if (calibrate) begin
      $display("- stop lane %0d: tready falls %0d cycles after frame_start (cycle %0d)", lane, gate_delay[lane],
               gate);
    end else begin
      $display("- stop %s: G = %0d, header in %0d, %0d of %0d beats behind it accepted, no bit", what, gate,
               target, held_taken, HELD_BEATS);
    end
  endtask

  // ----------------------------------------------------------------------
  // Clear and framing error of one lane in one cycle
  // ----------------------------------------------------------------------

  // Both lanes run and take a FIRST header with tlast high in the same
  // cycle, which is one error each (a header in the middle of a tile
  // restarts it in the same buffer, so every trial finds the lanes alike).
  // The clear is written with its setup phase on a pclk edge, and the
  // headers are accepted offset + 1 cycles after that edge. The ports do
  // not show the core cycle of the clear, so the sweep covers every cycle
  // of the access and judges what the specification fixes: an error from
  // the clear's cycle on survives and one before it is cleared, the two
  // lanes of one write agree, a lane without its clear bit keeps its
  // error, and the clear has landed when the access completes.
  task automatic clear_sweep(input logic [1:0] clears, input bit preset);
    logic [1:0]  bits [CLEAR_SPAN];
    longint      completed [CLEAR_SPAN];
    logic [31:0] data;
    logic [31:0] unused;
    bit          error;
    bit          done;
    longint      base;
    longint      target;
    int          tags [2];
    int          threshold [2];
    logic [1:0]  known;
    string       what;
    string       kept [2];
    bit          good;

    if (preset) begin
      what = $sformatf("clear 0x%0h from bits set", clears);
    end else begin
      what = $sformatf("clear 0x%0h from bits clear", clears);
    end
    core_reset();
    strobe(0, 1, cycle + 2);
    lane_idle[1] = 1'b0;
    wait_ready(0, what);
    wait_ready(1, what);
    known = 2'b00;

    for (int offset = 0; offset < CLEAR_SPAN; offset++) begin
      // Bits before the clear
      if (preset) begin
        tags[0] = queue_beat(0, header_word(1), 1, 1, cycle + 2);
        tags[1] = queue_beat(1, header_word(1), 1, 1, cycle + 2);
        wait_accepted(tags[0], what);
        wait_accepted(tags[1], what);
        wait_cycle(cycle + ERROR_DELAY + 2, what);
        expect_framing(2'b11, "clear_setup", $sformatf("%s, offset %0d, errors before the clear", what, offset));
      end else if (known != 2'b00) begin
        apb_write(FRAMING_ADDRESS, 32'h3, 4'h1);
        expect_framing(2'b00, "clear_setup", $sformatf("%s, offset %0d, bits before the clear", what, offset));
      end

      // Clear and the errors of both lanes
      @(negedge pclk);
      base   = cycle;
      target = base + 1 + offset;
      tags[0] = queue_beat(0, header_word(1), 1, 1, target);
      tags[1] = queue_beat(1, header_word(1), 1, 1, target);
      u_apb.access(1, FRAMING_ADDRESS, {30'd0, clears}, 4'h1, 1, unused, error, done);
      if (!done || error) begin
        fail("apb", $sformatf("%s: clear ended with done %0b pslverr %0b", what, done, error));
      end
      // The access returns half a pclk period after its completing edge
      completed[offset] = cycle - base - 2;
      if (cycle < target + ERROR_DELAY + 1) begin
        wait_cycle(target + ERROR_DELAY + 1, what);
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (!accepted_at.exists(tags[lane]) || accepted_at[tags[lane]] != target) begin
          fail("lineup", $sformatf("%s, offset %0d: lane %0d header accepted in %0d, planned %0d", what, offset,
                                   lane, accepted_at.exists(tags[lane]) ? accepted_at[tags[lane]] : -1, target));
        end
      end
      apb_read(FRAMING_ADDRESS, data);
      bits[offset] = data[1:0];
      known        = data[1:0];
      if (data[31:2] !== '0 || $isunknown(data)) begin
        fail("clear_order", $sformatf("%s, offset %0d: FRAMING_ERROR reads 0x%08h", what, offset, data));
      end
    end

    // Each lane: cleared before the threshold, kept from it on
    for (int lane = 0; lane < 2; lane++) begin
      threshold[lane] = -1;
      if (!clears[lane]) begin
        good = 1;
        for (int offset = 0; offset < CLEAR_SPAN; offset++) begin
          if (bits[offset][lane] !== 1'b1) begin
            fail("clear_other", $sformatf("%s: lane %0d error accepted %0d cycles after the setup edge is lost",
                                          what, lane, offset + 1));
            good = 0;
            break;
          end
        end
        if (good) begin
          pass();
        end
        continue;
      end
      for (int offset = 0; offset < CLEAR_SPAN; offset++) begin
        if (bits[offset][lane] === 1'b1) begin
          threshold[lane] = offset;
          break;
        end
      end
      good = threshold[lane] > 0;
      if (!good) begin
        fail("clear_order", $sformatf("%s: lane %0d, the sweep has no error cleared and one kept (first kept at offset %0d)",
                                      what, lane, threshold[lane]));
      end
      for (int offset = threshold[lane]; good && offset < CLEAR_SPAN; offset++) begin
        if (bits[offset][lane] !== 1'b1) begin
          fail("clear_order", $sformatf("%s: lane %0d error of offset %0d cleared, of offset %0d kept", what, lane,
                                        offset, threshold[lane]));
          good = 0;
        end
      end
      if (good && threshold[lane] + 1 + ERROR_DELAY > completed[threshold[lane]]) begin
        fail("clear_order", $sformatf("%s: lane %0d error set %0d cycles after the setup edge is cleared, the access completed after %0d",
                                      what, lane, threshold[lane] + ERROR_DELAY, completed[threshold[lane]]));
        good = 0;
      end
      if (good && completed[CLEAR_SPAN - 1] > CLEAR_SPAN) begin
        fail("lineup", $sformatf("%s: the access takes %0d cycles, beyond the sweep", what, completed[CLEAR_SPAN - 1]));
        good = 0;
      end
      if (good) begin
        pass();
      end
    end

    // Both lanes of one clear
    if (clears == 2'b11) begin
      good = 1;
      for (int offset = 0; offset < CLEAR_SPAN; offset++) begin
        if (bits[offset][0] !== bits[offset][1]) begin
          fail("clear_lanes", $sformatf("%s: errors of both lanes in one cycle, %0d after the setup edge, leave bits %b",
                                        what, offset + 1 + ERROR_DELAY, bits[offset]));
          good = 0;
          break;
        end
      end
      if (good) begin
        pass();
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (!clears[lane]) begin
        kept[lane] = "always";
      end else if (threshold[lane] < 0) begin
        kept[lane] = "never";
      end else begin
        kept[lane] = $sformatf("from cycle %0d of the access", threshold[lane] + 1 + ERROR_DELAY);
      end
    end
    $display("- %s: lane 0 keeps errors set %s, lane 1 %s, and the access completes in cycle %0d",
             what, kept[0], kept[1], completed[0]);
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  initial begin : main
    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    lane_idle   = 2'b00;
    repeat (RESET_PCLK_CYCLES * 2) @(posedge pclk);
    presetn = 1'b1;

    for (int lane = 0; lane < 2; lane++) begin
      stop_trial(lane, 1, 0, 0);
      if (gate_delay[lane] < 0) begin
        break;
      end
      for (int headers = 0; headers < 2; headers++) begin
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
          stop_trial(lane, 0, headers == 1, offset);
        end
        stop_trial(lane, 0, headers == 1, OFFSET_LONG);
      end
    end

    for (int preset = 0; preset < 2; preset++) begin
      clear_sweep(2'b11, preset == 1);
      clear_sweep(2'b01, preset == 1);
      clear_sweep(2'b10, preset == 1);
    end

    $display("SUMMARY %0d checks, %0d failures, %0d APB errors, %0d port rule violations", checks, errors,
             u_apb.errors, u_port_checker.violations);
    if (errors == 0 && checks > 0 && u_apb.errors == 0 && u_port_checker.violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
