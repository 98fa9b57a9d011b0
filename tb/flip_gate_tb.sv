// ----------------------------------------------------------------------
// flip_gate_tb.sv
// Rule 1 gating with a handoff held at the flip
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module flip_gate_tb;

  // ----------------------------------------------------------------------
  // Rules of the specification
  // ----------------------------------------------------------------------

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
  localparam int          LANE0_ON_BIT       = 5;

  // STATUS once lane 1 is steady with a handoff armed and both lanes
  // running, while frame N + 1 is issued: STEADY, ARMED, FRAME_BUSY,
  // LANE0_ON and LANE1_ON, alpha 0
  localparam logic [31:0] STATUS_ARMED       = 32'h0000_0075;

  // ----------------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------------

  // Cycles are core_clk cycles counted from time 0. A strobe or beat is
  // in cycle C when the bench drives it from the falling edge in C, so
  // that the rising edge that ends C samples it. The flip's frame_start
  // is in cycle s and the handoff in s + d.
  localparam int     SOURCE_WIDTH    = 16;
  localparam int     SOURCE_HEIGHT   = 8;
  localparam int     TILE_BEATS      = 1 + (SOURCE_HEIGHT + SOURCE_HEIGHT / 2) * SOURCE_WIDTH / 8;
  localparam int     READY_PCLK      = 12;
  localparam int     WAIT_LIMIT      = 20000;
  localparam int     ACCEPT_LIMIT    = 3000;
  localparam longint SETTLE          = 16;
  localparam longint HANDOFF_LEAD    = 100;
  localparam longint EARLY_GAP       = 4;
  localparam longint QUIET           = 80;
  localparam longint STATUS_AFTER    = 110;
  localparam int     LATE_DELAY      = 60;
  localparam longint SWEEP_LEAD      = 60;
  localparam int     SWEEP_POINTS    = 40;
  localparam int     SWEEP_DELAY     = 1;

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

  // The pclk period is exactly five core periods, so a STATUS read that
  // starts on a pclk edge samples the same core cycle of its access in
  // every frame start of the sweep.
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

  // Every pixel of a tile has the same luma, Cb and Cr. On the reset
  // transform a flat tile gives exactly its own values at every output
  // position, and at alpha 0 or 256 the blend passes one lane exactly,
  // so each output beat names the tile that it came from.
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
  function automatic logic [127:0] tile_word(input tile_t tile, input bit first, input int index);
    logic [127:0] word;
    if (index == 0) begin
      return header_word(first);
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

  // A whole, correctly framed tile from cycle earliest on; returns the
  // tag of its last beat
  function automatic int queue_tile(input int lane, input tile_t tile, input bit first, input longint earliest);
    int tag;
    tag = -1;
    for (int index = 0; index < TILE_BEATS; index++) begin
      tag = queue_beat(lane, tile_word(tile, first, index), index == 0, index == TILE_BEATS - 1, earliest);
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
  logic offer_history [2][longint];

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
    offer_history[lane][cycle] = offer;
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
  logic        ready_history [longint];

  assign m_axis_tready = 1'b1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_cycle.push_back(cycle);
      output_beat.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
    ready_history[cycle] = s0_axis_tready;
  end

  function automatic logic ready_at(input longint when);
    if (!ready_history.exists(when)) begin
      return 1'bx;
    end
    return ready_history[when];
  endfunction

  function automatic bit offered_at(input longint when);
    return offer_history[0].exists(when) && offer_history[0][when];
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

  // A beat that the block never takes is the outcome under test, so
  // the wait gives up with a result instead of ending the bench
  task automatic wait_accepted(input int tag, input int limit, output bit taken);
    int waited;
    waited = 0;
    while (!accepted_at.exists(tag) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    taken = accepted_at.exists(tag);
  endtask

  task automatic send_tile(input int lane, input tile_t tile, input bit first, input string what);
    int tag;
    bit taken;
    tag = queue_tile(lane, tile, first, 0);
    wait_accepted(tag, WAIT_LIMIT, taken);
    if (!taken) begin
      abort($sformatf("%s: lane %0d took no tile in %0d cycles", what, lane, WAIT_LIMIT));
    end
  endtask

  task automatic pulse(input bit start, input bit hand, input longint when);
    wait_cycle(when, "strobe");
    frame_start = start;
    handoff     = hand;
    @(negedge core_clk);
    frame_start = 1'b0;
    handoff     = 1'b0;
  endtask

  // frame_start in cycle start and handoff in start + delay
  task automatic flip_strobes(input longint start, input int delay);
    wait_cycle(start, "flip");
    frame_start = 1'b1;
    handoff     = delay == 0;
    for (longint when = start + 1; when <= start + longint'(delay); when++) begin
      @(negedge core_clk);
      frame_start = 1'b0;
      handoff     = when == start + longint'(delay);
    end
    @(negedge core_clk);
    frame_start = 1'b0;
    handoff     = 1'b0;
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
    ready_history.delete();
    offer_history[0].delete();
    offer_history[1].delete();
    accepted_at.delete();
  endtask

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  // Every beat of a frame leaves ISSUE_DELAY + LATENCY cycles after its
  // frame_start, one a cycle, and carries the given tile's values
  task automatic check_frame(input int first, input longint start, input tile_t tile, input string check,
                             input string what, output bit good);
    logic [33:0] expected;
    int          waited;
    waited = 0;
    while (output_beat.size() < first + OUTPUT_TILE_BEATS && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (output_beat.size() < first + OUTPUT_TILE_BEATS) begin
      fail(check, $sformatf("%s: %0d of %0d output beats in %0d cycles", what, output_beat.size() - first,
                            OUTPUT_TILE_BEATS, WAIT_LIMIT));
      good = 0;
      return;
    end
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

  // A frame start 2 cycles ahead, with the frame checked; a frame must
  // not have left any beat beyond its own
  int frames_before = 0;

  task automatic run_frame(input tile_t tile, input string check, input string what, output longint start,
                           output bit good);
    int first;
    first = output_beat.size();
    if (first != frames_before * OUTPUT_TILE_BEATS) begin
      fail(check, $sformatf("%s: %0d output beats before the frame start, %0d expected", what, first,
                            frames_before * OUTPUT_TILE_BEATS));
    end
    start = cycle + 2;
    pulse(1, 0, start);
    check_frame(first, start, tile, check, what, good);
    frames_before++;
  endtask

  // ----------------------------------------------------------------------
  // STATUS reads around the flip
  // ----------------------------------------------------------------------

  // Back-to-back reads from a pclk edge until cycle last_cycle. The
  // ports give no core cycle in which a read samples STATUS, so only the
  // setup and completing cycles are kept.
  typedef struct {
    longint      setup;
    longint      done;
    logic [31:0] data;
  } status_read_t;

  status_read_t status_reads [$];

  task automatic poll_status(input longint last_cycle);
    status_read_t read;
    bit           error;
    bit           done;
    status_reads.delete();
    while (cycle < last_cycle) begin
      @(negedge pclk);
      read.setup = cycle;
      u_apb.access(0, STATUS_ADDRESS, 32'd0, 4'h0, 1, read.data, error, done);
      read.done = cycle;
      if (!done || error) begin
        fail("apb", $sformatf("STATUS read ended with done %0b pslverr %0b", done, error));
      end
      status_reads.push_back(read);
    end
  endtask

  // ----------------------------------------------------------------------
  // Frame start of the flip with a handoff after it
  // ----------------------------------------------------------------------

  // Lane 0 runs alone for lead_frames frames, and a handoff during the
  // last of them (N - 1) makes frame N a fade at alpha 256. Lane 0's
  // stream ends with its tile of frame N, and with stale set a FIRST
  // tile follows that no frame may use. The buffers alternate, so with
  // one lead frame the stale tile is written into the buffer of the
  // frame N - 1 tile, and with two into the buffer that frame N read
  // last. The flip's frame_start (rule 1 with H = 0, lane 0 gated) is
  // in cycle s and the handoff in s + delay, which counts after that
  // frame start, so lane 1 runs alone in frame N + 1 and lane 0 is
  // ungated again at once. Lane 0's stream then sends a tile without
  // FIRST, in s + delay + EARLY_GAP with early set and else in
  // s + QUIET, and the FIRST tile of frame N + 2 in s + QUIET. Frame
  // N + 2 fades at alpha 256, so its every beat must carry that FIRST
  // tile's values.
  //
  // Without early, lane 0 is offered nothing from s - SETTLE to
  // s + QUIET, so a low tready there can only be the gating. With
  // sweep_offset 0 or more, STATUS is read back-to-back from a pclk edge
  // SWEEP_LEAD + sweep_offset cycles before s.
  task automatic flip_run(input string name, input int lead_frames, input bit stale, input bit commit,
                          input int delay, input bit early, input int sweep_offset, output longint start,
                          output longint gate);
    tile_t       wide [$];
    tile_t       wide_last;
    tile_t       stale_tile;
    tile_t       tele_fade;
    tile_t       tele_flip;
    tile_t       tele_next;
    tile_t       unmarked;
    tile_t       fresh;
    longint      frame_cycle;
    longint      tile_from;
    longint      low_last;
    int          first;
    int          fresh_tag;
    int          tele_tag;
    int          lows;
    bit          good;
    bit          taken;
    logic [31:0] data;
    logic [9:0]  luma;
    string       source;

    gate  = -1;
    start = -1;
    core_reset();
    frames_before = 0;
    apb_write(ALPHA_STEP_ADDRESS, 32'h100, 4'hF);
    apb_write(COMMIT_ADDRESS, 32'h1, 4'hF);

    // Lane 0 alone, with the handoff during frame N - 1
    for (int frame = 0; frame < lead_frames; frame++) begin
      wide.push_back(new_tile());
    end
    wide_last = new_tile();
    tele_fade = new_tile();
    tele_flip = new_tile();
    send_tile(0, wide[0], 1, $sformatf("%s, first lane 0 tile", name));
    for (int frame = 0; frame < lead_frames; frame++) begin
      wait_cycle(cycle + SETTLE, name);
      first = output_beat.size();
      frame_cycle = cycle + 2;
      pulse(1, 0, frame_cycle);
      if (frame + 1 < lead_frames) begin
        send_tile(0, wide[frame + 1], 1, $sformatf("%s, lane 0 tile of frame N-%0d", name, lead_frames - frame - 1));
      end else begin
        send_tile(0, wide_last, 1, $sformatf("%s, lane 0 tile of frame N", name));
        pulse(0, 1, frame_cycle + HANDOFF_LEAD);
        lane_idle[1] = 1'b0;
        send_tile(1, tele_fade, 1, $sformatf("%s, lane 1 tile of frame N", name));
        send_tile(1, tele_flip, 1, $sformatf("%s, lane 1 tile of frame N+1", name));
      end
      check_frame(first, frame_cycle, wide[frame], "frames",
                  $sformatf("%s: frame N-%0d, lane 0 alone", name, lead_frames - frame), good);
      frames_before++;
      if (!good) begin
        return;
      end
    end

    // Frame N, fade at alpha 256
    wait_cycle(cycle + SETTLE, name);
    first = output_beat.size();
    frame_cycle = cycle + 2;
    pulse(1, 0, frame_cycle);
    if (stale) begin
      stale_tile = new_tile();
      send_tile(0, stale_tile, 1, $sformatf("%s, stale tile", name));
    end
    check_frame(first, frame_cycle, tele_fade, "frames", $sformatf("%s: frame N, fade at alpha 256", name), good);
    frames_before++;
    if (!good) begin
      return;
    end

    // A commit to be copied at the flip, with values unchanged
    if (commit) begin
      apb_write(ALPHA_STEP_ADDRESS, 32'h100, 4'hF);
      apb_write(COMMIT_ADDRESS, 32'h1, 4'hF);
    end

    // Flip, with lane 0's next tiles queued
    unmarked  = new_tile();
    fresh     = new_tile();
    tele_next = new_tile();
    wait_cycle(cycle + SETTLE, name);
    if (sweep_offset >= 0) begin
      @(negedge pclk);
      start = cycle + SWEEP_LEAD + longint'(sweep_offset);
    end else begin
      start = cycle + 4;
    end
    tile_from = early ? start + longint'(delay) + EARLY_GAP : start + QUIET;
    void'(queue_tile(0, unmarked, 0, tile_from));
    fresh_tag = queue_tile(0, fresh, 1, start + QUIET);
    first = output_beat.size();
    fork
      flip_strobes(start, delay);
      if (sweep_offset >= 0) begin
        poll_status(start + STATUS_AFTER);
      end
    join
    tele_tag = queue_tile(1, tele_next, 1, 0);
    if (cycle < start + QUIET) begin
      wait_cycle(start + QUIET, name);
    end

    // Lane 0's tready from the flip on
    lows     = 0;
    low_last = -1;
    for (longint when = start; when < start + QUIET; when++) begin
      if (ready_at(when) !== 1'b1) begin
        if (gate < 0) begin
          gate = when;
        end
        lows++;
        low_last = when;
      end
    end
    if (!early) begin
      for (longint when = start - SETTLE; when < start + QUIET; when++) begin
        if (offered_at(when)) begin
          fail("lineup", $sformatf("%s: lane 0 offered a beat in cycle %0d, s = %0d", name, when, start));
          break;
        end
      end
      if (ready_at(start - 1) !== 1'b1) begin
        fail("gate_ready", $sformatf("%s: s0_axis_tready %b before the flip (cycle %0d), 1 expected", name,
                                     ready_at(start - 1), start - 1));
      end else if (gate < 0) begin
        fail("gate_ready", $sformatf("%s: s0_axis_tready stayed high from s = %0d to s+%0d, handoff in s+%0d",
                                     name, start, QUIET - 1, delay));
      end else begin
        good = 1;
        for (longint when = gate; when <= start + longint'(delay); when++) begin
          if (ready_at(when) !== 1'b0) begin
            fail("gate_ready", $sformatf("%s: s0_axis_tready %b in cycle s+%0d, low from s+%0d until the handoff in s+%0d",
                                         name, ready_at(when), when - start, gate - start, delay));
            good = 0;
            break;
          end
        end
        if (good) begin
          pass();
        end
      end
    end

    // Both lanes run once the handoff is armed
    if (cycle < start + STATUS_AFTER) begin
      wait_cycle(start + STATUS_AFTER, name);
    end
    apb_read(STATUS_ADDRESS, data);
    if (data !== STATUS_ARMED) begin
      fail("lane_status", $sformatf("%s: STATUS reads 0x%08h after the handoff, 0x%08h expected", name, data,
                                    STATUS_ARMED));
    end else begin
      pass();
    end

    // Frame N + 1, lane 1 alone
    check_frame(first, start, tele_flip, "frames", $sformatf("%s: frame N+1, lane 1 alone", name), good);
    frames_before++;
    if (!good) begin
      return;
    end

    // Frame N + 2 from the FIRST tile sent after the handoff
    wait_accepted(fresh_tag, ACCEPT_LIMIT, taken);
    if (!taken) begin
      fail("realign_output", $sformatf("%s: lane 0 did not take the FIRST tile sent after the handoff in %0d cycles",
                                       name, ACCEPT_LIMIT));
    end
    wait_accepted(tele_tag, ACCEPT_LIMIT, good);
    if (!good) begin
      abort($sformatf("%s: lane 1 did not take its tile of frame N+2", name));
    end
    wait_cycle(cycle + SETTLE, name);
    first = output_beat.size();
    run_frame(fresh, "realign_output", $sformatf("%s: frame N+2, fade to lane 0 at alpha 256", name), frame_cycle,
              good);
    if (!good && output_beat.size() > first) begin
      luma = output_beat[first][9:0];
      if (luma == fresh.luma) begin
        source = "the FIRST tile after the handoff";
      end else if (luma == unmarked.luma) begin
        source = "the tile without FIRST";
      end else if (stale && luma == stale_tile.luma) begin
        source = "the stale tile";
      end else if (luma == wide_last.luma) begin
        source = "lane 0's tile of frame N";
      end else begin
        source = "no tile of the run";
      end
      fail("realign_output", $sformatf("%s: frame N+2 begins with the luma of %s", name, source));
    end
    apb_read(FRAMING_ADDRESS, data);
    if (data !== 32'd0) begin
      fail("framing_bits", $sformatf("%s: FRAMING_ERROR reads 0x%08h, 0 expected", name, data));
    end else begin
      pass();
    end

    $display("- %s: s = %0d, handoff in s+%0d, tile without FIRST from s+%0d, tready low in %0d cycles of s+%0d to s+%0d%s",
             name, start, delay, tile_from - start, lows, gate < 0 ? -1 : gate - start,
             low_last < 0 ? -1 : low_last - start, good ? ", frame N+2 right" : "");
  endtask

  // ----------------------------------------------------------------------
  // LANE0_ON over a sweep of frame starts
  // ----------------------------------------------------------------------

  // Case A without a commit and with the handoff in s+1, at
  // SWEEP_POINTS phases of the STATUS reads, each flip one core cycle
  // later than the last. Reads repeat with a period of P cycles, so when
  // SWEEP_POINTS >= P their setup cycles cover every offset from s, and
  // so do the cycles in which they sample, whatever delay the bridge
  // adds. LANE0_ON may be low in the stop cycle (G - 1) alone, so it
  // must read 0 in at least one read, and 1 in every read that
  // completed before s.
  localparam int OFFSET_LOW  = -int'(SWEEP_LEAD) - SWEEP_POINTS;
  localparam int OFFSET_HIGH = int'(STATUS_AFTER) + 32;

  task automatic status_sweep();
    bit     covered [OFFSET_HIGH - OFFSET_LOW + 1];
    longint start;
    longint gate;
    longint period;
    longint offset;
    int     reads;
    int     zeros;
    int     early_zeros;
    int     low;
    int     high;
    string  name;
    string  zero_list;

    foreach (covered[index]) begin
      covered[index] = 0;
    end
    period      = 0;
    reads       = 0;
    zeros       = 0;
    early_zeros = 0;
    zero_list   = "";
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      name = $sformatf("sweep_%0d", point);
      flip_run(name, 1, 0, 0, SWEEP_DELAY, 0, point, start, gate);
      if (start < 0) begin
        return;
      end
      for (int index = 0; index < status_reads.size(); index++) begin
        offset = status_reads[index].setup - start;
        if (offset >= longint'(OFFSET_LOW) && offset <= longint'(OFFSET_HIGH)) begin
          covered[int'(offset) - OFFSET_LOW] = 1;
        end
        if (index > 0 && status_reads[index].setup - status_reads[index - 1].setup > period) begin
          period = status_reads[index].setup - status_reads[index - 1].setup;
        end
        reads++;
        if (status_reads[index].data[LANE0_ON_BIT] !== 1'b1) begin
          zeros++;
          zero_list = {zero_list, $sformatf(" %0d..%0d", offset, status_reads[index].done - start)};
          if (status_reads[index].done < start) begin
            early_zeros++;
          end
        end
      end
    end

    // Offsets covered without a gap around s
    low = 0;
    while (low - 1 >= OFFSET_LOW && covered[low - 1 - OFFSET_LOW]) begin
      low--;
    end
    high = 0;
    while (high + 1 <= OFFSET_HIGH && covered[high + 1 - OFFSET_LOW]) begin
      high++;
    end
    if (!covered[0 - OFFSET_LOW] || low > -int'(period) || high < int'(QUIET) - int'(period)) begin
      fail("lineup", $sformatf("sweep: STATUS read setups cover offsets %0d to %0d from s, the period is %0d cycles",
                               low, high, period));
    end

    if (zeros == 0) begin
      fail("lane_status", $sformatf("sweep: LANE0_ON read 1 in all %0d STATUS reads from s%0d to s+%0d over %0d flips",
                                    reads, low, high, SWEEP_POINTS));
    end else if (early_zeros != 0) begin
      fail("lane_status", $sformatf("sweep: LANE0_ON read 0 in %0d reads that completed before s", early_zeros));
    end else begin
      pass();
    end
    $display("- sweep: %0d STATUS reads every %0d cycles, setups cover s%0d to s+%0d, LANE0_ON 0 in %0d (setup..done from s:%s)",
             reads, period, low, high, zeros, zero_list);
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Handoffs from s+1 to one cycle after tready falls in the late
  // handoff run, without and with a commit, then the tile without FIRST
  // sent early, the stale tile in either buffer and the sweep.
  task automatic case_run(input string name, input int lead_frames, input bit stale, input bit commit,
                          input int delay, input bit early, output longint gate_offset);
    longint start;
    longint gate;
    flip_run(name, lead_frames, stale, commit, delay, early, -1, start, gate);
    gate_offset = (start < 0 || gate < 0) ? -1 : gate - start;
  endtask

  initial begin : main
    longint gate_offset;
    longint reference [2];

    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    lane_idle   = 2'b00;
    repeat (RESET_PCLK_CYCLES * 2) @(posedge pclk);
    presetn = 1'b1;

    // Late handoffs, gated anyway
    case_run($sformatf("ref_d%0d", LATE_DELAY), 1, 0, 0, LATE_DELAY, 0, reference[0]);
    case_run($sformatf("ref_commit_d%0d", LATE_DELAY), 1, 0, 1, LATE_DELAY, 0, reference[1]);
    if (reference[0] < 1 || reference[1] < 1) begin
      fail("gate_ready", $sformatf("late handoff runs: tready fell in s+%0d and s+%0d", reference[0], reference[1]));
    end else begin
      $display("- late handoff: tready falls in s+%0d without a commit and s+%0d with one", reference[0],
               reference[1]);
    end

    // Case A
    for (int delay = 1; longint'(delay) <= reference[0] + 1; delay++) begin
      case_run($sformatf("a_d%0d", delay), 1, 0, 0, delay, 0, gate_offset);
    end
    for (int delay = 1; longint'(delay) <= reference[1] + 1; delay++) begin
      case_run($sformatf("a_commit_d%0d", delay), 1, 0, 1, delay, 0, gate_offset);
    end
    for (int delay = 1; delay <= 3; delay++) begin
      case_run($sformatf("a_d%0d_early", delay), 1, 0, 0, delay, 1, gate_offset);
    end
    case_run("a_commit_d1_early", 1, 0, 1, 1, 1, gate_offset);
    case_run("a_commit_d20_early", 1, 0, 1, 20, 1, gate_offset);

    // Case B
    for (int delay = 1; delay <= 3; delay++) begin
      case_run($sformatf("b_d%0d", delay), 2, 1, 0, delay, 0, gate_offset);
    end
    case_run("b_commit_d1", 2, 1, 1, 1, 0, gate_offset);
    case_run("b_commit_d20", 2, 1, 1, 20, 0, gate_offset);
    case_run($sformatf("b_d%0d", LATE_DELAY), 2, 1, 0, LATE_DELAY, 0, gate_offset);
    case_run("b_d1_lead1", 1, 1, 0, 1, 0, gate_offset);
    case_run("b_commit_d20_lead1", 1, 1, 1, 20, 0, gate_offset);

    status_sweep();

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
