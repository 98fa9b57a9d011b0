// ----------------------------------------------------------------------
// zcr_tb.sv
// Self-checking top-level testbench of the resampler
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module zcr_tb;

  import zcr_pkg::*;

  // ----------------------------------------------------------------------
  // Rules of the specification
  // ----------------------------------------------------------------------

  localparam int          ISSUE_DELAY       = 40;
  localparam int          LATENCY           = 26;
  localparam int          TILE_BEATS        = 48 * 24;
  localparam int          TILE_MARGIN       = 8;
  localparam int          LATER_TILE_MARGIN = 100;
  localparam int          CORE_RESET_CYCLES = 24;
  localparam int          RESET_PCLK_CYCLES = 4;
  localparam logic [31:0] ID_VALUE          = 32'h5A43_5201;
  localparam logic [31:0] LANE0_ON_BIT      = 32'h0000_0020;
  localparam logic [11:0] FRAMING_ADDRESS   = 12'h014;

  // ----------------------------------------------------------------------
  // Bench limits
  // ----------------------------------------------------------------------

  localparam int MAX_FRAMES        = 1024;
  localparam int MAX_SEGMENTS      = 256;
  localparam int MAX_APB           = 8192;
  localparam int REPORT_LIMIT      = 10;
  localparam int STALL_LIMIT       = 40000;
  localparam int READY_PCLK_CYCLES = 12;
  localparam int DRAIN_CYCLES      = 300;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;
  localparam int RESET_BOTH = 3;

  localparam logic [11:0] SWEEP_ADDRESS = 12'h050;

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
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real    core_period_ns = 0.952;
  real    pclk_period_ns = 5.0;
  int     seed = 1;
  longint cycle = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.952;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The seed also sets the phase of pclk against core_clk
  int pclk_phase_ps = 0;

  initial begin : apb_clock
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pclk_phase_ps = (seed * 7919 + 1234) % 5000;
    pclk = 1'b0;
    #(real'(pclk_phase_ps) / 1000.0);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------------

  string test_name = "workload";
  string case_root = "tests/cases/release_1_1";
  string case_dir;
  int    stall_percent = 0;
  int    gap_percent = 0;
  bit    sweep = 0;
  bit    extra_starts = 0;
  longint max_cycles = 3_000_000;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [31:0] counts [0:7];
  logic [63:0] frame_records [0:MAX_FRAMES-1];
  logic [63:0] segment_records [0:MAX_SEGMENTS-1];
  logic [63:0] apb_records [0:MAX_APB-1];
  int          segment_count = 0;
  int          frame_count = 0;
  int          apb_count = 0;
  int          expected_count = 0;

  function automatic int frame_segment(input int frame);
    return int'(frame_records[frame][19:16]);
  endfunction

  function automatic bit handoff_before(input int frame);
    return frame_records[frame][20];
  endfunction

  function automatic bit handoff_with(input int frame);
    return frame_records[frame][21];
  endfunction

  function automatic bit frame_runs(input int frame, input int lane);
    return frame_records[frame][22 + lane];
  endfunction

  function automatic int frame_alpha(input int frame);
    return int'(frame_records[frame][32:24]);
  endfunction

  function automatic bit frame_steady(input int frame);
    return frame_records[frame][33];
  endfunction

  function automatic int frame_beats(input int frame);
    return int'(frame_records[frame][47:34]);
  endfunction

  function automatic int frame_reset_after(input int frame);
    return int'(frame_records[frame][63:48]);
  endfunction

  function automatic int segment_kind(input int segment);
    return int'(segment_records[segment][3:0]);
  endfunction

  function automatic int segment_length(input int segment);
    return int'(segment_records[segment][19:4]);
  endfunction

  function automatic int segment_first_frame(input int segment);
    return int'(segment_records[segment][35:20]);
  endfunction

  // Derived per frame
  int     frame_base [0:MAX_FRAMES];
  int     lane_index [0:1][0:MAX_FRAMES-1];
  longint frame_start_cycle [0:MAX_FRAMES-1];
  bit     precondition [0:MAX_FRAMES-1];
  bit     interrupted [0:MAX_FRAMES-1];
  bit     frame_checked [0:MAX_FRAMES-1];
  bit     segment_started [0:MAX_SEGMENTS-1];

  // ----------------------------------------------------------------------
  // Lane state as the bench expects it
  // ----------------------------------------------------------------------

  logic [1:0] lane_on;
  logic [1:0] lane_idle;
  bit         steady = 0;
  bit         fading = 0;
  bit         settle_pending [0:1];
  int         settle_beat [0:1];
  int         current_frame = -1;
  int         first_limit [0:1];
  logic       sources_hold;
  logic       monitor_on = 1'b0;
  int         beat_limit = 0;

  // ----------------------------------------------------------------------
  // Drivers, monitor and checkers
  // ----------------------------------------------------------------------

  stream_source u_source_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .hold        (sources_hold),
    .lane_on     (lane_on[0]),
    .lane_idle   (lane_idle[0]),
    .first_limit (first_limit[0]),
    .gap_percent (gap_percent),
    .tdata       (s0_axis_tdata),
    .tvalid      (s0_axis_tvalid),
    .tlast       (s0_axis_tlast),
    .tuser       (s0_axis_tuser),
    .tready      (s0_axis_tready)
  );

  stream_source u_source_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .hold        (sources_hold),
    .lane_on     (lane_on[1]),
    .lane_idle   (lane_idle[1]),
    .first_limit (first_limit[1]),
    .gap_percent (gap_percent),
    .tdata       (s1_axis_tdata),
    .tvalid      (s1_axis_tvalid),
    .tlast       (s1_axis_tlast),
    .tuser       (s1_axis_tuser),
    .tready      (s1_axis_tready)
  );

  stream_sink u_sink (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .judge         (monitor_on),
    .cycle         (cycle),
    .beat_limit    (beat_limit),
    .stall_percent (stall_percent),
    .tdata         (m_axis_tdata),
    .tvalid        (m_axis_tvalid),
    .tlast         (m_axis_tlast),
    .tuser         (m_axis_tuser),
    .tready        (m_axis_tready)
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
  // Verdict
  // ----------------------------------------------------------------------

  int bench_errors = 0;
  bit finished = 0;

  // Figures
  real    lowest_rate = 1.0e9;
  int     rated_frames = 0;
  longint highest_latency = -1;
  int     timed_frames = 0;
  int     exact_frames = 0;
  int     core_resets = 0;
  int     apb_resets = 0;

  function automatic int total_errors();
    return bench_errors + u_sink.errors + u_apb.errors + u_port_checker.violations;
  endfunction

  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= REPORT_LIMIT && !finished) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("SUMMARY test %s: %0d of %0d output beats, %0d and %0d source beats, %0d APB transfers, %0d cycles",
             test_name, u_sink.received, expected_count, u_source_0.accepted, u_source_1.accepted,
             u_apb.transfers, cycle);
    $display("SUMMARY checks: %0d frames rated, %0d timed, %0d on the exact issue rule, %0d core and %0d APB resets, %0d and %0d beats offered to a gated lane, %0d cycles of a held output beat",
             rated_frames, timed_frames, exact_frames, core_resets, apb_resets, u_source_0.idle_offers,
             u_source_1.idle_offers, u_sink.held_cycles);
    $display("SUMMARY framing: %0d FRAMING_ERROR accesses refused during %0d core resets", framing_refusals,
             core_alone_resets / 2);
    $display("SUMMARY errors: bench %0d, output %0d, APB %0d, port rules %0d",
             bench_errors, u_sink.errors, u_apb.errors, u_port_checker.violations);
    if (test_name == "workload") begin
      if (rated_frames > 0) begin
        $display("FIGURE pixels_per_cycle %0.4f", lowest_rate);
      end
      if (timed_frames > 0) begin
        $display("FIGURE latency_cycles %0d", highest_latency);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog and early stop
  longint progress_cycle = 0;
  longint progress_marker = 0;

  always @(posedge core_clk) begin
    longint marker;
    marker = longint'(u_sink.received) + longint'(u_source_0.accepted) + longint'(u_source_1.accepted)
           + longint'(u_apb.transfers);
    if (marker != progress_marker) begin
      progress_marker <= marker;
      progress_cycle <= cycle;
    end
    else if (!finished && cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no beat and no APB transfer for %0d cycles (output beat %0d of %0d)",
                     STALL_LIMIT, u_sink.received, expected_count));
      finish_run();
    end
    if (!finished && cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
      finish_run();
    end
    if (!finished && total_errors() >= REPORT_LIMIT) begin
      $display("ERROR stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // ----------------------------------------------------------------------
  // Lane state
  // ----------------------------------------------------------------------

  // A lane turned off at a frame start is checked once that frame's
  // first beat has left, because the gating follows the copy.
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (settle_pending[lane] && u_sink.received >= settle_beat[lane]) begin
        settle_pending[lane] = 0;
        lane_idle[lane] = 1'b1;
      end
    end
  end

  function automatic int lane_first_done(input int lane);
    return (lane == 0) ? u_source_0.first_tiles_done : u_source_1.first_tiles_done;
  endfunction

  function automatic longint lane_tile_done(input int lane, input int first, input int tile, output bit found);
    int key;
    key = first * u_source_0.TILE_KEY + tile;
    found = 0;
    if (lane == 0) begin
      if (u_source_0.tile_done_cycle.exists(key)) begin
        found = 1;
        return u_source_0.tile_done_cycle[key];
      end
    end
    else begin
      if (u_source_1.tile_done_cycle.exists(key)) begin
        found = 1;
        return u_source_1.tile_done_cycle[key];
      end
    end
    return 0;
  endfunction

  // A lane may take the first tile of the next frame, unless a core
  // reset comes before that frame: the tile would be lost in it.
  function automatic void update_first_limits();
    int limit_frame;
    int next_segment;
    limit_frame = current_frame + 1;
    if (limit_frame < frame_count) begin
      next_segment = frame_segment(limit_frame);
      if (!segment_started[next_segment] && (segment_kind(next_segment) & RESET_CORE) != 0) begin
        limit_frame = current_frame;
      end
    end
    if (limit_frame > frame_count - 1) begin
      limit_frame = frame_count - 1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      first_limit[lane] = 0;
      for (int frame = 0; frame <= limit_frame; frame++) begin
        if (frame_runs(frame, lane)) begin
          first_limit[lane]++;
        end
      end
    end
  endfunction

  function automatic void lanes_after_core_reset();
    lane_on = 2'b01;
    lane_idle = 2'b10;
    settle_pending[0] = 0;
    settle_pending[1] = 0;
    steady = 0;
    fading = 0;
  endfunction

  function automatic void lanes_at_handoff();
    int incoming;
    incoming = steady ? 0 : 1;
    if (!fading) begin
      lane_on[incoming] = 1'b1;
      lane_idle[incoming] = 1'b0;
      settle_pending[incoming] = 0;
    end
  endfunction

  function automatic void lanes_at_frame_start(input int frame);
    steady = frame_steady(frame);
    fading = frame_runs(frame, 0) && frame_runs(frame, 1);
    for (int lane = 0; lane < 2; lane++) begin
      if (frame_runs(frame, lane)) begin
        lane_on[lane] = 1'b1;
        lane_idle[lane] = 1'b0;
        settle_pending[lane] = 0;
      end
      else if (lane_on[lane]) begin
        lane_on[lane] = 1'b0;
        if (frame_beats(frame) > 0) begin
          settle_pending[lane] = 1;
          settle_beat[lane] = frame_base[frame] + 1;
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Strobes
  // ----------------------------------------------------------------------

  task automatic pulse(input bit start, input bit arm, output longint sampled);
    @(negedge core_clk);
    frame_start <= start;
    handoff <= arm;
    sampled = cycle + 1;
    @(negedge core_clk);
    frame_start <= 1'b0;
    handoff <= 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------------

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input bit now, output bit error, output bit done);
    logic [31:0] unused;
    u_apb.access(1'b1, address, data, strobes, now, unused, error, done);
  endtask

  task automatic apb_read(input logic [11:0] address, input bit now,
                          output logic [31:0] data, output bit error, output bit done);
    u_apb.access(1'b0, address, 32'h0, 4'h0, now, data, error, done);
  endtask

  // A read must complete without error and return the value
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    bit error;
    bit done;
    apb_read(address, 0, data, error, done);
    if (!done || error || ((data ^ value) & mask) !== 32'h0) begin
      fail($sformatf("%s: read of 0x%03h gave %h%s, expected %h (mask %h)", what, address, data,
                     error ? " with pslverr" : (done ? "" : " without completion"), value, mask));
    end
  endtask

  // An access that must be refused
  task automatic expect_refused(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    bit done;
    u_apb.access(write, address, 32'hFFFF_FFFF, 4'hF, 0, data, error, done);
    if (!done || !error || (!write && data !== 32'h0)) begin
      fail($sformatf("%s: %s of 0x%03h gave pslverr %0b data %h, expected pslverr 1%s", what,
                     write ? "write" : "read", address, error, data, write ? "" : " and data 0"));
    end
  endtask

  // Reset values of every register, from the register map
  task automatic check_reset_values(input string what);
    expect_read(12'h000, ID_VALUE, 32'hFFFF_FFFF, what);
    // STATUS: lane 0 runs alone after a core reset, so bit 5 may be set
    expect_read(12'h004, 32'h0, ~LANE0_ON_BIT, what);
    expect_read(12'h008, 32'h0, 32'hFFFF_FFFF, what);
    expect_read(12'h00C, 32'h0, 32'hFFFF_FFFF, what);
    expect_read(12'h010, 32'h40, 32'hFFFF_FFFF, what);
    expect_read(FRAMING_ADDRESS, 32'h0, 32'hFFFF_FFFF, what);
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset <= 12'h30; offset += 4) begin
        logic [31:0] value;
        value = (offset == 0 || offset == 12'h0C) ? 32'h1000 : 32'h0;
        expect_read(12'(12'h040 + 12'h040 * lane + offset), value, 32'hFFFF_FFFF, what);
      end
    end
  endtask

  // Refused accesses that change nothing
  task automatic check_refusals();
    expect_refused(1'b0, 12'h018, "unmapped");
    expect_refused(1'b0, 12'h03C, "unmapped");
    expect_refused(1'b0, 12'h074, "unmapped");
    expect_refused(1'b0, 12'h07C, "unmapped");
    expect_refused(1'b0, 12'h0B4, "unmapped");
    expect_refused(1'b0, 12'hFFC, "unmapped");
    expect_refused(1'b1, 12'h020, "unmapped");
    expect_refused(1'b1, 12'h0B4, "unmapped");
    expect_refused(1'b1, 12'h000, "read-only");
    expect_refused(1'b1, 12'h004, "read-only");
    expect_read(12'h000, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
  endtask

  // Records of apb.memh before one frame start
  int apb_next = 0;

  task automatic run_apb_records(input int frame);
    while (apb_next < apb_count && int'(apb_records[apb_next][63:50]) <= frame) begin
      logic [63:0] record;
      logic [31:0] data;
      bit error;
      bit done;
      bit write;
      bit refuse;
      record = apb_records[apb_next];
      write = record[48];
      refuse = record[49];
      if (int'(record[63:50]) < frame) begin
        fail($sformatf("APB record %0d is for frame %0d but frame %0d has started", apb_next, record[63:50], frame));
      end
      u_apb.access(write, record[43:32], record[31:0], record[47:44], 0, data, error, done);
      if (!done) begin
        fail($sformatf("APB record %0d (%s 0x%03h) did not complete", apb_next, write ? "write" : "read", record[43:32]));
      end
      else if (error != refuse) begin
        fail($sformatf("APB record %0d before frame %0d: %s 0x%03h data %h strobes %h: pslverr %0b, expected %0b",
                       apb_next, frame, write ? "write" : "read", record[43:32], record[31:0], record[47:44],
                       error, refuse));
      end
      else if (!write && !refuse && data !== record[31:0]) begin
        fail($sformatf("APB record %0d before frame %0d: read 0x%03h gave %h, expected %h",
                       apb_next, frame, record[43:32], data, record[31:0]));
      end
      else if (!write && refuse && data !== 32'h0) begin
        fail($sformatf("APB record %0d before frame %0d: refused read 0x%03h gave %h, expected 0",
                       apb_next, frame, record[43:32], data));
      end
      apb_next++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  realtime release_time = 0;

  // Whether this moment is an edge of either clock
  function automatic bit on_clock_edge();
    real    now_ns;
    longint now_ps;
    longint core_half_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    core_half_ps = longint'(core_period_ns * 500.0);
    if (now_ps % core_half_ps == 0) begin
      return 1;
    end
    return now_ps >= pclk_phase_ps && (now_ps - pclk_phase_ps) % 2500 == 0;
  endfunction

  // Reset pins change off every clock edge, so that no edge sees
  // them change in its own time step and the edge counts are exact
  task automatic step_off_edges();
    while (on_clock_edge()) begin
      #0.001;
    end
  endtask

  task automatic assert_reset(input int kind);
    step_off_edges();
    if ((kind & RESET_CORE) != 0) begin
      core_resets++;
      core_rst_n = 1'b0;
      lanes_after_core_reset();
    end
    if ((kind & RESET_APB) != 0) begin
      apb_resets++;
      presetn = 1'b0;
    end
  endtask

  // Hold an asserted reset for its length, then release it. A core
  // reset alone ends just after a falling edge of core_clk, any other
  // just after a falling edge of pclk, where the next APB setup phase
  // can start.
  task automatic hold_and_release(input int kind, input int length);
    int core_edges;
    int apb_edges;
    core_edges = 0;
    apb_edges = RESET_PCLK_CYCLES;
    if ((kind & RESET_CORE) != 0) begin
      core_edges = (length > CORE_RESET_CYCLES) ? length : CORE_RESET_CYCLES;
    end
    else if (length > 0) begin
      int from_length;
      from_length = int'($ceil(real'(length) * core_period_ns / pclk_period_ns));
      if (from_length > apb_edges) begin
        apb_edges = from_length;
      end
    end
    fork
      begin
        repeat (core_edges) @(posedge core_clk);
      end
      begin
        repeat (apb_edges) @(posedge pclk);
      end
    join
    while (framing_access_busy) begin
      @(negedge core_clk);
    end
    if (kind == RESET_CORE) begin
      @(negedge core_clk);
      step_off_edges();
      core_rst_n = 1'b1;
    end
    else begin
      @(negedge pclk);
      step_off_edges();
      if ((kind & RESET_CORE) != 0) begin
        core_rst_n = 1'b1;
      end
      presetn = 1'b1;
    end
    release_time = $realtime;
  endtask

  // Accesses right after a reset. After a core reset the first access
  // may be refused or must show the reset value; later ones must be
  // served once the core-ready level has crossed.
  task automatic after_reset(input int kind, input bit now, input bit full);
    logic [31:0] data;
    bit error;
    bit done;
    if ((kind & RESET_CORE) != 0) begin
      apb_read(12'h00C, now, data, error, done);
      if (!done || data !== 32'h0) begin
        fail($sformatf("first access after a core reset: FRAME_SIZE read gave %h pslverr %0b, expected 0",
                       data, error));
      end
      while (1) begin
        apb_read(12'h000, 0, data, error, done);
        if (done && !error && data === ID_VALUE) begin
          break;
        end
        if (!done || (error && data !== 32'h0) || (!error && data !== ID_VALUE)) begin
          fail($sformatf("ID read after a core reset gave %h pslverr %0b", data, error));
          break;
        end
        if (u_apb.setup_time - release_time > READY_PCLK_CYCLES * pclk_period_ns) begin
          fail($sformatf("accesses still refused %0.1f ns after the core reset ended",
                         u_apb.setup_time - release_time));
          break;
        end
      end
      if (full) begin
        check_reset_values("after core reset");
      end
    end
    else if ((kind & RESET_APB) != 0) begin
      apb_read(12'h000, now, data, error, done);
      if (!done || error || data !== ID_VALUE) begin
        fail($sformatf("first access after an APB reset: ID read gave %h pslverr %0b done %0b",
                       data, error, done));
      end
    end
  endtask

  // A read and a clear of FRAMING_ERROR while the core alone is in reset,
  // which must both be refused. The reset is held until they end, so that
  // the access after the reset still starts in the first pclk cycle. Only
  // every second core reset carries them, and the others keep the exact
  // length of their segment.
  int core_alone_resets = 0;
  int framing_refusals = 0;
  bit framing_access_busy = 0;

  task automatic framing_in_reset();
    logic [31:0] data;
    bit error;
    bit done;
    for (int write = 0; write < 2; write++) begin
      u_apb.access(write[0], FRAMING_ADDRESS, 32'h3, 4'h1, 0, data, error, done);
      if (!done || !error || data !== 32'h0 || core_rst_n !== 1'b0) begin
        fail($sformatf("%s of FRAMING_ERROR during a core reset gave pslverr %0b data %h done %0b, expected pslverr 1 and data 0 before the release",
                       write ? "clear" : "read", error, data, done));
      end
      else begin
        framing_refusals++;
      end
    end
    framing_access_busy = 0;
  endtask

  // Reset at a falling edge of core_clk, with its checks
  task automatic run_reset(input int kind, input int length);
    if (kind == 0) begin
      return;
    end
    if ((kind & RESET_CORE) != 0) begin
      beat_limit = u_sink.received;
    end
    assert_reset(kind);
    if (kind == RESET_CORE) begin
      core_alone_resets++;
    end
    if (kind == RESET_CORE && core_alone_resets % 2 == 0) begin
      framing_access_busy = 1;
      fork
        hold_and_release(kind, length);
        framing_in_reset();
      join
    end
    else begin
      hold_and_release(kind, length);
    end
    after_reset(kind, kind != RESET_CORE, 1);
    beat_limit = expected_count;
  endtask

  // ----------------------------------------------------------------------
  // Reset sweep over APB transfers
  // ----------------------------------------------------------------------

  task automatic sweep_step(input bit write, input int kind, input int slot, inout logic [31:0] value);
    logic [31:0] fresh;
    logic [31:0] data;
    logic [31:0] after;
    bit error;
    bit done;
    bit setup_error;
    bit setup_done;
    int offset_ps;
    string where;
    where = $sformatf("reset sweep: %s reset in cycle %0d of an APB %s",
                      kind == RESET_CORE ? "core" : (kind == RESET_APB ? "APB" : "core and APB"),
                      slot, write ? "write" : "read");

    // Known value before a read
    if (!write) begin
      fresh = {6'h0, 26'($urandom)} | 32'h1;
      apb_write(SWEEP_ADDRESS, fresh, 4'hF, 0, setup_error, setup_done);
      if (!setup_done || setup_error) begin
        fail({where, ": setup write failed"});
      end
      value = fresh;
    end
    fresh = ({6'h0, 26'($urandom)} | 32'h1) ^ value;
    if (fresh == value || fresh == 32'h0) begin
      fresh = value ^ 32'h2AA_AAAA;
    end
    offset_ps = 100 + ($urandom % 4800);

    @(negedge pclk);
    fork
      begin
        u_apb.access(write, SWEEP_ADDRESS, fresh, 4'hF, 1, data, error, done);
      end
      begin
        repeat (slot) @(negedge pclk);
        #(real'(offset_ps) / 1000.0);
        assert_reset(kind);
        hold_and_release(kind, CORE_RESET_CYCLES);
      end
    join

    // Response against the register
    if ((kind & RESET_CORE) != 0) begin
      if (!write && done && !error && data !== value) begin
        fail($sformatf("%s: read served with %h, expected %h", where, data, value));
      end
      if (!write && done && error && data !== 32'h0) begin
        fail($sformatf("%s: refused read returned %h", where, data));
      end
      after_reset(kind, kind != RESET_CORE, 0);
      expect_read(SWEEP_ADDRESS, 32'h0, 32'hFFFF_FFFF, {where, ": register after the reset"});
      value = 32'h0;
    end
    else begin
      if (done && error) begin
        fail({where, ": access refused although the core was running"});
      end
      if (!write && done && !error && data !== value) begin
        fail($sformatf("%s: read served with %h, expected %h", where, data, value));
      end
      after_reset(kind, 1, 0);
      setup_done = done;
      setup_error = error;
      apb_read(SWEEP_ADDRESS, 0, after, error, done);
      if (!done || error) begin
        fail({where, ": read back failed"});
      end

      // An answered write must have landed, an unanswered one may have
      if (write && setup_done && !setup_error && after !== fresh) begin
        fail($sformatf("%s: write answered but register holds %h, expected %h", where, after, fresh));
      end
      if (write && !(after === value || after === fresh)) begin
        fail($sformatf("%s: register holds %h, expected %h or %h", where, after, value, fresh));
      end
      if (!write && after !== value) begin
        fail($sformatf("%s: register holds %h, expected %h", where, after, value));
      end
      value = after;
      repeat (20) @(negedge core_clk);
      expect_read(SWEEP_ADDRESS, value, 32'hFFFF_FFFF, {where, ": register changed after the reset"});
    end
  endtask

  task automatic run_sweep();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit done;
    int lengths [0:1];

    // Transfer lengths without a reset
    apb_write(SWEEP_ADDRESS, 32'h0, 4'hF, 0, error, done);
    lengths[1] = u_apb.last_length;
    apb_read(SWEEP_ADDRESS, 0, data, error, done);
    lengths[0] = u_apb.last_length;
    if (!done || error || data !== 32'h0) begin
      fail("reset sweep: reference transfers failed");
    end
    $display("NOTE reset sweep over %0d-cycle writes and %0d-cycle reads", lengths[1], lengths[0]);
    value = 32'h0;

    for (int write = 1; write >= 0; write--) begin
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        for (int slot = 0; slot <= lengths[write]; slot++) begin
          sweep_step(write[0], kind, slot, value);
        end
      end
    end

    // Clean start for the vectors
    @(negedge core_clk);
    run_reset(RESET_BOTH, CORE_RESET_CYCLES);
  endtask

  // ----------------------------------------------------------------------
  // Frame timing
  // ----------------------------------------------------------------------

  task automatic wait_frame_done(input int frame);
    if (frame < 0) begin
      return;
    end
    while (u_sink.received < frame_base[frame] + frame_beats(frame)) begin
      @(negedge core_clk);
    end
    check_frame(frame);
  endtask

  task automatic wait_first_tiles(input int frame);
    longint ready;
    ready = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (frame_runs(frame, lane) && lane_on[lane]) begin
        int first;
        bit found;
        longint done;
        first = lane_index[lane][frame];
        while (lane_first_done(lane) <= first) begin
          @(negedge core_clk);
        end
        done = lane_tile_done(lane, first, 0, found);
        if (done + TILE_MARGIN > ready) begin
          ready = done + TILE_MARGIN;
        end
      end
    end
    while (cycle + 1 < ready) begin
      @(negedge core_clk);
    end
  endtask

  // Whether every running lane's tiles of a frame were complete a
  // margin ahead of their first issue. Only the first tile has a
  // stated margin, so later tiles get a wide one.
  function automatic bit tiles_ahead(input int frame);
    int tiles;
    tiles = (frame_beats(frame) + TILE_BEATS - 1) / TILE_BEATS;
    for (int lane = 0; lane < 2; lane++) begin
      if (frame_runs(frame, lane)) begin
        for (int tile = 0; tile < tiles; tile++) begin
          bit found;
          longint done;
          done = lane_tile_done(lane, lane_index[lane][frame], tile, found);
          if (!found || done + ((tile == 0) ? TILE_MARGIN : LATER_TILE_MARGIN)
                        > frame_start_cycle[frame] + ISSUE_DELAY + TILE_BEATS * tile) begin
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // Rate, latency and the issue rule over one completed frame
  task automatic check_frame(input int frame);
    int     beats;
    int     base;
    longint first;
    longint last;
    if (frame_checked[frame]) begin
      return;
    end
    frame_checked[frame] = 1;
    beats = frame_beats(frame);
    base = frame_base[frame];
    if (beats == 0) begin
      return;
    end
    first = u_sink.beat_cycle[base];
    last = u_sink.beat_cycle[base + beats - 1];
    if (!interrupted[frame]) begin
      real rate;
      rate = real'(beats) / real'(last - first + 1);
      rated_frames++;
      if (rate < lowest_rate) begin
        lowest_rate = rate;
      end
    end
    if (precondition[frame]) begin
      timed_frames++;
      for (int beat = 0; beat < beats; beat++) begin
        longint latency;
        latency = u_sink.beat_cycle[base + beat] - (frame_start_cycle[frame] + ISSUE_DELAY + beat);
        if (latency > highest_latency) begin
          highest_latency = latency;
        end
      end
      if (stall_percent == 0 && tiles_ahead(frame)) begin
        exact_frames++;
        for (int beat = 0; beat < beats; beat++) begin
          longint due;
          due = frame_start_cycle[frame] + ISSUE_DELAY + LATENCY + beat;
          if (u_sink.beat_cycle[base + beat] != due) begin
            fail($sformatf("frame %0d beat %0d left at cycle %0d, due at %0d (frame_start sampled at %0d, issue %0d later, latency %0d)",
                           frame, beat, u_sink.beat_cycle[base + beat], due, frame_start_cycle[frame],
                           ISSUE_DELAY, LATENCY));
            break;
          end
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin : run_sequence
    int     seed_value;
    longint sampled;
    int     segment;
    int     kind;
    int     total;
    logic [1:0] lanes_before;
    int     option;

    // Quiet ports, both resets asserted from the start. The pins fall
    // just after time 0 so that the asynchronous stages see an edge
    // whatever the start state.
    core_rst_n = 1'b1;
    presetn = 1'b1;
    frame_start = 1'b0;
    handoff = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sources_hold = 1'b1;
    monitor_on = 1'b0;
    beat_limit = 0;
    lanes_after_core_reset();
    first_limit[0] = 0;
    first_limit[1] = 0;

    #0.1;
    core_rst_n = 1'b0;
    presetn = 1'b0;

    // Options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));
    case_dir = {case_root, "/", test_name};

    // Vectors
    for (int index = 0; index < 8; index++) begin
      counts[index] = '1;
    end
    $readmemh({case_dir, "/counts.memh"}, counts);
    if ($isunknown(counts[6]) || counts[6] == '1) begin
      fail($sformatf("cannot read %s/counts.memh", case_dir));
      finish_run();
      @(negedge core_clk);
    end
    // Run options of the vectors, which plusargs override
    if (counts[7] == '1) begin
      counts[7] = '0;
    end
    stall_percent = int'(counts[7][7:0]);
    gap_percent = int'(counts[7][15:8]);
    sweep = counts[7][16];
    extra_starts = counts[7][17];
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    if ($value$plusargs("sweep=%d", option)) begin
      sweep = option != 0;
    end
    else if ($test$plusargs("sweep")) begin
      sweep = 1;
    end
    if ($value$plusargs("extra_starts=%d", option)) begin
      extra_starts = option != 0;
    end
    else if ($test$plusargs("extra_starts")) begin
      extra_starts = 1;
    end
    $display("NOTE test %s from %s, seed %0d, stall %0d%%, gaps %0d%%, sweep %0d, extra frame starts %0d",
             test_name, case_dir, seed_value, stall_percent, gap_percent, sweep, extra_starts);

    segment_count = int'(counts[0]);
    frame_count = int'(counts[1]);
    apb_count = int'(counts[2]);
    expected_count = int'(counts[5]);
    if (counts[6] != 32'(LUMA_TAPS_DEFAULT)) begin
      fail($sformatf("vectors made for LUMA_TAPS %0d, the block has %0d", counts[6], LUMA_TAPS_DEFAULT));
      finish_run();
      @(negedge core_clk);
    end
    if (segment_count < 1 || segment_count > MAX_SEGMENTS || frame_count > MAX_FRAMES || apb_count > MAX_APB) begin
      fail($sformatf("counts out of the bench's range: %0d segments, %0d frames, %0d APB records",
                     segment_count, frame_count, apb_count));
      finish_run();
      @(negedge core_clk);
    end
    if (frame_count > 0) begin
      $readmemh({case_dir, "/frames.memh"}, frame_records);
    end
    $readmemh({case_dir, "/segments.memh"}, segment_records);
    if (apb_count > 0) begin
      $readmemh({case_dir, "/apb.memh"}, apb_records);
    end
    u_source_0.load({case_dir, "/s0.memh"}, int'(counts[3]));
    u_source_1.load({case_dir, "/s1.memh"}, int'(counts[4]));
    u_sink.load({case_dir, "/expected.memh"}, expected_count);

    // Frame bookkeeping and consistency of the vectors
    total = 0;
    for (int lane = 0; lane < 2; lane++) begin
      int running;
      running = 0;
      for (int frame = 0; frame < frame_count; frame++) begin
        lane_index[lane][frame] = frame_runs(frame, lane) ? running : -1;
        if (frame_runs(frame, lane)) begin
          running++;
        end
      end
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_base[frame] = total;
      u_sink.label(total, frame_beats(frame), frame);
      total += frame_beats(frame);
      frame_checked[frame] = 0;
      interrupted[frame] = 0;
      precondition[frame] = 0;
      if ($isunknown(frame_records[frame]) || int'(frame_records[frame][15:0]) != frame) begin
        fail($sformatf("frame record %0d is unreadable or numbered %0d", frame, frame_records[frame][15:0]));
      end
      if (frame_reset_after(frame) != 0 && frame_segment(frame) + 1 < segment_count
          && (segment_kind(frame_segment(frame) + 1) & RESET_CORE) != 0
          && frame_reset_after(frame) != frame_beats(frame)) begin
        fail($sformatf("frame %0d: reset after %0d beats but %0d beats expected", frame,
                       frame_reset_after(frame), frame_beats(frame)));
      end
    end
    frame_base[frame_count] = total;
    if (total != expected_count) begin
      fail($sformatf("frames expect %0d beats, expected.memh has %0d", total, expected_count));
    end
    for (int index = 0; index < segment_count; index++) begin
      segment_started[index] = (index == 0);
      if (index > 0 && (segment_first_frame(index) >= frame_count
                        || frame_segment(segment_first_frame(index)) != index)) begin
        fail($sformatf("segment %0d starts at frame %0d, which is not in it", index, segment_first_frame(index)));
      end
    end
    if (total_errors() > 0) begin
      finish_run();
      @(negedge core_clk);
    end

    // First reset, both domains
    hold_and_release(RESET_BOTH, segment_length(0) + 8);
    after_reset(RESET_BOTH, 1, 1);
    check_refusals();
    beat_limit = expected_count;
    monitor_on = 1'b1;

    if (sweep) begin
      run_sweep();
    end

    // Frames
    update_first_limits();
    sources_hold = 1'b0;
    segment = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_segment(frame) != segment) begin
        wait_frame_done(frame - 1);
        segment = frame_segment(frame);
        if (!segment_started[segment]) begin
          @(negedge core_clk);
          run_reset(segment_kind(segment), segment_length(segment));
          segment_started[segment] = 1;
          update_first_limits();
        end
      end
      else begin
        wait_frame_done(frame - 1);
      end

      run_apb_records(frame);

      if (handoff_before(frame)) begin
        pulse(1'b0, 1'b1, sampled);
        lanes_at_handoff();
      end

      wait_first_tiles(frame);
      lanes_before = lane_on;

      pulse(1'b1, handoff_with(frame), sampled);
      frame_start_cycle[frame] = sampled;
      if (handoff_with(frame)) begin
        lanes_at_handoff();
      end
      lanes_at_frame_start(frame);

      // Issue rule preconditions at the sampled frame start
      precondition[frame] = 1;
      for (int lane = 0; lane < 2; lane++) begin
        if (frame_runs(frame, lane)) begin
          bit found;
          longint done;
          done = lane_tile_done(lane, lane_index[lane][frame], 0, found);
          if (!lanes_before[lane] || !found || done + TILE_MARGIN > sampled) begin
            precondition[frame] = 0;
          end
        end
      end
      if (frame > 0 && !interrupted[frame - 1] && frame_beats(frame - 1) > 0
          && u_sink.beat_cycle[frame_base[frame] - 1] >= sampled) begin
        precondition[frame] = 0;
      end
      current_frame = frame;
      update_first_limits();

      // Frame starts that must be ignored: one pending, one mid-frame
      if (extra_starts && frame_reset_after(frame) == 0) begin
        repeat (4) @(negedge core_clk);
        pulse(1'b1, 1'b0, sampled);
        if (frame_beats(frame) >= 200) begin
          while (u_sink.received < frame_base[frame] + frame_beats(frame) / 2) begin
            @(negedge core_clk);
          end
          pulse(1'b1, 1'b0, sampled);
        end
      end

      // Reset in the middle of the frame
      if (frame_reset_after(frame) != 0) begin
        int next_segment;
        next_segment = frame_segment(frame) + 1;
        if (next_segment >= segment_count) begin
          fail($sformatf("frame %0d asks for a reset but no segment follows", frame));
        end
        else begin
          kind = segment_kind(next_segment);
          if ((kind & RESET_CORE) != 0) begin
            beat_limit = frame_base[frame] + frame_reset_after(frame);
          end
          while (u_sink.received < frame_base[frame] + frame_reset_after(frame)) begin
            @(negedge core_clk);
          end
          @(negedge core_clk);
          if ((kind & RESET_CORE) != 0) begin
            interrupted[frame] = 1;
          end
          run_reset(kind, segment_length(next_segment));
          segment_started[next_segment] = 1;
          update_first_limits();
        end
      end
    end

    // Records after the last frame, then the tail
    if (frame_count > 0) begin
      wait_frame_done(frame_count - 1);
    end
    run_apb_records(frame_count);
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    if (apb_next != apb_count) begin
      fail($sformatf("%0d of %0d APB records were performed", apb_next, apb_count));
    end
    if (u_sink.received != expected_count) begin
      fail($sformatf("%0d of %0d output beats arrived", u_sink.received, expected_count));
    end
    if (test_name == "workload" && (rated_frames == 0 || timed_frames == 0)) begin
      fail("workload: no frame could be timed, so the figures are missing");
    end
    finish_run();
  end

endmodule
