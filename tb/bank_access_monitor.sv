// ----------------------------------------------------------------------
// bank_access_monitor.sv
// Access and clock edge counts of every SRAM bank
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bank_access_monitor #(
  parameter int LANES          = 2,
  parameter int BANKS_PER_LANE = 5
) (
  input logic                              core_clk,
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

  // +banks_gated arms the check of each bank's own clock gate
  bit banks_gated;

  initial begin
    banks_gated = $test$plusargs("banks_gated");
  end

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
  // Cycle counts
  // ----------------------------------------------------------------------

  // The enables are sampled at the rising edge of core_clk, before the
  // registers behind them update, so they are the values that the macro
  // takes at that edge. The edges of the gated clocks come later in the
  // same time step, so a cycle is closed at the falling edge.
  longint cycles = 0;
  longint scan_cycles = 0;
  longint accesses [BANKS][3][2];
  longint edges_closed [BANKS];
  longint edges_without_access [BANKS];
  longint accesses_without_edge [BANKS];
  longint extra_edges [BANKS];
  int     violations = 0;

  bit                 cycle_open = 0;
  logic [BANKS-1:0]   held_chip_enable;
  logic [BANKS-1:0]   held_write_enable;
  logic               held_scan_en;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      edges_closed[bank] = 0;
      edges_without_access[bank] = 0;
      accesses_without_edge[bank] = 0;
      extra_edges[bank] = 0;
      for (int kind = 0; kind < 3; kind++) begin
        accesses[bank][kind][0] = 0;
        accesses[bank][kind][1] = 0;
      end
    end
  end

  task automatic report(input string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("BANK_ACCESS ERROR %0.3f ns %s", core_edge_time, message);
    end
  endtask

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

    for (int bank = 0; bank < BANKS; bank++) begin
      lane_running = lane_edge_time[bank / BANKS_PER_LANE] == core_edge_time;
      kind = !held_chip_enable[bank] ? IDLE : held_write_enable[bank] ? WRITE : READ;
      accesses[bank][kind][lane_running]++;
      edges = bank_edges[bank] - edges_closed[bank];
      edges_closed[bank] = bank_edges[bank];

      // Gated banks: one edge in exactly the cycles with an access
      if (banks_gated && !held_scan_en) begin
        if (edges > 1) begin
          extra_edges[bank]++;
          report($sformatf("%s: %0d clock edges in one cycle", bank_name(bank), edges));
        end
        else if (edges == 1 && !held_chip_enable[bank]) begin
          edges_without_access[bank]++;
          report($sformatf("%s: clock edge without access", bank_name(bank)));
        end
        else if (edges == 0 && held_chip_enable[bank]) begin
          accesses_without_edge[bank]++;
          report($sformatf("%s: access without clock edge (%s)", bank_name(bank),
                           held_write_enable[bank] ? "write" : "read"));
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    close_cycle();
    core_edge_time = $realtime;
    held_chip_enable = bank_chip_enable;
    held_write_enable = bank_write_enable;
    held_scan_en = scan_en;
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
  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 24) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic longint total(input int bank, input int kind);
    return accesses[bank][kind][0] + accesses[bank][kind][1];
  endfunction

  final begin
    int     missing;
    longint accessed;
    close_cycle();
    missing = 0;

    $display("BANK_ACCESS WINDOW whole run, %0.3f ns to %0.3f ns, %0d core_clk cycles, %0d with scan_en high",
             0.0, $realtime, cycles, scan_cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("BANK_ACCESS LANE %0d lane_clk rising edges %0d", lane, lane_edges[lane]);
    end
    $display("BANK_ACCESS");
    $display("BANK_ACCESS %s %8s %17s %17s %17s %8s %9s",
             padded(""), "Total", "Reads", "Writes", "Idle", "Clock", "Accessed");
    $display("BANK_ACCESS %s %8s %8s %8s %8s %8s %8s %8s %8s %9s",
             padded("Bank"), "cycles", "open", "closed", "open", "closed", "open", "closed", "edges", "%");
    for (int bank = 0; bank < BANKS; bank++) begin
      accessed = total(bank, READ) + total(bank, WRITE);
      $display("BANK_ACCESS %s %8d %8d %8d %8d %8d %8d %8d %8d %9.2f",
               padded(bank_name(bank)), cycles,
               accesses[bank][READ][1], accesses[bank][READ][0],
               accesses[bank][WRITE][1], accesses[bank][WRITE][0],
               accesses[bank][IDLE][1], accesses[bank][IDLE][0],
               bank_edges[bank], cycles > 0 ? 100.0 * real'(accessed) / real'(cycles) : 0.0);
    end
    $display("BANK_ACCESS");

    // Counts that the workload cannot leave at zero, since both lanes
    // run and fill their banks during the handoff
    if (cycles == 0) begin
      $display("BANK_ACCESS ERROR no core_clk cycle was counted");
      missing++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_edges[lane] == 0) begin
        $display("BANK_ACCESS ERROR lane %0d: lane_clk never rose", lane);
        missing++;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (accesses[bank][READ][1] == 0) begin
        $display("BANK_ACCESS ERROR %s: no read", bank_name(bank));
        missing++;
      end
      if (accesses[bank][WRITE][1] == 0) begin
        $display("BANK_ACCESS ERROR %s: no write", bank_name(bank));
        missing++;
      end
      if (total(bank, IDLE) == 0) begin
        $display("BANK_ACCESS ERROR %s: no idle cycle", bank_name(bank));
        missing++;
      end
      if (bank_edges[bank] == 0) begin
        $display("BANK_ACCESS ERROR %s: no clock edge", bank_name(bank));
        missing++;
      end
      if (total(bank, READ) + total(bank, WRITE) + total(bank, IDLE) != cycles) begin
        $display("BANK_ACCESS ERROR %s: reads, writes and idle cycles do not add up to %0d", bank_name(bank), cycles);
        missing++;
      end
    end

    if (banks_gated) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (edges_without_access[bank] + accesses_without_edge[bank] + extra_edges[bank] > 0) begin
          $display("BANK_ACCESS GATED %s %0d edges without access, %0d accesses without edge, %0d cycles of several edges",
                   padded(bank_name(bank)), edges_without_access[bank], accesses_without_edge[bank], extra_edges[bank]);
        end
      end
      $display("BANK_ACCESS GATED check armed, %0d violations", violations);
    end
    else begin
      $display("BANK_ACCESS GATED check not armed");
    end

    if (missing == 0 && violations == 0) begin
      $display("BANK_ACCESS MONITOR PASS");
    end
    else begin
      $display("BANK_ACCESS MONITOR FAIL: %0d missing or inconsistent counts, %0d gating violations", missing, violations);
    end
  end

endmodule

// One monitor for the ten banks, on the macro pins themselves, so that a
// gate in the lane or in the SRAM wrapper is seen the same way
bind zcr bank_access_monitor u_bank_access_monitor (
  .core_clk          (core_clk),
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
