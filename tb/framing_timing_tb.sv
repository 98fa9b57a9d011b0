// ----------------------------------------------------------------------
// framing_timing_tb.sv
// Framing error bit timing and lane gating at the ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module framing_timing_tb;

  // ----------------------------------------------------------------------
  // Rules of the specification
  // ----------------------------------------------------------------------

  // A beat accepted in cycle A is taken in A + 1 when nothing holds it,
  // and its framing error sets the bit in A + 3
  localparam longint      TAKE_DELAY         = 1;
  localparam longint      SET_DELAY          = 2;
  localparam longint      ERROR_DELAY        = TAKE_DELAY + SET_DELAY;
  localparam int          CORE_RESET_CYCLES  = 24;
  localparam int          RESET_PCLK_CYCLES  = 4;
  localparam int          OUTPUT_TILE_BEATS  = 48 * 24;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h004;
  localparam logic [11:0] COMMIT_ADDRESS     = 12'h008;
  localparam logic [11:0] ALPHA_STEP_ADDRESS = 12'h010;
  localparam logic [11:0] FRAMING_ADDRESS    = 12'h014;
  localparam int          LANE_ON_FIRST_BIT  = 5;

  // ----------------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------------

  // Offsets are acceptance cycles counted from the cycle in which the
  // gated lane's tready is first low
  localparam int     SOURCE_WIDTH    = 16;
  localparam int     SOURCE_HEIGHT   = 8;
  localparam int     TILE_DATA_BEATS = (SOURCE_HEIGHT + SOURCE_HEIGHT / 2) * SOURCE_WIDTH / 8;
  localparam longint BEAT_SPACING    = 8;
  localparam int     READY_PCLK      = 12;
  localparam int     WAIT_LIMIT      = 20000;
  localparam int     GATE_LIMIT      = 200;
  localparam longint READY_BEFORE    = 20;
  localparam longint START_LEAD      = 20;
  localparam longint GATE_SETTLE     = 10;
  localparam int     CLEAR_WATCH     = 64;
  localparam int     OFFSET_FIRST    = -6;
  localparam int     OFFSET_LAST     = -1;
  localparam int     OFFSET_TAKEN    = -3;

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

  // The register bits are not visible at the ports cycle by cycle, because
  // every APB read crosses into pclk. The bench watches the registers
  // themselves and confirms each value with an APB read.
  logic [1:0] framing_bits;
  logic [1:0] lane_on_bits;

  assign framing_bits = dut.u_register_file.framing_status;
  assign lane_on_bits = dut.u_register_file.status_lane_on;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.952;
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

  // A signal is said to be in cycle C when it holds during cycle C, and
  // the counter reads C from the rising edge that starts C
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

  function automatic int pending_count(input int lane);
    return (lane == 0) ? pending_0.size() : pending_1.size();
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

  // Header fields X0 = 0, Y0 = 0, W, H and FIRST
  function automatic logic [127:0] header_word(input bit first);
    logic [127:0] word;
    word        = '0;
    word[38:32] = 7'(SOURCE_WIDTH);
    word[45:40] = 6'(SOURCE_HEIGHT);
    word[48]    = first;
    return word;
  endfunction

  function automatic logic [127:0] data_word(input int index);
    logic [127:0] word;
    for (int container = 0; container < 8; container++) begin
      word[16*container +: 16] = 16'((index * 37 + container * 101) & 16'h03FF);
    end
    return word;
  endfunction

  // One correctly framed tile, offered as fast as the lane takes it
  function automatic int queue_tile(input int lane);
    int tag;
    void'(queue_beat(lane, header_word(1), 1, 0, 0));
    for (int index = 0; index < TILE_DATA_BEATS; index++) begin
      tag = queue_beat(lane, data_word(index), 0, index == TILE_DATA_BEATS - 1, 0);
    end
    return tag;
  endfunction

  // ----------------------------------------------------------------------
  // Output sink and monitors
  // ----------------------------------------------------------------------

  int     output_beats = 0;
  logic   ready_history [2][longint];
  logic [1:0] bits_history [longint];
  logic [1:0] lane_on_history [longint];

  assign m_axis_tready = 1'b1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_beats++;
    end
    bits_history[cycle]     = framing_bits;
    lane_on_history[cycle]  = lane_on_bits;
    ready_history[0][cycle] = s0_axis_tready;
    ready_history[1][cycle] = s1_axis_tready;
  end

  // Entries up to the cycle before the current one are complete
  function automatic logic [1:0] bits_at(input longint when);
    if (!bits_history.exists(when)) begin
      return 2'bxx;
    end
    return bits_history[when];
  endfunction

  function automatic logic bit_at(input int lane, input longint when);
    logic [1:0] bits;
    bits = bits_at(when);
    return bits[lane];
  endfunction

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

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
        fail("timeout", $sformatf("%s: beat not accepted in %0d cycles", what, WAIT_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_output(input int beats, input string what);
    int waited;
    waited = 0;
    while (output_beats < beats) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("timeout", $sformatf("%s: %0d of %0d output beats in %0d cycles", what, output_beats, beats,
                                  WAIT_LIMIT));
        $display("BENCH FAIL");
        $finish;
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

  longint reset_end;

  // Core reset of twice the minimum length, then the wait of the
  // core-ready level before the first access
  task automatic core_reset();
    logic [31:0] data;
    @(negedge core_clk);
    core_rst_n  = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    pending_0.delete();
    pending_1.delete();
    repeat (2 * CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (READY_PCLK) @(posedge pclk);
    @(negedge core_clk);
    output_beats = 0;
    bits_history.delete();
    lane_on_history.delete();
    ready_history[0].delete();
    ready_history[1].delete();
    accepted_at.delete();
    reset_end = cycle + 1;
    apb_read(FRAMING_ADDRESS, data);
    if (data !== 32'd0 || framing_bits !== 2'b00) begin
      fail("reset", $sformatf("FRAMING_ERROR reads 0x%08h after a core reset, bits %b", data, framing_bits));
    end
  endtask

  task automatic wait_ready(input int lane, input string what);
    int waited;
    waited = 0;
    while (((lane == 0) ? s0_axis_tready : s1_axis_tready) !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("timeout", $sformatf("%s: lane %0d tready stayed low", what, lane));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic expect_register(input logic [1:0] expected, input string check, input string what);
    logic [31:0] data;
    apb_read(FRAMING_ADDRESS, data);
    if (data !== {30'd0, expected}) begin
      fail(check, $sformatf("%s: FRAMING_ERROR reads 0x%08h, expected 0x%08h", what, data, {30'd0, expected}));
    end else begin
      pass();
    end
  endtask

  task automatic clear_bit(input int lane);
    apb_write(FRAMING_ADDRESS, 32'(1 << lane), 4'h1);
  endtask

  // ----------------------------------------------------------------------
  // Set timing in a running lane
  // ----------------------------------------------------------------------

  // One beat, alone, BEAT_SPACING cycles after the previous acceptance.
  // With an error the lane's bit must be 0 in A + 2 and 1 in A + 3, and the
  // other lane's bit stays 0. Without one both bits stay 0.
  longint last_acceptance;
  longint checked_until;
  int     clean_beats;
  int     error_beats;

  task automatic timed_beat(input int lane, input logic [127:0] data, input bit header, input bit last,
                            input bit error, input string what);
    int         tag;
    longint     accepted;
    logic [1:0] expected;
    logic [1:0] wanted;
    bit         good;
    tag = queue_beat(lane, data, header, last, last_acceptance + BEAT_SPACING);
    wait_accepted(tag, what);
    accepted        = accepted_at[tag];
    last_acceptance = accepted;
    wait_cycle(accepted + ERROR_DELAY + 3, what);
    expected = error ? 2'(1 << lane) : 2'b00;
    good     = 1;
    for (longint when = checked_until; when <= accepted + ERROR_DELAY + 2; when++) begin
      wanted = (when >= accepted + ERROR_DELAY) ? expected : 2'b00;
      if (bits_at(when) !== wanted) begin
        fail("set_delay", $sformatf("lane %0d %s accepted in cycle %0d: bits %b in cycle %0d, expected %b",
                                    lane, what, accepted, bits_at(when), when, wanted));
        good = 0;
        break;
      end
    end
    if (good) begin
      pass();
    end
    checked_until = accepted + ERROR_DELAY + 3;
    if (error) begin
      error_beats++;
      expect_register(expected, "set_delay", $sformatf("lane %0d %s", lane, what));
      clear_bit(lane);
      expect_register(2'b00, "set_delay", $sformatf("lane %0d clear after %s", lane, what));
      last_acceptance = cycle;
      checked_until   = cycle;
    end else begin
      clean_beats++;
    end
  endtask

  task automatic correct_beats(input int lane, input int first, input int count, input int last_index);
    for (int index = first; index < first + count; index++) begin
      timed_beat(lane, data_word(index), 0, index == last_index, 0, $sformatf("data beat %0d", index));
    end
  endtask

  task automatic set_timing(input int lane);
    core_reset();
    if (lane == 1) begin
      strobe(0, 1, cycle + 2);
    end
    wait_ready(lane, "set timing");
    last_acceptance = cycle;
    checked_until   = cycle;
    clean_beats     = 0;
    error_beats     = 0;

    // Header with FIRST and tlast that ends the alignment
    timed_beat(lane, header_word(1), 1, 1, 1, "FIRST header with tlast high");

    // Data beat with tlast high before the counted last beat
    correct_beats(lane, 0, 5, -1);
    timed_beat(lane, data_word(5), 0, 1, 1, "data beat 5 of 24 with tlast high");

    // Counted last beat with tlast low
    correct_beats(lane, 6, TILE_DATA_BEATS - 7, -1);
    timed_beat(lane, data_word(TILE_DATA_BEATS - 1), 0, 0, 1, "last beat with tlast low");

    // Between tiles: tlast low is discarded, tlast high is an error
    timed_beat(lane, data_word(100), 0, 0, 0, "data beat between tiles with tlast low");
    timed_beat(lane, data_word(101), 0, 1, 1, "data beat between tiles with tlast high");

    // Header before the counted last beat
    timed_beat(lane, header_word(0), 1, 0, 0, "header into the empty buffer");
    correct_beats(lane, 0, 3, -1);
    timed_beat(lane, header_word(0), 1, 0, 1, "header after 3 of 24 beats");

    // The restarted tile, correctly framed
    correct_beats(lane, 0, TILE_DATA_BEATS, TILE_DATA_BEATS - 1);
    expect_register(2'b00, "set_delay", $sformatf("lane %0d after a correct tile", lane));
    $display("- set timing lane %0d: %0d errors and %0d clean beats, each accepted alone", lane, error_beats,
             clean_beats);
  endtask

  // ----------------------------------------------------------------------
  // Error at the lane gating
  // ----------------------------------------------------------------------

  // Brings lane L to the frame start that gates it: ALPHA_STEP 256, so a
  // fade is one frame and the next frame start flips the steady lane.
  // Lane 1 needs a fade to tele and back. Returns with lane L idle
  // between tiles and every output beat gone.
  task automatic prepare_gating(input int lane);
    int tag;
    int frames;
    core_reset();
    apb_write(ALPHA_STEP_ADDRESS, 32'h100, 4'hF);
    apb_write(COMMIT_ADDRESS, 32'h1, 4'hF);

    // Wide frame with the fade to tele at alpha 256
    tag = queue_tile(0);
    wait_accepted(tag, "wide tile");
    strobe(0, 1, cycle + 2);
    void'(queue_tile(1));
    tag = queue_tile(1);
    wait_accepted(tag, "second tele tile");
    wait_cycle(cycle + BEAT_SPACING, "fade frame");
    strobe(1, 0, cycle + 1);
    frames = 1;
    wait_output(frames * OUTPUT_TILE_BEATS, "fade to tele");

    if (lane == 1) begin
      // Flip to tele, lane 0 gated
      strobe(1, 0, cycle + 2);
      frames++;
      wait_output(frames * OUTPUT_TILE_BEATS, "tele frame");

      // Fade back to wide
      strobe(0, 1, cycle + 2);
      void'(queue_tile(0));
      tag = queue_tile(1);
      wait_accepted(tag, "third tele tile");
      wait_ready(0, "wide lane after the handoff");
      while (pending_count(0) != 0) begin
        @(negedge core_clk);
      end
      wait_cycle(cycle + BEAT_SPACING, "fade back");
      strobe(1, 0, cycle + 1);
      frames++;
      wait_output(frames * OUTPUT_TILE_BEATS, "fade to wide");
    end
    repeat (int'(2 * READY_BEFORE)) @(negedge core_clk);
  endtask

  // Both lanes run from the frame start until G - 2, and the gated lane is
  // off from G - 1 on, in the register and in an APB read of STATUS
  task automatic check_lane_on(input int lane, input longint start, input longint fall, input string what);
    logic [1:0]  wanted;
    logic [1:0]  seen;
    logic [31:0] data;
    bit          good;
    good = 1;
    for (longint when = start; when < cycle; when++) begin
      wanted = (when >= fall - 1) ? 2'(1 << (1 - lane)) : 2'b11;
      seen   = lane_on_history.exists(when) ? lane_on_history[when] : 2'bxx;
      if (seen !== wanted) begin
        fail("gate_status", $sformatf("%s: LANE0_ON and LANE1_ON %b in cycle %0d, expected %b (tready low from %0d)",
                                      what, {seen[0], seen[1]}, when, {wanted[0], wanted[1]}, fall));
        good = 0;
        break;
      end
    end
    if (good) begin
      pass();
    end
    apb_read(STATUS_ADDRESS, data);
    if (data[LANE_ON_FIRST_BIT +: 2] !== 2'(1 << (1 - lane))) begin
      fail("gate_status", $sformatf("%s: STATUS reads 0x%08h after the gating", what, data));
    end else begin
      pass();
    end
  endtask

  // The frame start that gates the lane, with one erroneous beat accepted
  // offset cycles before the lane's tready falls. The calibration sends
  // none and measures gate_delay, from frame_start to that fall, which
  // every later trial must repeat.
  longint gate_delay = -1;

  task automatic gate_trial(input int lane, input bit calibrate, input bit header, input int offset);
    longint start;
    longint fall;
    longint target;
    longint accepted;
    int     tag;
    string  what;
    logic   set_at_delay;
    longint first_set;
    logic [1:0] expected;
    longint first_cycle;
    string  kind;
    string  check;

    if (header) begin
      kind = "FIRST header with tlast high";
    end else begin
      kind = "data beat with tlast high between tiles";
    end
    what = calibrate ? $sformatf("lane %0d calibration", lane)
         : $sformatf("lane %0d %s accepted %0d cycles before tready falls", lane, kind, -offset);
    prepare_gating(lane);
    first_cycle = reset_end;

    start = cycle + START_LEAD;
    for (longint when = cycle - READY_BEFORE; when < cycle; when++) begin
      if (!ready_history[lane].exists(when) || ready_history[lane][when] !== 1'b1) begin
        fail("lineup", $sformatf("%s: tready low in cycle %0d before the frame start", what, when));
        break;
      end
    end

    // Beat at the predicted cycle
    accepted = -1;
    tag      = -1;
    if (!calibrate) begin
      target = start + gate_delay + longint'(offset);
      tag    = queue_beat(lane, header ? header_word(1) : data_word(200), header, 1, target);
    end
    strobe(1, 0, start);

    // tready falls when the lane is gated
    fall = -1;
    for (int waited = 0; waited < GATE_LIMIT; waited++) begin
      if (((lane == 0) ? s0_axis_tready : s1_axis_tready) !== 1'b1) begin
        fall = cycle;
        break;
      end
      @(negedge core_clk);
    end
    if (fall < 0) begin
      fail("lineup", $sformatf("%s: lane %0d tready did not fall within %0d cycles", what, lane, GATE_LIMIT));
      return;
    end
    if (calibrate) begin
      gate_delay = fall - start;
    end else if (fall - start != gate_delay) begin
      fail("lineup", $sformatf("%s: tready fell %0d cycles after frame_start, %0d in the calibration", what,
                               fall - start, gate_delay));
    end
    wait_cycle(fall + GATE_SETTLE, what);

    // Correct tiles and frames before the beat set nothing
    for (longint when = first_cycle; when < (calibrate ? cycle : target + ERROR_DELAY); when++) begin
      if (bits_at(when) !== 2'b00) begin
        fail(calibrate ? "gate_clear" : "gate_delay",
             $sformatf("%s: bits %b in cycle %0d, before any framing error", what, bits_at(when), when));
        break;
      end
    end

    // Lane state at the gating
    check_lane_on(lane, start, fall, what);

    // Taken before the gating, the beat sets the bit in A + 3. Accepted in
    // G - 2 or G - 1, it reaches the lane after the lane has stopped and is
    // discarded unjudged.
    expected = 2'b00;
    check    = "gate_delay";
    if (!calibrate) begin
      if (!accepted_at.exists(tag)) begin
        fail("lineup", $sformatf("%s: beat never accepted", what));
        return;
      end
      accepted = accepted_at[tag];
      if (accepted != target) begin
        fail("lineup", $sformatf("%s: beat accepted in cycle %0d, planned %0d", what, accepted, target));
        return;
      end
      if (offset <= OFFSET_TAKEN) begin
        set_at_delay = bit_at(lane, accepted + ERROR_DELAY - 1) === 1'b0
                    && bit_at(lane, accepted + ERROR_DELAY) === 1'b1;
        if (!set_at_delay) begin
          fail(check, $sformatf("%s (cycle %0d, tready low from %0d): bit %b in cycle %0d and %b in %0d, expected 0 then 1",
                                what, accepted, fall, bit_at(lane, accepted + ERROR_DELAY - 1),
                                accepted + ERROR_DELAY - 1, bit_at(lane, accepted + ERROR_DELAY),
                                accepted + ERROR_DELAY));
        end else begin
          pass();
        end
        expected = 2'(1 << lane);
      end else begin
        check = "gate_drop";
        first_set = -1;
        for (longint when = accepted; when < cycle; when++) begin
          if (bits_at(when) !== 2'b00) begin
            first_set = when;
            break;
          end
        end
        if (first_set >= 0) begin
          fail(check, $sformatf("%s (cycle %0d, tready low from %0d): bits %b in cycle %0d, expected no bit",
                                what, accepted, fall, bits_at(first_set), first_set));
        end else begin
          pass();
        end
      end
      for (longint when = accepted + ERROR_DELAY; when < cycle; when++) begin
        if (bits_at(when) !== expected) begin
          fail(check, $sformatf("%s: bits %b in cycle %0d, expected %b", what, bits_at(when), when, expected));
          break;
        end
      end
    end
    expect_register(expected, check, what);

    // A gated lane takes no beat, so a clear must hold
    clear_bit(lane);
    expect_register(2'b00, "gate_clear", $sformatf("%s, first read after the clear", what));
    begin
      longint cleared;
      cleared = cycle;
      repeat (CLEAR_WATCH) @(negedge core_clk);
      for (longint when = cleared; when < cycle; when++) begin
        if (bits_at(when) !== 2'b00) begin
          fail("gate_clear", $sformatf("%s: bits %b in cycle %0d, %0d cycles after the clear was read back",
                                       what, bits_at(when), when, when - cleared));
          break;
        end
      end
    end
    expect_register(2'b00, "gate_clear", $sformatf("%s, %0d cycles after the clear", what, CLEAR_WATCH));

    // A handoff ungates the lane, which realigns on a FIRST header, so a
    // correct tile sets no bit and the discarded beat is never judged
    begin
      longint ungated;
      int     last_tag;
      ungated = cycle;
      strobe(0, 1, cycle + 2);
      wait_ready(lane, what);
      last_tag = queue_tile(lane);
      wait_accepted(last_tag, $sformatf("%s, tile after the ungating", what));
      repeat (CLEAR_WATCH) @(negedge core_clk);
      for (longint when = ungated; when < cycle; when++) begin
        if (bits_at(when) !== 2'b00) begin
          fail("gate_realign", $sformatf("%s: bits %b in cycle %0d, after the ungating in cycle %0d", what,
                                         bits_at(when), when, ungated));
          break;
        end
      end
    end
    expect_register(2'b00, "gate_realign", $sformatf("%s, after a correct tile in the ungated lane", what));

    if (calibrate) begin
      $display("- gate lane %0d: tready falls %0d cycles after frame_start (cycle %0d)", lane, gate_delay, fall);
    end else begin
      $display("- gate %s: cycle %0d, tready low from %0d, bit %s", what, accepted, fall,
               expected != 2'b00 ? $sformatf("set in cycle %0d", accepted + ERROR_DELAY) : "not set, discarded");
    end
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  initial begin : main
    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    repeat (RESET_PCLK_CYCLES * 2) @(posedge pclk);
    presetn = 1'b1;

    for (int lane = 0; lane < 2; lane++) begin
      set_timing(lane);
    end

    for (int lane = 0; lane < 2; lane++) begin
      gate_delay = -1;
      gate_trial(lane, 1, 0, 0);
      if (gate_delay < 0) begin
        break;
      end
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
          gate_trial(lane, 0, kind == 0, offset);
        end
      end
    end

    $display("SUMMARY %0d checks, %0d failures", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
