// ----------------------------------------------------------------------
// bank_access_monitor.sv
// Access counts and clock gate rules of every SRAM bank
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bank_access_monitor #(
  parameter int LANES          = 2,
  parameter int BANKS_PER_LANE = 5
) (
  input logic                              core_clk,
  input logic                              core_reset,
  input logic                              scan_en,
  input logic [LANES-1:0]                  lane_clk,
  input logic [LANES*BANKS_PER_LANE-1:0]   bank_clk,
  input logic [LANES*BANKS_PER_LANE-1:0]   bank_chip_enable,
  input logic [LANES*BANKS_PER_LANE-1:0]   bank_write_enable
);

  localparam int BANKS        = LANES * BANKS_PER_LANE;
  localparam int REPORT_LIMIT = 10;

  localparam int IDLE  = 0;
  localparam int READ  = 1;
  localparam int WRITE = 2;

  // Rules
  localparam int EDGE_WITHOUT_ACCESS = 0;
  localparam int ACCESS_WITHOUT_EDGE = 1;
  localparam int SEVERAL_EDGES       = 2;
  localparam int EDGE_IN_RESET       = 3;
  localparam int ENABLE_IN_RESET     = 4;
  localparam int SHIFT_WITHOUT_EDGE  = 5;
  localparam int EDGE_LANE_STOPPED   = 6;
  localparam int ENABLE_LANE_STOPPED = 7;
  localparam int RULES               = 8;

  function automatic string rule_name(input int rule);
    case (rule)
      EDGE_WITHOUT_ACCESS: return "edge_without_access";
      ACCESS_WITHOUT_EDGE: return "access_without_edge";
      SEVERAL_EDGES:       return "several_edges";
      EDGE_IN_RESET:       return "edge_in_reset";
      ENABLE_IN_RESET:     return "enable_in_reset";
      SHIFT_WITHOUT_EDGE:  return "shift_without_edge";
      EDGE_LANE_STOPPED:   return "edge_lane_stopped";
      default:             return "enable_lane_stopped";
    endcase
  endfunction

  function automatic string bank_name(input int bank);
    int lane;
    int slot;
    lane = bank / BANKS_PER_LANE;
    slot = bank % BANKS_PER_LANE;
    if (slot == BANKS_PER_LANE - 1) begin
      return $sformatf("u_lane_%0d.u_chroma_bank", lane);
    end
    return $sformatf("u_lane_%0d.u_luma_bank_%0d", lane, slot);
  endfunction

  // ----------------------------------------------------------------------
  // Clock edges
  // ----------------------------------------------------------------------
  realtime core_edge_time = -1.0;
  realtime lane_edge_time [LANES];
  longint  lane_edges [LANES];
  longint  bank_edges [BANKS];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_edge_time[lane] = -1.0;
      lane_edges[lane] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_edges[bank] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      lane_edge_time[lane] = $realtime;
      lane_edges[lane]++;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @(posedge bank_clk[bank]) begin
      bank_edges[bank]++;
    end
  end

  // ----------------------------------------------------------------------
  // Cycle rules
  // ----------------------------------------------------------------------

  // The enables, the reset and scan_en are sampled at the rising edge of
  // core_clk, before the registers behind them update, so they are the
  // values that the gates and the macros take at that edge. The gated
  // clocks rise later in the same time step, so a cycle is closed at the
  // falling edge.
  longint cycles = 0;
  longint reset_cycles = 0;
  longint scan_cycles = 0;
  longint accesses [BANKS][3];
  longint edges_closed [BANKS];
  longint broken [BANKS][RULES];
  int     violations = 0;

  bit                 cycle_open = 0;
  logic [BANKS-1:0]   held_chip_enable;
  logic [BANKS-1:0]   held_write_enable;
  logic               held_scan_en;
  logic               held_reset = 1'b0;
  logic               held_in_reset = 1'b0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      edges_closed[bank] = 0;
      for (int kind = 0; kind < 3; kind++) begin
        accesses[bank][kind] = 0;
      end
      for (int rule = 0; rule < RULES; rule++) begin
        broken[bank][rule] = 0;
      end
    end
  end

  task automatic report(input int bank, input int rule, input string message);
    broken[bank][rule]++;
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("BANK_ACCESS ERROR %0.3f ns %s: %s", core_edge_time, bank_name(bank), message);
    end
  endtask

  // In scan shift every gate is open. A cycle after an edge with the reset
  // asserted is in reset, where every chip enable has been cleared and every
  // gate is closed. Otherwise a bank rises exactly in the cycles with its
  // chip enable set. While its lane clock is stopped, a bank neither rises
  // nor has its chip enable set.
  task automatic close_cycle();
    bit     lane_running;
    int     kind;
    longint edges;
    if (!cycle_open) begin
      return;
    end
    cycle_open = 0;
    cycles++;
    if (held_scan_en) begin
      scan_cycles++;
    end
    if (held_in_reset) begin
      reset_cycles++;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      lane_running = lane_edge_time[bank / BANKS_PER_LANE] == core_edge_time;
      kind = !held_chip_enable[bank] ? IDLE : held_write_enable[bank] ? WRITE : READ;
      accesses[bank][kind]++;
      edges = bank_edges[bank] - edges_closed[bank];
      edges_closed[bank] = bank_edges[bank];

      if (edges > 1) begin
        report(bank, SEVERAL_EDGES, $sformatf("%0d clock edges in one cycle", edges));
      end
      else if (held_scan_en) begin
        if (edges == 0) begin
          report(bank, SHIFT_WITHOUT_EDGE, "no clock edge with scan_en high");
        end
      end
      else if (held_in_reset) begin
        if (held_chip_enable[bank]) begin
          report(bank, ENABLE_IN_RESET, "chip enable set in reset");
        end
        if (edges == 1) begin
          report(bank, EDGE_IN_RESET, "clock edge in reset");
        end
      end
      else if (!lane_running) begin
        if (edges == 1) begin
          report(bank, EDGE_LANE_STOPPED, "clock edge while lane_clk is stopped");
        end
        if (held_chip_enable[bank]) begin
          report(bank, ENABLE_LANE_STOPPED, "chip enable set while lane_clk is stopped");
        end
      end
      else if (edges == 1 && !held_chip_enable[bank]) begin
        report(bank, EDGE_WITHOUT_ACCESS, "clock edge without access");
      end
      else if (edges == 0 && held_chip_enable[bank]) begin
        report(bank, ACCESS_WITHOUT_EDGE,
               $sformatf("access without clock edge (%s)", held_write_enable[bank] ? "write" : "read"));
      end
    end
  endtask

  always @(posedge core_clk) begin
    close_cycle();
    core_edge_time = $realtime;
    held_chip_enable = bank_chip_enable;
    held_write_enable = bank_write_enable;
    held_scan_en = scan_en;
    held_in_reset = held_reset;
    held_reset = core_reset;
    cycle_open = 1;
  end

  always @(negedge core_clk) begin
    close_cycle();
  end

  // ----------------------------------------------------------------------
  // Table
  // ----------------------------------------------------------------------

  // A left-justified field followed by a number in one format misaligns
  // the number in Verilator, so names are padded apart
  function automatic string padded(input string text, input int width = 24);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  final begin
    int     missing;
    longint accessed;
    close_cycle();
    missing = 0;

    $display("BANK_ACCESS WINDOW whole run, %0.3f ns to %0.3f ns, %0d core_clk cycles, %0d in reset, %0d with scan_en high",
             0.0, $realtime, cycles, reset_cycles, scan_cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("BANK_ACCESS LANE %0d lane_clk rising edges %0d", lane, lane_edges[lane]);
    end
    $display("BANK_ACCESS");
    $display("BANK_ACCESS %s %8s %8s %8s %8s %8s %9s",
             padded("Bank"), "Cycles", "Reads", "Writes", "Idle", "Edges", "Accessed");
    for (int bank = 0; bank < BANKS; bank++) begin
      accessed = accesses[bank][READ] + accesses[bank][WRITE];
      $display("BANK_ACCESS %s %8d %8d %8d %8d %8d %8.2f%%",
               padded(bank_name(bank)), cycles, accesses[bank][READ], accesses[bank][WRITE],
               accesses[bank][IDLE], bank_edges[bank],
               cycles > 0 ? 100.0 * real'(accessed) / real'(cycles) : 0.0);
    end
    $display("BANK_ACCESS");

    // Counts that the workload cannot leave at zero, since both lanes
    // run and fill their banks during the handoff. Other runs may.
    if (cycles == 0) begin
      $display("BANK_ACCESS MISSING no core_clk cycle was counted");
      missing++;
    end
    if (reset_cycles == 0) begin
      $display("BANK_ACCESS MISSING no cycle in reset was counted");
      missing++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_edges[lane] == 0) begin
        $display("BANK_ACCESS MISSING lane %0d: lane_clk never rose", lane);
        missing++;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (accesses[bank][READ] == 0) begin
        $display("BANK_ACCESS MISSING %s: no read", bank_name(bank));
        missing++;
      end
      if (accesses[bank][WRITE] == 0) begin
        $display("BANK_ACCESS MISSING %s: no write", bank_name(bank));
        missing++;
      end
      if (accesses[bank][IDLE] == 0) begin
        $display("BANK_ACCESS MISSING %s: no idle cycle", bank_name(bank));
        missing++;
      end
      if (bank_edges[bank] == 0) begin
        $display("BANK_ACCESS MISSING %s: no clock edge", bank_name(bank));
        missing++;
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        if (broken[bank][rule] > 0) begin
          $display("BANK_ACCESS RULE %s %s %0d cycles", padded(bank_name(bank)), padded(rule_name(rule), 20),
                   broken[bank][rule]);
        end
      end
    end

    if (missing == 0) begin
      $display("BANK_ACCESS COUNTS PASS");
    end
    else begin
      $display("BANK_ACCESS COUNTS FAIL: %0d missing counts", missing);
    end
    if (violations == 0 && cycles > 0) begin
      $display("BANK_ACCESS RULES PASS in %0d bank cycles", cycles * BANKS);
    end
    else begin
      $display("BANK_ACCESS RULES FAIL: %0d violations in %0d bank cycles", violations, cycles * BANKS);
    end
  end

endmodule

// One monitor for the ten banks, on the macro pins themselves, so that a
// gate in the lane or in the SRAM wrapper is seen the same way
bind zcr bank_access_monitor u_bank_access_monitor (
  .core_clk          (core_clk),
  .core_reset        (rst),
  .scan_en           (scan_en),
  .lane_clk          ({u_lane_1.lane_clk, u_lane_0.lane_clk}),
  .bank_clk          ({u_lane_1.u_chroma_bank.u_macro.clk,
                       u_lane_1.u_luma_bank_3.u_macro.clk,
                       u_lane_1.u_luma_bank_2.u_macro.clk,
                       u_lane_1.u_luma_bank_1.u_macro.clk,
                       u_lane_1.u_luma_bank_0.u_macro.clk,
                       u_lane_0.u_chroma_bank.u_macro.clk,
                       u_lane_0.u_luma_bank_3.u_macro.clk,
                       u_lane_0.u_luma_bank_2.u_macro.clk,
                       u_lane_0.u_luma_bank_1.u_macro.clk,
                       u_lane_0.u_luma_bank_0.u_macro.clk}),
  .bank_chip_enable  ({u_lane_1.u_chroma_bank.u_macro.ce_in,
                       u_lane_1.u_luma_bank_3.u_macro.ce_in,
                       u_lane_1.u_luma_bank_2.u_macro.ce_in,
                       u_lane_1.u_luma_bank_1.u_macro.ce_in,
                       u_lane_1.u_luma_bank_0.u_macro.ce_in,
                       u_lane_0.u_chroma_bank.u_macro.ce_in,
                       u_lane_0.u_luma_bank_3.u_macro.ce_in,
                       u_lane_0.u_luma_bank_2.u_macro.ce_in,
                       u_lane_0.u_luma_bank_1.u_macro.ce_in,
                       u_lane_0.u_luma_bank_0.u_macro.ce_in}),
  .bank_write_enable ({u_lane_1.u_chroma_bank.u_macro.we_in,
                       u_lane_1.u_luma_bank_3.u_macro.we_in,
                       u_lane_1.u_luma_bank_2.u_macro.we_in,
                       u_lane_1.u_luma_bank_1.u_macro.we_in,
                       u_lane_1.u_luma_bank_0.u_macro.we_in,
                       u_lane_0.u_chroma_bank.u_macro.we_in,
                       u_lane_0.u_luma_bank_3.u_macro.we_in,
                       u_lane_0.u_luma_bank_2.u_macro.we_in,
                       u_lane_0.u_luma_bank_1.u_macro.we_in,
                       u_lane_0.u_luma_bank_0.u_macro.we_in})
);
