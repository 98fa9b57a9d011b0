// ----------------------------------------------------------------------
// reset_entry_tb.sv
// Ports at the entry of a core or APB reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_entry_tb;

  // ----------------------------------------------------------------------
  // Rules of the specification
  // ----------------------------------------------------------------------

  localparam longint      ISSUE_DELAY       = 40;
  localparam longint      LATENCY           = 26;
  localparam int          CORE_RESET_CYCLES = 24;
  localparam int          RESET_PCLK_CYCLES = 4;
  localparam longint      FIRST_LOW_EDGE    = 3;
  localparam longint      FIRST_RESET_EDGE  = 3;
  localparam longint      RELEASE_QUIET     = 3;
  localparam int          OUTPUT_WIDTH      = 48;
  localparam int          OUTPUT_TILE_BEATS = 48 * 24;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h004;
  localparam logic [11:0] FRAMING_ADDRESS   = 12'h014;
  localparam int          LANE0_ON_BIT      = 5;
  localparam int          LANE1_ON_BIT      = 6;

  // ----------------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------------

  // Edges are rising edges of core_clk, counted from time 0. Cycle C
  // runs from edge C to edge C + 1, and a beat or strobe is in cycle C
  // when the bench drives it from the falling edge in C. The fall of
  // core_rst_n lies in cycle F, a given share of the period after edge
  // F (edge 0 of the run), so edge F + 1 is the first edge after the
  // fall.
  localparam int     SOURCE_WIDTH   = 16;
  localparam int     SOURCE_HEIGHT  = 8;
  localparam int     TILE_BEATS     = 1 + (SOURCE_HEIGHT + SOURCE_HEIGHT / 2) * SOURCE_WIDTH / 8;
  localparam int     READY_PCLK     = 12;
  localparam int     STEADY_BEATS   = 12;
  localparam int     RECOVER_LIMIT  = 40;
  localparam int     WAIT_LIMIT     = 4000;
  localparam longint SETTLE         = 16;
  localparam longint POWER_UP_EDGES = 6;
  localparam int     PHASE_COUNT    = 5;
  localparam int     PHASES [PHASE_COUNT] = '{10, 30, 50, 70, 90};
  localparam int     OUTPUT_BEATS   = 200;
  localparam int     APB_EDGES      = 8;
  localparam real    APB_PHASE      = 0.3;

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n = 1'b1;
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
  logic         frame_start = 1'b0;
  logic         handoff = 1'b0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         pclk;
  logic         presetn = 1'b0;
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

  // Master outputs, overridden while the bench holds an access through
  // an APB reset
  logic [11:0]  master_paddr;
  logic         master_psel;
  logic         master_penable;
  logic         master_pwrite;
  logic         hold_select = 1'b0;
  logic         hold_enable = 1'b0;

  assign paddr   = hold_select ? STATUS_ADDRESS : master_paddr;
  assign psel    = hold_select | master_psel;
  assign penable = hold_enable | master_penable;
  assign pwrite  = hold_select ? 1'b0 : master_pwrite;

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
    .paddr   (master_paddr),
    .psel    (master_psel),
    .penable (master_penable),
    .pwrite  (master_pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 5.0;

  // Ports are sampled this long before each rising edge, after every
  // phase of the fall that the bench drives
  localparam real SAMPLE_LEAD_NS = 0.010;

  longint edge_count = 0;

  initial begin : core_clock
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      edge_count++;
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  longint pclk_edge_count = 0;

  initial begin : apb_clock
    pclk = 1'b0;
    #0.317;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk_edge_count++;
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
    end
  end

  // pclk edges while the core reset pin is low
  int pclk_low_edges = 0;

  always @(posedge pclk) begin
    if (core_rst_n !== 1'b1) begin
      pclk_low_edges++;
    end else begin
      pclk_low_edges = 0;
    end
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string check, input string run, input string message);
    errors++;
    $display("FAIL %s: %s: %s", check, run, message);
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  // ----------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------

  // Every pixel of a tile has the same luma, Cb and Cr. On the reset
  // transform such a tile gives its own values at every output position,
  // and lane 0 running alone passes through the blend exactly.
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
    int           tag;
  } beat_t;

  beat_t        pending_0 [$];
  beat_t        pending_1 [$];
  bit           accepted [int];
  int           accepted_count [2];
  int           next_tag = 0;
  bit           fill [2];
  bit           taken [2];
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

  function automatic int pending_size(input int lane);
    return lane == 0 ? pending_0.size() : pending_1.size();
  endfunction

  // A whole, correctly framed tile; returns the tag of its last beat
  function automatic int queue_tile(input int lane, input tile_t tile, input bit first);
    beat_t beat;
    for (int index = 0; index < TILE_BEATS; index++) begin
      beat.data   = tile_word(tile, first, index);
      beat.header = index == 0;
      beat.last   = index == TILE_BEATS - 1;
      beat.tag    = next_tag++;
      if (lane == 0) begin
        pending_0.push_back(beat);
      end else begin
        pending_1.push_back(beat);
      end
    end
    return beat.tag;
  endfunction

  function automatic void drop_pending(input int lane);
    if (lane == 0) begin
      pending_0.delete();
    end else begin
      pending_1.delete();
    end
    taken[lane]         = 0;
    source_valid[lane]  = 1'b0;
    source_header[lane] = 1'b0;
    source_last[lane]   = 1'b0;
  endfunction

  // The head beat is held until an edge sees tready high. With fill set,
  // tiles without FIRST follow one another, so tvalid is high at every
  // edge.
  function automatic void drive_lane(input int lane);
    beat_t beat;
    if (taken[lane]) begin
      if (lane == 0) begin
        void'(pending_0.pop_front());
      end else begin
        void'(pending_1.pop_front());
      end
      taken[lane] = 0;
    end
    if (pending_size(lane) == 0 && fill[lane]) begin
      void'(queue_tile(lane, new_tile(), 0));
    end
    if (pending_size(lane) == 0) begin
      source_valid[lane]  = 1'b0;
      source_header[lane] = 1'b0;
      source_last[lane]   = 1'b0;
      return;
    end
    beat                = lane == 0 ? pending_0[0] : pending_1[0];
    source_data[lane]   = beat.data;
    source_header[lane] = beat.header;
    source_last[lane]   = beat.last;
    source_valid[lane]  = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    drive_lane(0);
    drive_lane(1);
  end

  // ----------------------------------------------------------------------
  // Internal resets
  // ----------------------------------------------------------------------

  // Each synchronizer's reset output, taken in a netlist at the bypass
  // cell, whose name survives the layout. A netlist run sets
  // RESET_ENTRY_NETLIST. A name that the design does not hold stops the
  // build, so no check runs without the internal reset.
  logic internal_core_reset;
  logic internal_apb_reset;

`ifdef RESET_ENTRY_NETLIST
  assign internal_core_reset = dut.\u_core_reset_sync.u_bypass .Y;
  assign internal_apb_reset  = dut.\u_apb_reset_sync.u_bypass .Y;
`else
  assign internal_core_reset = dut.u_core_reset_sync.reset;
  assign internal_apb_reset  = dut.u_apb_reset_sync.reset;
`endif

  // ----------------------------------------------------------------------
  // Port samples at each edge
  // ----------------------------------------------------------------------

  logic ready_seen [2][longint];
  logic valid_seen [2][longint];
  logic output_seen [longint];
  logic reset_seen [longint];

  function automatic logic ready_at(input int lane, input longint when);
    if (!ready_seen[lane].exists(when)) begin
      return 1'bx;
    end
    return ready_seen[lane][when];
  endfunction

  function automatic logic valid_at(input int lane, input longint when);
    if (!valid_seen[lane].exists(when)) begin
      return 1'bx;
    end
    return valid_seen[lane][when];
  endfunction

  function automatic logic output_at(input longint when);
    if (!output_seen.exists(when)) begin
      return 1'bx;
    end
    return output_seen[when];
  endfunction

  function automatic logic reset_at(input longint when);
    if (!reset_seen.exists(when)) begin
      return 1'bx;
    end
    return reset_seen[when];
  endfunction

  function automatic void sample_edge(input longint when);
    logic ready [2];
    output_seen[when] = m_axis_tvalid;
    reset_seen[when]  = internal_core_reset;
    ready[0] = s0_axis_tready;
    ready[1] = s1_axis_tready;
    for (int lane = 0; lane < 2; lane++) begin
      ready_seen[lane][when] = ready[lane];
      valid_seen[lane][when] = source_valid[lane];
      if (source_valid[lane] === 1'b1 && ready[lane] === 1'b1) begin
        taken[lane] = 1;
        accepted_count[lane]++;
        accepted[lane == 0 ? pending_0[0].tag : pending_1[0].tag] = 1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    #(CORE_PERIOD_NS - SAMPLE_LEAD_NS);
    sample_edge(edge_count + 1);
  end

  // APB side, at each pclk edge
  logic pready_seen [longint];
  logic access_seen [longint];
  logic apb_reset_seen [longint];

  always @(posedge pclk) begin
    #(PCLK_PERIOD_NS - SAMPLE_LEAD_NS);
    pready_seen[pclk_edge_count + 1]    = pready;
    access_seen[pclk_edge_count + 1]    = psel & penable;
    apb_reset_seen[pclk_edge_count + 1] = internal_apb_reset;
  end

  // ----------------------------------------------------------------------
  // Output sink
  // ----------------------------------------------------------------------

  longint      output_cycle [$];
  logic [33:0] output_beat [$];

  assign m_axis_tready = 1'b1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_cycle.push_back(edge_count);
      output_beat.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
  end

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  // Returns at the falling edge in cycle when, once the ports are
  // sampled at edge when
  task automatic wait_cycle(input longint when);
    while (edge_count < when) begin
      @(negedge core_clk);
    end
  endtask

  task automatic pulse(input bit start, input bit hand, input longint when);
    wait_cycle(when);
    frame_start = start;
    handoff     = hand;
    @(negedge core_clk);
    frame_start = 1'b0;
    handoff     = 1'b0;
  endtask

  task automatic apb_read(input string run, input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    u_apb.access(0, address, 32'd0, 4'h0, 0, data, error, done);
    if (!done || error) begin
      fail("apb", run, $sformatf("read of 0x%03h ended with done %0b pslverr %0b", address, done, error));
    end
  endtask

  // Reset of the minimum length from the falling edge, sources idle,
  // then the wait of the core-ready level before an access
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      fill[lane] = 0;
      drop_pending(lane);
    end
    hold_reset();
    repeat (READY_PCLK) @(posedge pclk);
    @(negedge core_clk);
  endtask

  // Keeps core_rst_n low for the minimum length from now and releases
  // it at the same phase of the core period
  task automatic hold_reset();
    #(CORE_PERIOD_NS * CORE_RESET_CYCLES);
    while (pclk_low_edges < RESET_PCLK_CYCLES) begin
      #(CORE_PERIOD_NS);
    end
    core_rst_n = 1'b1;
  endtask

  // Waits until the lane has taken count more beats
  task automatic wait_beats(input int lane, input int count, output bit good);
    int target;
    int waited;
    target = accepted_count[lane] + count;
    waited = 0;
    while (accepted_count[lane] < target && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    good = accepted_count[lane] >= target;
  endtask

  task automatic wait_tag(input int tag, output bit good);
    int waited;
    waited = 0;
    while (!accepted.exists(tag) && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    good = accepted.exists(tag);
  endtask

  // First edge from first to first + limit - 1 at which tready is high,
  // else -1
  task automatic wait_ready(input int lane, input longint first, input int limit, output longint rise);
    rise = -1;
    for (longint when = first; when < first + longint'(limit); when++) begin
      wait_cycle(when);
      if (ready_at(lane, when) === 1'b1) begin
        rise = when;
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Checks around one reset
  // ----------------------------------------------------------------------

  // Names an edge by its distance from the fall or, after the release,
  // from the release
  function automatic string edge_name(input longint when, input longint fall, input longint release_edge);
    if (when <= release_edge) begin
      return $sformatf("edge %0d after the fall", when - fall);
    end
    return $sformatf("edge %0d after the release", when - release_edge);
  endfunction

  // Ports 0 and 1 are the ready ports, port 2 is m_axis_tvalid
  function automatic logic port_at(input int port, input longint when);
    return port < 2 ? ready_at(port, when) : output_at(when);
  endfunction

  function automatic string port_name(input int port);
    return port == 0 ? "s0_axis_tready" : (port == 1 ? "s1_axis_tready" : "m_axis_tvalid");
  endfunction

  // A beat completes at an edge that samples tvalid and tready high;
  // m_axis_tready is always high
  function automatic bit beat_at(input int port, input longint when);
    if (port < 2) begin
      return valid_at(port, when) === 1'b1 && ready_at(port, when) === 1'b1;
    end
    return output_at(when) === 1'b1;
  endfunction

  // Edges from first to last at which the port is not a known 0
  function automatic int count_not_low(input int port, input longint first, input longint last,
                                       output longint first_bad);
    int bad;
    bad       = 0;
    first_bad = -1;
    for (longint when = first; when <= last; when++) begin
      if (port_at(port, when) !== 1'b0) begin
        bad++;
        if (first_bad < 0) begin
          first_bad = when;
        end
      end
    end
    return bad;
  endfunction

  // Every port from the fall to the edge after the release's three, the
  // beats that completed there and the internal reset
  task automatic check_entry(input string run, input longint fall, input longint release_edge);
    string  port;
    string  check;
    longint first_bad;
    longint last_edge;
    int     bad;
    int     beats;
    int     late_beats;
    logic   expected;

    last_edge = release_edge + RELEASE_QUIET;
    wait_cycle(last_edge + 1);
    for (int index = 0; index < 3; index++) begin
      port  = port_name(index);
      check = index < 2 ? "ready_low" : "valid_low";

      // Low from the third edge until the release
      bad = count_not_low(index, fall + FIRST_LOW_EDGE, release_edge, first_bad);
      if (bad != 0) begin
        fail(check, run, $sformatf("%s %b at edge %0d after the fall, low expected from edge %0d to the release after edge %0d, not low at %0d edges",
                                   port, port_at(index, first_bad), first_bad - fall, FIRST_LOW_EDGE,
                                   release_edge - fall, bad));
      end else begin
        pass();
      end

      // Low at the three edges after the release
      bad = count_not_low(index, release_edge + 1, last_edge, first_bad);
      if (bad != 0) begin
        fail("release_quiet", run, $sformatf("%s %b at edge %0d after the release, low expected at edges 1 to %0d",
                                             port, port_at(index, first_bad), first_bad - release_edge,
                                             RELEASE_QUIET));
      end else begin
        pass();
      end

      // Source beats at the first two edges only
      if (index < 2) begin
        beats      = 0;
        late_beats = 0;
        first_bad  = -1;
        for (longint when = fall + 1; when <= last_edge; when++) begin
          if (beat_at(index, when)) begin
            beats++;
            if (when >= fall + FIRST_LOW_EDGE) begin
              late_beats++;
              if (first_bad < 0) begin
                first_bad = when;
              end
            end
          end
        end
        if (late_beats != 0) begin
          fail("beats_in_flight", run, $sformatf("lane %0d completed %0d beats after the fall, %0d of them from edge %0d on, the first at %s; beats are allowed at edges 1 to %0d only",
                                                 index, beats, late_beats, FIRST_LOW_EDGE,
                                                 edge_name(first_bad, fall, release_edge), FIRST_LOW_EDGE - 1));
        end else begin
          pass();
        end
      end

      // No beat while the internal reset is asserted
      bad       = 0;
      first_bad = -1;
      for (longint when = fall + 1; when <= last_edge; when++) begin
        if (beat_at(index, when) && reset_at(when) !== 1'b0) begin
          bad++;
          if (first_bad < 0) begin
            first_bad = when;
          end
        end
      end
      if (bad != 0) begin
        fail("in_reset", run, $sformatf("%s: a beat completed at %s, at which the internal core reset was %b, %0d such beats",
                                        port, edge_name(first_bad, fall, release_edge), reset_at(first_bad), bad));
      end else begin
        pass();
      end
    end

    // The internal reset asserts at the edge after the sampling edge and
    // releases three edges after the pin
    first_bad = -1;
    for (longint when = fall + 1; when <= last_edge + 1 && first_bad < 0; when++) begin
      expected = when >= fall + FIRST_RESET_EDGE && when <= last_edge;
      if (reset_at(when) !== expected) begin
        first_bad = when;
      end
    end
    if (first_bad >= 0) begin
      fail("reset_edge", run, $sformatf("internal core reset %b at %s, high expected from edge %0d after the fall to edge %0d after the release and low at the edges before and after",
                                        reset_at(first_bad), edge_name(first_bad, fall, release_edge),
                                        FIRST_RESET_EDGE, RELEASE_QUIET));
    end else begin
      pass();
    end
  endtask

  // Lane 0 must run again after the release and a small frame must pass:
  // the stream ends its tile, then a FIRST tile and a frame start follow.
  // Lane 1 is gated after the reset, so its source withdraws its beat.
  task automatic check_recovery(input string run, input longint release_edge, output longint rise);
    tile_t       tile;
    logic [31:0] data;
    int          first;
    int          tag;
    longint      start;
    bit          good;

    fill[1] = 0;
    drop_pending(1);
    wait_ready(0, release_edge + 1, RECOVER_LIMIT, rise);
    if (rise < 0) begin
      fail("ready_back", run, $sformatf("s0_axis_tready not high in %0d edges after the release", RECOVER_LIMIT));
      return;
    end
    pass();

    fill[0] = 0;
    good    = 0;
    for (int waited = 0; waited < WAIT_LIMIT && !good; waited++) begin
      @(negedge core_clk);
      good = pending_0.size() == 0 && !taken[0];
    end
    if (!good) begin
      fail("frame", run, $sformatf("lane 0 did not take the rest of its stream in %0d cycles", WAIT_LIMIT));
      return;
    end
    tile = new_tile();
    tag  = queue_tile(0, tile, 1);
    wait_tag(tag, good);
    if (!good) begin
      fail("frame", run, $sformatf("lane 0 did not take a FIRST tile in %0d cycles", WAIT_LIMIT));
      return;
    end
    wait_cycle(edge_count + SETTLE);
    output_cycle.delete();
    output_beat.delete();
    start = edge_count + 2;
    pulse(1, 0, start);
    check_frame(run, start, tile, good);

    apb_read(run, FRAMING_ADDRESS, data);
    if (data !== 32'd0) begin
      fail("framing_bits", run, $sformatf("FRAMING_ERROR reads 0x%08h after the frame, 0 expected", data));
    end else begin
      pass();
    end
  endtask

  // Every beat leaves ISSUE_DELAY + LATENCY cycles after the frame
  // start, one a cycle, with the tile's values
  task automatic check_frame(input string run, input longint start, input tile_t tile, output bit good);
    logic [33:0] expected;
    int          waited;
    waited = 0;
    while (output_beat.size() < OUTPUT_TILE_BEATS && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (output_beat.size() < OUTPUT_TILE_BEATS) begin
      fail("frame", run, $sformatf("%0d of %0d output beats in %0d cycles", output_beat.size(), OUTPUT_TILE_BEATS,
                                   WAIT_LIMIT));
      good = 0;
      return;
    end
    good = 1;
    for (int index = 0; index < OUTPUT_TILE_BEATS; index++) begin
      if (output_cycle[index] != start + ISSUE_DELAY + LATENCY + longint'(index)) begin
        fail("frame", run, $sformatf("beat %0d left in cycle %0d, due in %0d (frame_start in %0d)", index,
                                     output_cycle[index], start + ISSUE_DELAY + LATENCY + longint'(index), start));
        good = 0;
        break;
      end
      expected = expected_beat(tile, index);
      if (output_beat[index] !== expected) begin
        fail("frame", run, $sformatf("beat %0d tuser, tlast, tdata %b %b %08h, expected %b %b %08h", index,
                                     output_beat[index][33], output_beat[index][32], output_beat[index][31:0],
                                     expected[33], expected[32], expected[31:0]));
        good = 0;
        break;
      end
    end
    if (good) begin
      pass();
    end
  endtask

  // A handoff ungates lane 1 again
  task automatic check_lane_1_back(input string run, output longint rise);
    longint start;
    start = edge_count + 2;
    pulse(0, 1, start);
    wait_ready(1, start + 1, RECOVER_LIMIT, rise);
    rise = rise < 0 ? rise : rise - start;
    if (rise < 0) begin
      fail("ready_back", run, $sformatf("s1_axis_tready not high in %0d edges after a handoff", RECOVER_LIMIT));
    end else begin
      pass();
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset entry
  // ----------------------------------------------------------------------

  // Drops core_rst_n phase percent of the period after the next edge,
  // holds it for the minimum length and releases it
  task automatic enter_reset(input string run, input int phase, input bit [1:0] offered, input bit frame,
                             output longint fall, output longint release_edge);
    logic ready [2];
    @(posedge core_clk);
    fall = edge_count;
    #(CORE_PERIOD_NS * real'(phase) / 100.0);
    ready[0] = s0_axis_tready;
    ready[1] = s1_axis_tready;
    for (int lane = 0; lane < 2; lane++) begin
      if (offered[lane] && (ready[lane] !== 1'b1 || source_valid[lane] !== 1'b1)) begin
        fail("lineup", run, $sformatf("lane %0d tvalid %b tready %b as core_rst_n falls, both high expected", lane,
                                      source_valid[lane], ready[lane]));
      end
    end
    if (frame && m_axis_tvalid !== 1'b1) begin
      fail("lineup", run, $sformatf("m_axis_tvalid %b as core_rst_n falls inside the frame, high expected",
                                    m_axis_tvalid));
    end
    core_rst_n = 1'b0;
    hold_reset();
    release_edge = edge_count;
  endtask

  task automatic note(input string run, input longint fall, input longint release_edge, input longint rise_0,
                      input longint rise_1);
    string lane_1;
    lane_1 = rise_1 < 0 ? "" : $sformatf(", lane 1 at handoff +%0d", rise_1);
    $display("- %s: fall after edge %0d, release after edge %0d (+%0d), beats at edges 1 and 2 of lane 0, lane 1 and the output: %0d%0d %0d%0d %0d%0d, tready back at release +%0d%s",
             run, fall, release_edge, release_edge - fall, beat_at(0, fall + 1), beat_at(0, fall + 2),
             beat_at(1, fall + 1), beat_at(1, fall + 2), beat_at(2, fall + 1), beat_at(2, fall + 2),
             rise_0 < 0 ? -1 : rise_0 - release_edge, lane_1);
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // offered names the lanes whose sources offer a beat at every edge. A
  // run with lane 1 offered arms a handoff first, so that both lanes run.
  // In the align case the sources send tiles without FIRST, which the
  // lanes take and discard while they align; in the tile case each
  // offered lane is inside its first FIRST tile when the pin falls. In
  // the frame case lane 0 has taken one FIRST tile and the pin falls
  // while the frame leaves the output port.
  task automatic entry_run(input string run, input bit [1:0] offered, input bit tiles, input bit frame,
                           input int phase);
    logic [31:0] data;
    tile_t       tile;
    int          tag;
    int          waited;
    longint      fall;
    longint      release_edge;
    longint      rise_0;
    longint      rise_1;
    longint      start;
    bit          good;

    core_reset();
    if (offered[1]) begin
      start = edge_count + 2;
      pulse(0, 1, start);
    end
    apb_read(run, STATUS_ADDRESS, data);
    if (data[LANE0_ON_BIT] !== 1'b1 || data[LANE1_ON_BIT] !== offered[1]) begin
      fail("lineup", run, $sformatf("STATUS reads 0x%08h before the reset, LANE0_ON 1 and LANE1_ON %0d expected", data,
                                    offered[1]));
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (offered[lane]) begin
        if (tiles) begin
          void'(queue_tile(lane, new_tile(), 1));
        end
        fill[lane] = 1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (offered[lane]) begin
        wait_beats(lane, STEADY_BEATS, good);
        if (!good) begin
          fail("lineup", run, $sformatf("lane %0d took fewer than %0d beats in %0d cycles", lane, STEADY_BEATS,
                                        WAIT_LIMIT));
          return;
        end
      end
    end

    if (frame) begin
      tile = new_tile();
      tag  = queue_tile(0, tile, 1);
      wait_tag(tag, good);
      if (!good) begin
        fail("lineup", run, $sformatf("lane 0 did not take a FIRST tile in %0d cycles", WAIT_LIMIT));
        return;
      end
      wait_cycle(edge_count + SETTLE);
      output_cycle.delete();
      output_beat.delete();
      pulse(1, 0, edge_count + 2);
      waited = 0;
      while (output_beat.size() < OUTPUT_BEATS && waited < WAIT_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (output_beat.size() < OUTPUT_BEATS) begin
        fail("lineup", run, $sformatf("%0d output beats in %0d cycles, %0d expected before the reset",
                                      output_beat.size(), WAIT_LIMIT, OUTPUT_BEATS));
        return;
      end
    end

    enter_reset(run, phase, offered, frame, fall, release_edge);
    check_entry(run, fall, release_edge);
    check_recovery(run, release_edge, rise_0);
    rise_1 = -1;
    if (offered[1]) begin
      check_lane_1_back(run, rise_1);
    end
    note(run, fall, release_edge, rise_0, rise_1);
  endtask

  // From the power-up state: no reset before, both sources offering from
  // time 0
  task automatic power_up_run(input int phase);
    string  run;
    longint fall;
    longint release_edge;
    longint rise_0;
    longint rise_1;

    run = $sformatf("power_up_p%0d", phase);
    fill[0] = 1;
    fill[1] = 1;
    drive_lane(0);
    drive_lane(1);
    wait_cycle(POWER_UP_EDGES);
    enter_reset(run, phase, 2'b00, 0, fall, release_edge);
    check_entry(run, fall, release_edge);
    check_recovery(run, release_edge, rise_0);
    check_lane_1_back(run, rise_1);
    note(run, fall, release_edge, rise_0, rise_1);
  endtask

  // ----------------------------------------------------------------------
  // APB reset entry
  // ----------------------------------------------------------------------

  // The bench holds a read of STATUS from its setup phase on and drops
  // presetn after the given pclk edge of the access, at APB_PHASE of the
  // period, for the minimum length. The access stays on the bus until
  // the release, and a new read starts in the cycle of the release.
  task automatic apb_entry_run(input int access_edge);
    string       run;
    logic [31:0] data;
    longint      setup;
    longint      fall;
    longint      release_edge;
    longint      last_edge;
    longint      first_bad;
    int          bad;
    logic        expected;
    bit          error;
    bit          done;

    run = $sformatf("apb_e%0d", access_edge);
    @(negedge pclk);
    setup       = pclk_edge_count;
    hold_select = 1'b1;
    fork
      begin
        @(negedge pclk);
        hold_enable = 1'b1;
      end
    join_none

    while (pclk_edge_count < setup + access_edge) begin
      @(posedge pclk);
    end
    fall = pclk_edge_count;
    #(PCLK_PERIOD_NS * APB_PHASE);
    presetn = 1'b0;
    while (pclk_edge_count < fall + RESET_PCLK_CYCLES) begin
      @(posedge pclk);
    end
    release_edge = pclk_edge_count;
    #(PCLK_PERIOD_NS * APB_PHASE);
    presetn = 1'b1;
    @(negedge pclk);
    hold_select = 1'b0;
    hold_enable = 1'b0;
    u_apb.access(0, STATUS_ADDRESS, 32'd0, 4'h0, 1, data, error, done);
    if (!done || error) begin
      fail("apb_first_access", run, $sformatf("read of STATUS set up in the cycle of the release ended with done %0b pslverr %0b",
                                              done, error));
    end else begin
      pass();
    end
    last_edge = release_edge + RELEASE_QUIET;
    while (pclk_edge_count < last_edge + 2) begin
      @(posedge pclk);
    end

    // Low from the third edge until the release
    bad       = 0;
    first_bad = -1;
    for (longint when = fall + FIRST_LOW_EDGE; when <= release_edge; when++) begin
      if (pready_seen[when] !== 1'b0) begin
        bad++;
        if (first_bad < 0) begin
          first_bad = when;
        end
      end
    end
    if (bad != 0) begin
      fail("pready_low", run, $sformatf("pready %b at pclk edge %0d after the fall, low expected from edge %0d to the release after edge %0d",
                                        pready_seen[first_bad], first_bad - fall, FIRST_LOW_EDGE,
                                        release_edge - fall));
    end else begin
      pass();
    end

    // No access completes while the APB reset is asserted
    bad       = 0;
    first_bad = -1;
    for (longint when = fall + 1; when <= release_edge; when++) begin
      if (access_seen[when] === 1'b1 && pready_seen[when] === 1'b1 && apb_reset_seen[when] !== 1'b0) begin
        bad++;
        if (first_bad < 0) begin
          first_bad = when;
        end
      end
    end
    if (bad != 0) begin
      fail("apb_in_reset", run, $sformatf("the held access completed at pclk edge %0d after the fall, at which the internal APB reset was %b",
                                          first_bad - fall, apb_reset_seen[first_bad]));
    end else begin
      pass();
    end

    // The internal reset asserts at the edge after the sampling edge and
    // releases three edges after the pin
    first_bad = -1;
    for (longint when = fall + 1; when <= last_edge + 1 && first_bad < 0; when++) begin
      expected = when >= fall + FIRST_RESET_EDGE && when <= last_edge;
      if (apb_reset_seen[when] !== expected) begin
        first_bad = when;
      end
    end
    if (first_bad >= 0) begin
      fail("apb_reset_edge", run, $sformatf("internal APB reset %b at pclk %s, high expected from edge %0d after the fall to edge %0d after the release and low at the edges before and after",
                                            apb_reset_seen[first_bad], edge_name(first_bad, fall, release_edge),
                                            FIRST_RESET_EDGE, RELEASE_QUIET));
    end else begin
      pass();
    end

    $display("- %s: fall after pclk edge %0d of the access, pready at edges 1 to 4 after the fall: %b%b%b%b", run,
             access_edge, pready_seen[fall + 1], pready_seen[fall + 2], pready_seen[fall + 3], pready_seen[fall + 4]);
  endtask

  function automatic void finish();
    $display("SUMMARY %0d checks, %0d failures, %0d APB errors", checks, errors, u_apb.errors);
    if (errors == 0 && checks > 0 && u_apb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : apb_reset
    repeat (RESET_PCLK_CYCLES * 2) @(posedge pclk);
    presetn = 1'b1;
  end

  initial begin : main
    int    phase;
    string lanes;

    for (int lane = 0; lane < 2; lane++) begin
      source_data[lane]    = '0;
      source_valid[lane]   = 1'b0;
      source_header[lane]  = 1'b0;
      source_last[lane]    = 1'b0;
      fill[lane]           = 0;
      taken[lane]          = 0;
      accepted_count[lane] = 0;
    end

    phase = 50;
    void'($value$plusargs("power_up_phase=%d", phase));
    power_up_run(phase);
    if ($test$plusargs("power_up_only")) begin
      finish();
    end

    for (int index = 0; index < PHASE_COUNT; index++) begin
      for (int offered = 1; offered <= 3; offered++) begin
        lanes = offered == 1 ? "lane0" : (offered == 2 ? "lane1" : "both");
        entry_run($sformatf("%s_align_p%0d", lanes, PHASES[index]), 2'(offered), 0, 0, PHASES[index]);
        entry_run($sformatf("%s_tile_p%0d", lanes, PHASES[index]), 2'(offered), 1, 0, PHASES[index]);
      end
      entry_run($sformatf("output_p%0d", PHASES[index]), 2'b00, 0, 1, PHASES[index]);
    end

    for (int access_edge = 1; access_edge <= APB_EDGES; access_edge++) begin
      apb_entry_run(access_edge);
    end

    finish();
  end

endmodule
