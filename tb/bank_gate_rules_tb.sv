// ----------------------------------------------------------------------
// bank_gate_rules_tb.sv
// Directed runs of the SRAM bank clock gate rules
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bank_gate_rules_tb;

  // ----------------------------------------------------------------------
  // Rules of the specification
  // ----------------------------------------------------------------------
  localparam int          CORE_RESET_CYCLES  = 24;
  localparam int          RESET_PCLK_CYCLES  = 4;
  localparam int          READY_PCLK         = 12;
  localparam int          TILE_READY_CYCLES  = 8;
  localparam int          OUTPUT_TILE_BEATS  = 48 * 24;
  localparam logic [11:0] COMMIT_ADDRESS     = 12'h008;
  localparam logic [11:0] ALPHA_STEP_ADDRESS = 12'h010;

  // ----------------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------------
  localparam int LANES          = 2;
  localparam int BANKS_PER_LANE = 5;
  localparam int BANKS          = LANES * BANKS_PER_LANE;
  localparam int CHROMA_SLOT    = 4;
  localparam int HELD_SLOTS     = 12;
  localparam int LUMA_TAPS      = zcr_pkg::LUMA_TAPS_DEFAULT;

  // Identity transform of one 48 x 24 output tile, source tiles of
  // 56 x 28 with a different word at every bank address
  localparam int SOURCE_WIDTH  = 56;
  localparam int SOURCE_HEIGHT = 28;
  localparam int ROW_BEATS     = SOURCE_WIDTH / 8;
  localparam int LUMA_BEATS    = SOURCE_HEIGHT * ROW_BEATS;
  localparam int TILE_BEATS    = 1 + (SOURCE_HEIGHT + SOURCE_HEIGHT / 2) * ROW_BEATS;

  localparam int  WAIT_LIMIT    = 20000;
  localparam int  REPORT_LIMIT  = 8;
  localparam int  KNOWN_FROM    = 8;
  localparam int  SHIFT_CYCLES  = 4;
  localparam int  AFTER_CYCLES  = 4;
  localparam int  CAPTURE_PAIRS = 60;
  localparam int  STOP_CYCLES   = 16;
  localparam int  STOP_ATTEMPTS = 8;
  localparam real CORE_PERIOD   = 1.0;
  localparam real PCLK_PERIOD   = 5.0;

  // Beats of lane 1's last tile accepted before the frame start that
  // stops the lane, inside its luma and its chroma rows
  localparam int STOP_LUMA_BEAT   = 40;
  localparam int STOP_CHROMA_BEAT = LUMA_BEATS + 12;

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

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  longint cycle = 0;

  initial begin : core_clock
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #0.317;
    forever begin
      #(PCLK_PERIOD / 2.0);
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
  localparam int GATE_EDGE       = 0;
  localparam int GATE_GLITCH     = 1;
  localparam int GATE_PINS       = 2;
  localparam int GATE_KNOWN      = 3;
  localparam int SHIFT_ACCESS    = 4;
  localparam int CAPTURE_RESET   = 5;
  localparam int STOP_ACCESS     = 6;
  localparam int STOP_ENABLE     = 7;
  localparam int STOP_EDGES      = 8;
  localparam int STOP_LANE_CLOCK = 9;
  localparam int TAKE_AFTER_READ = 10;
  localparam int TAKE_VALUE      = 11;
  localparam int READ_TAKEN      = 12;
  localparam int WINDOW_KNOWN    = 13;
  localparam int LINEUP          = 14;
  localparam int RULES           = 15;

  function automatic string rule_name(input int rule);
    case (rule)
      GATE_EDGE:       return "gate_edge";
      GATE_GLITCH:     return "gate_glitch";
      GATE_PINS:       return "gate_pins";
      GATE_KNOWN:      return "gate_known";
      SHIFT_ACCESS:    return "shift_access";
      CAPTURE_RESET:   return "capture_reset";
      STOP_ACCESS:     return "stop_access";
      STOP_ENABLE:     return "stop_enable";
      STOP_EDGES:      return "stop_edges";
      STOP_LANE_CLOCK: return "stop_lane_clock";
      TAKE_AFTER_READ: return "take_after_read";
      TAKE_VALUE:      return "take_value";
      READ_TAKEN:      return "read_taken";
      WINDOW_KNOWN:    return "window_known";
      default:         return "lineup";
    endcase
  endfunction

  longint passed [RULES];
  longint failed [RULES];

  initial begin
    for (int rule = 0; rule < RULES; rule++) begin
      passed[rule] = 0;
      failed[rule] = 0;
    end
  end

  function automatic void judge(input int rule, input bit good, input string message);
    if (good) begin
      passed[rule]++;
      return;
    end
    failed[rule]++;
    if (failed[rule] <= REPORT_LIMIT) begin
      $display("FAIL %s: cycle %0d, %s", rule_name(rule), cycle, message);
    end
  endfunction

  // Cases that the run must reach
  string case_name [$];
  bit    case_reached [$];

  function automatic int add_case(input string name);
    case_name.push_back(name);
    case_reached.push_back(0);
    return case_name.size() - 1;
  endfunction

  function automatic void reach(input int index);
    if (!case_reached[index]) begin
      $display("- case reached in cycle %0d: %s", cycle, case_name[index]);
    end
    case_reached[index] = 1;
  endfunction

  function automatic string bank_name(input int bank);
    if (bank % BANKS_PER_LANE == CHROMA_SLOT) begin
      return $sformatf("u_lane_%0d.u_chroma_bank", bank / BANKS_PER_LANE);
    end
    return $sformatf("u_lane_%0d.u_luma_bank_%0d", bank / BANKS_PER_LANE, bank % BANKS_PER_LANE);
  endfunction

  // ----------------------------------------------------------------------
  // Bank pins and the reader's side of each bank
  // ----------------------------------------------------------------------
  wire  [BANKS-1:0]        bank_clk;
  wire  [BANKS-1:0]        bank_enable;
  wire  [BANKS-1:0]        bank_write_enable;
  wire  [BANKS-1:0]        pin_ce;
  wire  [BANKS-1:0]        pin_we;
  wire  [BANKS-1:0][7:0]   pin_address;
  wire  [BANKS-1:0][127:0] pin_write_data;
  wire  [BANKS-1:0][127:0] macro_read_data;
  wire  [BANKS-1:0][127:0] reader_read_data;
  wire  [LANES-1:0]        lane_clk;
  wire  [LANES-1:0]        lane_run;
  wire  [LANES-1:0]        lane_clear;
  wire  [LANES*4-1:0]      luma_held_clk;
  wire  [LANES-1:0]        chroma_held_clk;
  wire  [BANKS-1:0]        direct_take;
  wire  [LANES-1:0]        window_valid;
  wire  [LANES-1:0]        chroma_valid;
  wire  [LANES-1:0][40*LUMA_TAPS-1:0] window_pixels;
  wire  [LANES-1:0][39:0]  chroma_pixels;

  // Per bank, at its clock edge: the pins and the word that the model
  // returns, and after the edge the word now stored at that address
  realtime          bank_edge_time [BANKS];
  longint           bank_edges [BANKS];
  logic             edge_ce [BANKS];
  logic             edge_we [BANKS];
  logic [7:0]       edge_address [BANKS];
  logic [127:0]     edge_write_data [BANKS];
  logic [127:0]     edge_word [BANKS];
  logic [127:0]     stored_word [BANKS];
  logic [BANKS-1:0] poison = '0;
  bit               checking = 0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_edge_time[bank] = -1.0;
      bank_edges[bank] = 0;
    end
  end

  // The gate enable is the reader's chip-enable flop; the macro's own pins
  // are probed beside it. Poisoning drives the reader's copy of the bank
  // output unknown, never the model's.
`define BANK_PROBE(INDEX, LANE, BANK, ENABLE, WRITE_ENABLE, READER_DATA) \
  assign bank_clk[INDEX]          = dut.LANE.BANK.u_macro.clk; \
  assign pin_ce[INDEX]            = dut.LANE.BANK.u_macro.ce_in; \
  assign pin_we[INDEX]            = dut.LANE.BANK.u_macro.we_in; \
  assign pin_address[INDEX]       = dut.LANE.BANK.u_macro.addr_in; \
  assign pin_write_data[INDEX]    = dut.LANE.BANK.u_macro.wd_in; \
  assign macro_read_data[INDEX]   = dut.LANE.BANK.u_macro.rd_out; \
  assign bank_enable[INDEX]       = dut.LANE.u_window_reader.ENABLE; \
  assign bank_write_enable[INDEX] = dut.LANE.u_window_reader.WRITE_ENABLE; \
  assign reader_read_data[INDEX]  = dut.LANE.u_window_reader.READER_DATA; \
  always @(posedge dut.LANE.BANK.u_macro.clk) begin \
    bank_edge_time[INDEX]  = $realtime; \
    bank_edges[INDEX]++; \
    edge_ce[INDEX]         = dut.LANE.BANK.u_macro.ce_in; \
    edge_we[INDEX]         = dut.LANE.BANK.u_macro.we_in; \
    edge_address[INDEX]    = dut.LANE.BANK.u_macro.addr_in; \
    edge_write_data[INDEX] = dut.LANE.BANK.u_macro.wd_in; \
    edge_word[INDEX]       = dut.LANE.BANK.u_macro.mem[dut.LANE.BANK.u_macro.addr_in]; \
    if (checking) begin \
      judge(GATE_PINS, (dut.LANE.BANK.u_macro.ce_in === dut.LANE.u_window_reader.ENABLE) \
                       && !$isunknown(dut.LANE.BANK.u_macro.we_in) \
                       && (dut.LANE.BANK.u_macro.ce_in !== 1'b1 || !$isunknown(dut.LANE.BANK.u_macro.addr_in)), \
            $sformatf("%s: ce_in %b, we_in %b, addr_in %h at the clock edge, chip-enable flop %b", \
                      bank_name(INDEX), dut.LANE.BANK.u_macro.ce_in, dut.LANE.BANK.u_macro.we_in, \
                      dut.LANE.BANK.u_macro.addr_in, dut.LANE.u_window_reader.ENABLE)); \
    end \
  end \
  always @(negedge core_clk) begin \
    stored_word[INDEX] = dut.LANE.BANK.u_macro.mem[edge_address[INDEX]]; \
  end \
  always @(poison[INDEX]) begin \
    if (poison[INDEX]) begin \
      force dut.LANE.BANK.read_data = 'x; \
    end else begin \
      release dut.LANE.BANK.read_data; \
    end \
  end

  `BANK_PROBE(0, u_lane_0, u_luma_bank_0, luma_bank_chip_enable[0], luma_bank_write_enable[0], luma_bank_read_data[0])
  `BANK_PROBE(1, u_lane_0, u_luma_bank_1, luma_bank_chip_enable[1], luma_bank_write_enable[1], luma_bank_read_data[1])
  `BANK_PROBE(2, u_lane_0, u_luma_bank_2, luma_bank_chip_enable[2], luma_bank_write_enable[2], luma_bank_read_data[2])
  `BANK_PROBE(3, u_lane_0, u_luma_bank_3, luma_bank_chip_enable[3], luma_bank_write_enable[3], luma_bank_read_data[3])
  `BANK_PROBE(4, u_lane_0, u_chroma_bank, chroma_bank_chip_enable, chroma_bank_write_enable, chroma_bank_read_data)
  `BANK_PROBE(5, u_lane_1, u_luma_bank_0, luma_bank_chip_enable[0], luma_bank_write_enable[0], luma_bank_read_data[0])
  `BANK_PROBE(6, u_lane_1, u_luma_bank_1, luma_bank_chip_enable[1], luma_bank_write_enable[1], luma_bank_read_data[1])
  `BANK_PROBE(7, u_lane_1, u_luma_bank_2, luma_bank_chip_enable[2], luma_bank_write_enable[2], luma_bank_read_data[2])
  `BANK_PROBE(8, u_lane_1, u_luma_bank_3, luma_bank_chip_enable[3], luma_bank_write_enable[3], luma_bank_read_data[3])
  `BANK_PROBE(9, u_lane_1, u_chroma_bank, chroma_bank_chip_enable, chroma_bank_write_enable, chroma_bank_read_data)

`undef BANK_PROBE

  // Takes of the bank output by the reader: a held word loaded outside
  // reset, or a window formed straight from the bank output
`define LANE_PROBE(INDEX, LANE) \
  assign lane_clk[INDEX]      = dut.LANE.lane_clk; \
  assign lane_run[INDEX]      = dut.LANE.lane_run; \
  assign lane_clear[INDEX]    = dut.LANE.u_window_reader.clear; \
  assign window_valid[INDEX]  = dut.LANE.u_window_reader.window_valid; \
  assign window_pixels[INDEX] = dut.LANE.u_window_reader.window_pixels; \
  assign chroma_valid[INDEX]  = dut.LANE.u_window_reader.chroma_valid; \
  assign chroma_pixels[INDEX] = dut.LANE.u_window_reader.chroma_pixels; \
  for (genvar bank = 0; bank < 4; bank++) begin : g_luma_``LANE \
    assign luma_held_clk[INDEX*4+bank] = dut.LANE.u_window_reader.g_luma_held[bank].held_clk; \
    assign direct_take[INDEX*BANKS_PER_LANE+bank] = |dut.LANE.u_window_reader.align_from_read[bank]; \
  end \
  wire [HELD_SLOTS-1:0] chroma_slot_clk_``LANE; \
  for (genvar slot = 0; slot < HELD_SLOTS; slot++) begin : g_chroma_``LANE \
    assign chroma_slot_clk_``LANE[slot] = dut.LANE.u_window_reader.g_chroma_held[slot].held_clk; \
  end \
  assign chroma_held_clk[INDEX] = |chroma_slot_clk_``LANE; \
  assign direct_take[INDEX*BANKS_PER_LANE+CHROMA_SLOT] = dut.LANE.u_window_reader.chroma_stage_valid[4] \
    && (dut.LANE.u_window_reader.form_top_from_read || dut.LANE.u_window_reader.form_bottom_from_read);

  `LANE_PROBE(0, u_lane_0)
  `LANE_PROBE(1, u_lane_1)

`undef LANE_PROBE

  // ----------------------------------------------------------------------
  // Gate rules in every cycle
  // ----------------------------------------------------------------------
  realtime lane_edge_time [LANES];
  longint  luma_held_edges [LANES*4];
  longint  chroma_held_edges [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_edge_time[lane] = -1.0;
      chroma_held_edges[lane] = 0;
    end
    for (int bank = 0; bank < LANES * 4; bank++) begin
      luma_held_edges[bank] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edges
    always @(posedge lane_clk[lane]) begin
      lane_edge_time[lane] = $realtime;
    end
    always @(posedge chroma_held_clk[lane]) begin
      chroma_held_edges[lane]++;
    end
  end

  for (genvar bank = 0; bank < LANES * 4; bank++) begin : g_held_edges
    always @(posedge luma_held_clk[bank]) begin
      luma_held_edges[bank]++;
    end
  end

  // Values before the rising edge of core_clk, which the gates, the macros
  // and the reader's registers take at that edge. A cycle is judged at the
  // falling edge, after every gated clock of the rising edge has risen.
  realtime          core_edge_time = -1.0;
  bit               cycle_open = 0;
  logic [BANKS-1:0] sampled_enable;
  logic [BANKS-1:0] sampled_write_enable;
  logic [BANKS-1:0] sampled_direct;
  logic [127:0]     sampled_read_data [BANKS];
  logic             sampled_scan_en;
  logic             sampled_test_mode;
  logic             sampled_reset;
  logic [LANES-1:0] sampled_clear;
  longint           edges_closed [BANKS];
  longint           luma_held_closed [LANES*4];
  longint           chroma_held_closed [LANES];
  int               reset_cycles = 0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    sampled_enable = bank_enable;
    sampled_write_enable = bank_write_enable;
    sampled_direct = direct_take;
    for (int bank = 0; bank < BANKS; bank++) begin
      sampled_read_data[bank] = reader_read_data[bank];
    end
    sampled_scan_en = scan_en;
    sampled_test_mode = test_mode;
    sampled_reset = dut.rst;
    sampled_clear = lane_clear;
    cycle_open = 1;

    if (core_rst_n === 1'b0) begin
      reset_cycles++;
      if (reset_cycles >= KNOWN_FROM) begin
        checking = 1;
      end
    end else begin
      reset_cycles = 0;
    end

    if (checking) begin
      judge(GATE_KNOWN, !$isunknown({dut.rst, scan_en, test_mode, lane_run, lane_clk, bank_clk, bank_enable,
                                     bank_write_enable, pin_ce, pin_we}),
            $sformatf("unknown before the edge: rst %b scan_en %b test_mode %b lane_run %b lane_clk %b bank_clk %b chip-enable flops %b write-enable flops %b ce_in %b we_in %b",
                      dut.rst, scan_en, test_mode, lane_run, lane_clk, bank_clk, bank_enable, bank_write_enable,
                      pin_ce, pin_we));
      if (test_mode === 1'b1 && core_rst_n === 1'b1) begin
        judge(CAPTURE_RESET, dut.rst === 1'b0, $sformatf("test_mode high outside reset, core reset reads %b", dut.rst));
      end
    end
  end

  // Counters of the run, by bank and kind of cycle
  longint capture_reads [BANKS];
  longint capture_writes [BANKS];
  longint capture_idle [BANKS];
  longint read_edges [BANKS];
  longint write_edges [BANKS];
  longint held_cycles [BANKS];
  longint takes [BANKS];

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      edges_closed[bank] = 0;
      capture_reads[bank] = 0;
      capture_writes[bank] = 0;
      capture_idle[bank] = 0;
      read_edges[bank] = 0;
      write_edges[bank] = 0;
      held_cycles[bank] = 0;
      takes[bank] = 0;
    end
    for (int bank = 0; bank < LANES * 4; bank++) begin
      luma_held_closed[bank] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      chroma_held_closed[lane] = 0;
    end
  end

  // Reader takes are judged in the held read data run only, because a
  // shift opens the held-word gates in every cycle
  bit           judge_takes = 0;
  bit           last_read [BANKS];
  bit           last_read_clear [BANKS];
  logic [127:0] last_read_word [BANKS];

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      last_read[bank] = 0;
      last_read_clear[bank] = 0;
    end
  end

  task automatic close_cycle();
    bit     lane_rose [LANES];
    longint edges;
    longint held_edges;
    bit     expected;
    bit     read_edge;
    bit     took_held;
    bit     took;
    int     lane;
    int     slot;

    if (!cycle_open) begin
      return;
    end
    cycle_open = 0;

    for (lane = 0; lane < LANES; lane++) begin
      lane_rose[lane] = lane_edge_time[lane] == core_edge_time;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      lane = bank / BANKS_PER_LANE;
      slot = bank % BANKS_PER_LANE;
      edges = bank_edges[bank] - edges_closed[bank];
      edges_closed[bank] = bank_edges[bank];
      if (slot == CHROMA_SLOT) begin
        held_edges = chroma_held_edges[lane] - chroma_held_closed[lane];
        chroma_held_closed[lane] = chroma_held_edges[lane];
      end else begin
        held_edges = luma_held_edges[lane * 4 + slot] - luma_held_closed[lane * 4 + slot];
        luma_held_closed[lane * 4 + slot] = luma_held_edges[lane * 4 + slot];
      end

      // An edge at the macro's clock pin exactly when the gate's latched
      // enable (the chip-enable flop, or scan_en) is set and the lane
      // clock rises, and only at the lane clock's edge
      expected = lane_rose[lane] && (sampled_enable[bank] === 1'b1 || sampled_scan_en === 1'b1);
      if (checking) begin
        judge(GATE_EDGE, edges == (expected ? 1 : 0),
              $sformatf("%s: %0d clock edges, %0d expected (lane clock %s, chip-enable flop %b, scan_en %b)",
                        bank_name(bank), edges, expected, lane_rose[lane] ? "rose" : "stopped",
                        sampled_enable[bank], sampled_scan_en));
        if (edges > 0) begin
          judge(GATE_GLITCH, bank_edge_time[bank] == core_edge_time && lane_rose[lane],
                $sformatf("%s: clock rose at %0.3f ns, the lane clock at %0.3f ns", bank_name(bank),
                          bank_edge_time[bank], lane_edge_time[lane]));
        end
      end

      read_edge = edges == 1 && edge_ce[bank] === 1'b1 && edge_we[bank] === 1'b0;
      if (edges == 1 && edge_ce[bank] === 1'b1) begin
        if (edge_we[bank] === 1'b1) begin
          write_edges[bank]++;
        end else begin
          read_edges[bank]++;
        end
      end
      if (lane_rose[lane] && edges == 0) begin
        held_cycles[bank]++;
      end
      if (lane_rose[lane] && sampled_test_mode === 1'b1 && sampled_scan_en === 1'b0 && sampled_reset === 1'b0) begin
        if (sampled_enable[bank] !== 1'b1) begin
          capture_idle[bank]++;
        end else if (sampled_write_enable[bank] === 1'b1) begin
          capture_writes[bank]++;
        end else begin
          capture_reads[bank]++;
        end
      end

      // The reader takes the bank output at the lane edge after the read,
      // and every read of a running lane is loaded into a held word there
      if (judge_takes && checking && lane_rose[lane]) begin
        took_held = held_edges > 0 && sampled_reset === 1'b0;
        took = took_held || sampled_direct[bank] === 1'b1;
        if (took) begin
          takes[bank]++;
          judge(TAKE_AFTER_READ, last_read[bank],
                $sformatf("%s: the reader took the bank output (%s) with no read at the edge before",
                          bank_name(bank), took_held ? "held word" : "window"));
          judge(TAKE_VALUE, !$isunknown(sampled_read_data[bank]) && sampled_read_data[bank] === last_read_word[bank],
                $sformatf("%s: the reader took %h, the model read %h", bank_name(bank), sampled_read_data[bank],
                          last_read_word[bank]));
        end
        if (last_read[bank] && !last_read_clear[bank]) begin
          judge(READ_TAKEN, took_held, $sformatf("%s: no held word took the read of the edge before", bank_name(bank)));
        end
        last_read[bank] = read_edge;
        last_read_word[bank] = edge_word[bank];
        last_read_clear[bank] = sampled_clear[lane] !== 1'b0;
      end
    end
  endtask

  always @(negedge core_clk) begin
    close_cycle();
  end

  // A gated clock is low whenever its lane clock is
  always @(negedge core_clk) begin
    #0.05;
    if (checking) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        judge(GATE_GLITCH, bank_clk[bank] === 1'b0,
              $sformatf("%s: clock %b in the low phase of core_clk", bank_name(bank), bank_clk[bank]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Held read data: poisoning and window checks
  // ----------------------------------------------------------------------
  // The bank output is valid in the cycle after a read only. Elsewhere the
  // reader's copy of it is made unknown, so that a take at any other time
  // reaches the windows as X.
  bit poisoning = 0;

  always @(posedge core_clk) begin
    #0.1;
    if (poisoning) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        poison[bank] = !(bank_edge_time[bank] == core_edge_time && edge_ce[bank] === 1'b1 && edge_we[bank] === 1'b0);
      end
    end else begin
      poison = '0;
    end
  end

  always @(negedge core_clk) begin
    if (poisoning && checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (window_valid[lane] !== 1'b0) begin
          judge(WINDOW_KNOWN, window_valid[lane] === 1'b1 && !$isunknown(window_pixels[lane]),
                $sformatf("lane %0d luma window valid %b, pixels %h", lane, window_valid[lane], window_pixels[lane]));
        end
        if (chroma_valid[lane] !== 1'b0) begin
          judge(WINDOW_KNOWN, chroma_valid[lane] === 1'b1 && !$isunknown(chroma_pixels[lane]),
                $sformatf("lane %0d chroma window valid %b, pixels %h", lane, chroma_valid[lane],
                          chroma_pixels[lane]));
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------
  int tile_serial = 0;

  function automatic logic [9:0] luma_value(input int tile, input int x, input int y);
    return 10'((tile * 389 + x * 37 + y * 101 + ((x * y) % 13) * 7) % 1024);
  endfunction

  function automatic logic [9:0] chroma_value(input int tile, input int sample, input int row, input bit cr);
    return 10'((tile * 211 + sample * 53 + row * 149 + (cr ? 517 : 0)) % 1024);
  endfunction

  // Header fields X0 = 0, Y0 = 0, W, H and FIRST
  function automatic logic [127:0] header_word();
    logic [127:0] word;
    word        = '0;
    word[38:32] = 7'(SOURCE_WIDTH);
    word[45:40] = 6'(SOURCE_HEIGHT);
    word[48]    = 1'b1;
    return word;
  endfunction

  // Beat 0 is the header, then the luma rows and the chroma rows
  function automatic logic [127:0] tile_word(input int tile, input int index);
    logic [127:0] word;
    int           beat;
    int           row;
    int           group;
    if (index == 0) begin
      return header_word();
    end
    word = '0;
    beat = index - 1;
    if (beat < LUMA_BEATS) begin
      row   = beat / ROW_BEATS;
      group = beat % ROW_BEATS;
      for (int container = 0; container < 8; container++) begin
        word[16*container +: 10] = luma_value(tile, 8 * group + container, row);
      end
    end else begin
      beat  = beat - LUMA_BEATS;
      row   = beat / ROW_BEATS;
      group = beat % ROW_BEATS;
      for (int container = 0; container < 8; container++) begin
        word[16*container +: 10] = chroma_value(tile, 4 * group + container / 2, row, container % 2 == 1);
      end
    end
    return word;
  endfunction

  // ----------------------------------------------------------------------
  // Source drivers and output sink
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
  logic [127:0] source_data [LANES];
  logic         source_valid [LANES];
  logic         source_header [LANES];
  logic         source_last [LANES];

  assign s0_axis_tdata  = source_data[0];
  assign s0_axis_tvalid = source_valid[0];
  assign s0_axis_tuser  = source_header[0];
  assign s0_axis_tlast  = source_last[0];
  assign s1_axis_tdata  = source_data[1];
  assign s1_axis_tvalid = source_valid[1];
  assign s1_axis_tuser  = source_header[1];
  assign s1_axis_tlast  = source_last[1];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_data[lane]   = '0;
      source_valid[lane]  = 1'b0;
      source_header[lane] = 1'b0;
      source_last[lane]   = 1'b0;
    end
  end

  // Queues one tile; returns the tag of its beat at the given index
  function automatic int queue_tile(input int lane, input int marked_index, input longint earliest);
    beat_t beat;
    int    marked;
    tile_serial++;
    marked = -1;
    for (int index = 0; index < TILE_BEATS; index++) begin
      beat.data     = tile_word(tile_serial, index);
      beat.header   = index == 0;
      beat.last     = index == TILE_BEATS - 1;
      beat.earliest = earliest;
      beat.tag      = next_tag++;
      if (index == marked_index) begin
        marked = beat.tag;
      end
      if (lane == 0) begin
        pending_0.push_back(beat);
      end else begin
        pending_1.push_back(beat);
      end
    end
    return marked;
  endfunction

  // The head beat is offered from its earliest cycle and held until tready
  // is seen high in the same cycle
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

  int output_beats = 0;

  assign m_axis_tready = 1'b1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      output_beats++;
    end
  end

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------
  bit aborted = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_accepted(input int tag, input string what, output bit good);
    int waited;
    waited = 0;
    good = 1;
    while (!accepted_at.exists(tag)) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        judge(LINEUP, 0, $sformatf("%s: beat not accepted in %0d cycles", what, WAIT_LIMIT));
        good = 0;
        return;
      end
    end
  endtask

  task automatic wait_output(input int beats, input string what, output bit good);
    int waited;
    waited = 0;
    good = 1;
    while (output_beats < beats) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        judge(LINEUP, 0, $sformatf("%s: %0d of %0d output beats in %0d cycles", what, output_beats, beats,
                                   WAIT_LIMIT));
        good = 0;
        return;
      end
    end
  endtask

  task automatic strobe(input bit start, input bit hand);
    @(negedge core_clk);
    frame_start = start;
    handoff     = hand;
    @(negedge core_clk);
    frame_start = 1'b0;
    handoff     = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    u_apb.access(1, address, data, 4'hF, 0, read_data, error, done);
    judge(LINEUP, done && !error,
          $sformatf("APB write of 0x%03h ended with done %0b pslverr %0b", address, done, error));
  endtask

  // Core reset of twice the minimum length in functional mode, then the
  // wait of the core-ready level before the first access
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n  = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    pending_0.delete();
    pending_1.delete();
    repeat (2 * CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (READY_PCLK) @(posedge pclk);
    @(negedge core_clk);
    accepted_at.delete();
    output_beats = 0;
  endtask

  // A frame start once the marked beats of the frame's tiles (-1 for a
  // lane that does not run) have been accepted, and with wait set, its
  // last output beat
  int frames = 0;

  task automatic run_frame(input int tag_0, input int tag_1, input bit wait_frame, input string what,
                           output bit good);
    good = 1;
    if (tag_0 >= 0) begin
      wait_accepted(tag_0, what, good);
    end
    if (good && tag_1 >= 0) begin
      wait_accepted(tag_1, what, good);
    end
    if (!good) begin
      return;
    end
    wait_cycles(TILE_READY_CYCLES + 4);
    strobe(1, 0);
    frames++;
    if (wait_frame) begin
      wait_output(frames * OUTPUT_TILE_BEATS, what, good);
    end
  endtask

  // Three tiles in each lane and a handoff that runs lane 1. With a frame,
  // the first frame start follows, a fade that reads both lanes while
  // their third tiles are written.
  task automatic start_traffic(input bit with_frame, output bit good);
    int first [LANES];
    good = 1;
    core_reset();
    frames = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = queue_tile(lane, TILE_BEATS - 1, 0);
      void'(queue_tile(lane, 0, 0));
      void'(queue_tile(lane, 0, 0));
    end
    strobe(0, 1);
    if (with_frame) begin
      run_frame(first[0], first[1], 0, "first frame", good);
    end
  endtask

  // Returns 0.1 ns after the first rising edge after which the bank's
  // chip-enable flop is set for an access of the given kind
  task automatic wait_pending(input int bank, input bit write, output bit found);
    found = 0;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      @(posedge core_clk);
      #0.1;
      if (bank_enable[bank] === 1'b1 && bank_write_enable[bank] === write) begin
        found = 1;
        return;
      end
    end
  endtask

  // Called after the falling edge: the access that was pending before the
  // last rising edge took that edge with its pins, a read returned the
  // stored word and a write stored its data
  task automatic check_access(input int bank, input int rule, input bit write, input logic [7:0] address,
                              input string what);
    bit good;
    good = bank_edge_time[bank] == core_edge_time && edge_ce[bank] === 1'b1 && edge_we[bank] === write
        && edge_address[bank] === address;
    if (!good) begin
      judge(rule, 0, $sformatf("%s: %s pending at %s address %h did not take the edge (last edge at %0.3f ns with ce_in %b we_in %b addr_in %h)",
                               what, write ? "write" : "read", bank_name(bank), address, bank_edge_time[bank],
                               edge_ce[bank], edge_we[bank], edge_address[bank]));
      return;
    end
    if (write) begin
      judge(rule, stored_word[bank] === edge_write_data[bank],
            $sformatf("%s: %s stores %h after the write of %h", what, bank_name(bank), stored_word[bank],
                      edge_write_data[bank]));
    end else begin
      judge(rule, !$isunknown(macro_read_data[bank]) && macro_read_data[bank] === edge_word[bank],
            $sformatf("%s: %s returned %h, the stored word is %h", what, bank_name(bank), macro_read_data[bank],
                      edge_word[bank]));
    end
  endtask

  // ----------------------------------------------------------------------
  // Run 1: scan shift starting on a pending access
  // ----------------------------------------------------------------------
  // For every bank and both kinds of access, scan_en rises with test_mode
  // in a cycle whose edge has the access pending, for SHIFT_CYCLES edges.
  // Even windows switch while the clocks are high and odd ones while they
  // are low. Each window starts from a core reset, because a shift opens
  // the gates of every held word and parameter.
  task automatic run_shift_on_access();
    int         cases [BANKS][2];
    int         index;
    bit         good;
    bit         found;
    bit         write;
    logic [7:0] address;
    string      what;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int kind = 0; kind < 2; kind++) begin
        cases[bank][kind] = add_case($sformatf("shift starts on a %s pending at %s", kind ? "write" : "read",
                                               bank_name(bank)));
      end
    end

    index = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 1;
        what  = case_name[cases[bank][kind]];
        start_traffic(!write, good);
        if (!good) begin
          return;
        end
        wait_pending(bank, write, found);
        if (!found) begin
          judge(LINEUP, 0, $sformatf("%s: no such access in %0d cycles", what, WAIT_LIMIT));
          index++;
          continue;
        end
        address = pin_address[bank];
        if (index % 2 == 1) begin
          @(negedge core_clk);
          #0.1;
        end
        test_mode = 1'b1;
        scan_en   = 1'b1;

        // First shift edge
        @(posedge core_clk);
        @(negedge core_clk);
        #0.1;
        if (sampled_scan_en === 1'b1 && sampled_enable[bank] === 1'b1) begin
          reach(cases[bank][kind]);
        end
        check_access(bank, SHIFT_ACCESS, write, address, what);

        repeat (SHIFT_CYCLES - 1) @(posedge core_clk);
        if (index % 2 == 1) begin
          @(negedge core_clk);
        end
        #0.1;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        repeat (AFTER_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        index++;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run 2: capture with test_mode high outside reset
  // ----------------------------------------------------------------------
  // test_mode rises after the reset and stays high over a frame that reads
  // both lanes while their third tiles are written, then over pairs of
  // three shift and two capture cycles in the next frame
  task automatic run_capture_in_test_mode();
    int cases [BANKS][3];
    int pairs_case;
    int first [LANES];
    int second [LANES];
    bit good;

    for (int bank = 0; bank < BANKS; bank++) begin
      cases[bank][0] = add_case($sformatf("capture with a read pending at %s", bank_name(bank)));
      cases[bank][1] = add_case($sformatf("capture with a write pending at %s", bank_name(bank)));
      cases[bank][2] = add_case($sformatf("capture with %s idle", bank_name(bank)));
    end
    pairs_case = add_case($sformatf("%0d shift and capture pairs", CAPTURE_PAIRS));

    core_reset();
    frames = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane]  = queue_tile(lane, TILE_BEATS - 1, 0);
      second[lane] = queue_tile(lane, TILE_BEATS - 1, 0);
      void'(queue_tile(lane, 0, 0));
    end
    strobe(0, 1);
    wait_accepted(second[0], "lane 0 second tile", good);
    if (good) begin
      wait_accepted(second[1], "lane 1 second tile", good);
    end
    if (!good) begin
      return;
    end
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b1;
    run_frame(first[0], first[1], 1, "first frame in test mode", good);
    if (!good) begin
      return;
    end

    run_frame(second[0], second[1], 0, "second frame in test mode", good);
    if (good) begin
      wait_output(OUTPUT_TILE_BEATS + 200, "second frame in test mode", good);
    end
    if (!good) begin
      return;
    end
    for (int pair = 0; pair < CAPTURE_PAIRS; pair++) begin
      @(negedge core_clk);
      #0.1;
      scan_en = 1'b1;
      repeat (3) @(posedge core_clk);
      #0.1;
      scan_en = 1'b0;
      repeat (2) @(posedge core_clk);
    end
    reach(pairs_case);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b0;
    wait_cycles(8);

    for (int bank = 0; bank < BANKS; bank++) begin
      if (capture_reads[bank] > 0) begin
        reach(cases[bank][0]);
      end
      if (capture_writes[bank] > 0) begin
        reach(cases[bank][1]);
      end
      if (capture_idle[bank] > 0) begin
        reach(cases[bank][2]);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run 3: lane 1 stopping on an access
  // ----------------------------------------------------------------------
  // Called 0.1 ns after the rising edge after which lane 1's lane_run reads
  // 0. The access pending then takes the next edge, at which the lane clock
  // still rises and clears every chip-enable flop, and no bank of the lane
  // is enabled or clocked again while the lane stays stopped.
  task automatic check_stop(input string what);
    logic [BANKS_PER_LANE-1:0] pending;
    logic [BANKS_PER_LANE-1:0] pending_write;
    logic [7:0]                address [BANKS_PER_LANE];
    longint                    edges [BANKS_PER_LANE];

    for (int slot = 0; slot < BANKS_PER_LANE; slot++) begin
      pending[slot]       = bank_enable[BANKS_PER_LANE + slot];
      pending_write[slot] = bank_write_enable[BANKS_PER_LANE + slot];
      address[slot]       = pin_address[BANKS_PER_LANE + slot];
    end

    // First edge after the fall
    @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    judge(STOP_LANE_CLOCK, lane_edge_time[1] == core_edge_time,
          $sformatf("%s: lane 1 clock did not rise at the first edge after lane_run fell", what));
    for (int slot = 0; slot < BANKS_PER_LANE; slot++) begin
      if (pending[slot] === 1'b1) begin
        check_access(BANKS_PER_LANE + slot, STOP_ACCESS, pending_write[slot], address[slot], what);
      end
      edges[slot] = bank_edges[BANKS_PER_LANE + slot];
    end

    // Stopped lane
    for (int count = 1; count < STOP_CYCLES; count++) begin
      judge(STOP_ENABLE, bank_enable[BANKS-1:BANKS_PER_LANE] === '0,
            $sformatf("%s: lane 1 chip-enable flops %b %0d edges after the stop", what,
                      bank_enable[BANKS-1:BANKS_PER_LANE], count));
      @(posedge core_clk);
      @(negedge core_clk);
      #0.1;
      for (int slot = 0; slot < BANKS_PER_LANE; slot++) begin
        judge(STOP_EDGES, bank_edges[BANKS_PER_LANE + slot] == edges[slot],
              $sformatf("%s: %s clocked %0d edges after the stop", what, bank_name(BANKS_PER_LANE + slot),
                        count + 1));
        edges[slot] = bank_edges[BANKS_PER_LANE + slot];
      end
    end
  endtask

  // Lane 1 is stopped by the sequencer at the frame start that ends a
  // fade back to the wide lane, while its next tile is being written.
  // With ALPHA_STEP 256 the frames are a fade to tele, tele alone, a
  // handoff and a fade back to wide. The stopping frame start follows
  // once the given beat of lane 1's next tile has been accepted.
  task automatic stop_by_sequencer(input bit chroma, input int beat, output bit reached);
    int     wide;
    int     wide_next;
    int     tele;
    int     tele_next;
    int     marked;
    bit     good;
    longint start_cycle;
    string  what;

    reached = 0;
    what = $sformatf("lane 1 stopped by a frame start with beat %0d of its tile accepted", beat);
    core_reset();
    frames = 0;
    apb_write(ALPHA_STEP_ADDRESS, 32'h100);
    apb_write(COMMIT_ADDRESS, 32'h1);

    // Fade to tele, tele alone
    wide = queue_tile(0, TILE_BEATS - 1, 0);
    strobe(0, 1);
    tele      = queue_tile(1, TILE_BEATS - 1, 0);
    tele_next = queue_tile(1, TILE_BEATS - 1, 0);
    run_frame(wide, tele, 1, $sformatf("%s, fade to tele", what), good);
    if (good) begin
      run_frame(-1, tele_next, 1, $sformatf("%s, tele alone", what), good);
    end
    if (!good) begin
      return;
    end

    // Fade back to wide, with lane 0's tile of the stopping frame
    strobe(0, 1);
    wide      = queue_tile(0, TILE_BEATS - 1, 0);
    wide_next = queue_tile(0, TILE_BEATS - 1, 0);
    tele      = queue_tile(1, TILE_BEATS - 1, 0);
    run_frame(wide, tele, 1, $sformatf("%s, fade to wide", what), good);
    if (good) begin
      wait_accepted(wide_next, what, good);
    end
    if (!good) begin
      return;
    end

    // Lane 1's next tile and the stopping frame start
    marked = queue_tile(1, beat, 0);
    wait_accepted(marked, what, good);
    if (!good) begin
      return;
    end
    strobe(1, 0);
    start_cycle = cycle;
    for (int waited = 0; waited < WAIT_LIMIT && lane_run[1] !== 1'b0; waited++) begin
      @(posedge core_clk);
      #0.1;
    end
    if (lane_run[1] !== 1'b0) begin
      judge(LINEUP, 0, $sformatf("%s: lane 1 did not stop", what));
      return;
    end
    $display("- %s: lane_run falls %0d cycles after the frame start, chip-enable flops %b, write-enable flops %b",
             what, cycle - start_cycle, bank_enable[BANKS-1:BANKS_PER_LANE],
             bank_write_enable[BANKS-1:BANKS_PER_LANE]);
    if (chroma) begin
      reached = bank_enable[BANKS-1] === 1'b1 && bank_write_enable[BANKS-1] === 1'b1;
    end else begin
      reached = (bank_enable[BANKS_PER_LANE +: 4] & bank_write_enable[BANKS_PER_LANE +: 4]) != 4'b0000;
    end
    check_stop(what);
  endtask

  // Lane 1's lane_run is forced low at the lane's input during a fade, in
  // a cycle whose edge has a read pending. The sequencer stops a lane only
  // after the last position of a frame has drained, so no read is pending
  // at its own stops.
  task automatic stop_on_read(input bit chroma, output bit reached);
    bit    good;
    bit    found;
    string what;

    reached = 0;
    what = $sformatf("lane 1 lane_run forced low with a %s read pending", chroma ? "chroma" : "luma");
    start_traffic(1, good);
    if (!good) begin
      return;
    end
    found = 0;
    for (int waited = 0; waited < WAIT_LIMIT && !found; waited++) begin
      @(posedge core_clk);
      #0.1;
      if (chroma) begin
        found = bank_enable[BANKS-1] === 1'b1 && bank_write_enable[BANKS-1] === 1'b0;
      end else begin
        found = (bank_enable[BANKS_PER_LANE +: 4] & ~bank_write_enable[BANKS_PER_LANE +: 4]) != 4'b0000;
      end
    end
    if (!found) begin
      judge(LINEUP, 0, $sformatf("%s: no such read in %0d cycles", what, WAIT_LIMIT));
      return;
    end
    force dut.u_lane_1.lane_run = 1'b0;
    $display("- %s in cycle %0d, chip-enable flops %b, write-enable flops %b", what, cycle,
             bank_enable[BANKS-1:BANKS_PER_LANE], bank_write_enable[BANKS-1:BANKS_PER_LANE]);
    reached = 1;
    check_stop(what);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    release dut.u_lane_1.lane_run;
  endtask

  task automatic run_lane_1_stop();
    int cases [4];
    bit reached;

    cases[0] = add_case("lane 1 stopped by the sequencer with a luma write pending");
    cases[1] = add_case("lane 1 stopped by the sequencer with a chroma write pending");
    cases[2] = add_case("lane 1 lane_run forced low with a luma read pending");
    cases[3] = add_case("lane 1 lane_run forced low with a chroma read pending");

    // A stop that finds no write of the kind is tried again one beat later
    for (int chroma = 0; chroma < 2; chroma++) begin
      for (int attempt = 0; attempt < STOP_ATTEMPTS; attempt++) begin
        stop_by_sequencer(chroma == 1, (chroma ? STOP_CHROMA_BEAT : STOP_LUMA_BEAT) + attempt, reached);
        if (reached) begin
          reach(cases[chroma]);
          break;
        end
        $display("- attempt %0d found no %s write pending", attempt, chroma ? "chroma" : "luma");
      end
    end

    for (int chroma = 0; chroma < 2; chroma++) begin
      stop_on_read(chroma == 1, reached);
      if (reached) begin
        reach(cases[2 + chroma]);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Run 4: reads of held bank outputs
  // ----------------------------------------------------------------------
  // Fades at alpha 64, 128 and 192 read both lanes while the next tiles
  // are written, with the bank outputs poisoned outside the cycle after
  // each read
  task automatic run_held_read_data();
    int cases [BANKS];
    int tags [LANES][3];
    bit good;

    for (int bank = 0; bank < BANKS; bank++) begin
      cases[bank] = add_case($sformatf("reads, takes and held cycles of %s", bank_name(bank)));
    end

    judge_takes = 1;
    poisoning   = 1;
    core_reset();
    frames = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tile = 0; tile < 3; tile++) begin
        tags[lane][tile] = queue_tile(lane, TILE_BEATS - 1, 0);
      end
      void'(queue_tile(lane, 0, 0));
    end
    strobe(0, 1);
    for (int frame = 0; frame < 3; frame++) begin
      run_frame(tags[0][frame], tags[1][frame], 1, $sformatf("frame %0d", frame), good);
      if (!good) begin
        return;
      end
    end
    wait_cycles(16);

    for (int bank = 0; bank < BANKS; bank++) begin
      $display("- %s: %0d reads, %0d writes, %0d takes, %0d cycles without a clock edge", bank_name(bank),
               read_edges[bank], write_edges[bank], takes[bank], held_cycles[bank]);
      if (read_edges[bank] > 0 && takes[bank] > 0 && held_cycles[bank] > 0) begin
        reach(cases[bank]);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------
  longint max_cycles = 400000;

  initial begin : watchdog
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cycle >= max_cycles);
    judge(LINEUP, 0, $sformatf("the run did not end within %0d cycles", max_cycles));
    aborted = 1;
    finish_run();
  end

  string run_name = "";

  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 16) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void finish_run();
    longint checks;
    longint failures;
    int     reached;
    checks   = 0;
    failures = 0;
    reached  = 0;
    for (int index = 0; index < case_name.size(); index++) begin
      if (case_reached[index]) begin
        reached++;
      end else begin
        $display("FAIL case: %s not reached", case_name[index]);
        failures++;
      end
    end
    for (int rule = 0; rule < RULES; rule++) begin
      if (passed[rule] > 0 || failed[rule] > 0) begin
        $display("CHECK %s %10d passed %6d failed", padded(rule_name(rule)), passed[rule], failed[rule]);
      end
      checks   += passed[rule] + failed[rule];
      failures += failed[rule];
    end
    failures += u_apb.errors;
    $display("SUMMARY %s: %0d checks, %0d failures, %0d of %0d cases reached, %0d cycles", run_name, checks,
             failures, reached, case_name.size(), cycle);
    if (failures == 0 && checks > 0 && case_name.size() > 0 && !aborted) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : main
    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    frame_start = 1'b0;
    handoff     = 1'b0;
    void'($value$plusargs("run=%s", run_name));
    $display("RUN %s", run_name);
    repeat (RESET_PCLK_CYCLES * 2) @(posedge pclk);
    presetn = 1'b1;

    case (run_name)
      "shift_on_access":      run_shift_on_access();
      "capture_in_test_mode": run_capture_in_test_mode();
      "lane_1_stop":          run_lane_1_stop();
      "held_read_data":       run_held_read_data();
      default:                judge(LINEUP, 0, $sformatf("no run named '%s'", run_name));
    endcase
    finish_run();
  end

endmodule
