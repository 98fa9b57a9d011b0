// ----------------------------------------------------------------------
// position_rules_tb.sv
// Bench runs with the position rules on both lanes
// ----------------------------------------------------------------------

// The rules are those that the busy count proof assumes at each window
// reader's inputs. The bench itself stands unchanged and its verdict
// still closes every run.
module position_rules_tb;

  zcr_tb bench ();

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                 clk;
    logic                 rst;
    logic                 lane_run;
    logic                 position_valid;
    logic signed [29:0]   chroma_x;
    logic signed [29:0]   chroma_y;
    logic                 column_odd;
    logic                 row_even;
    logic                 tile_first;
    logic                 tile_last;
    logic                 next_read_buffer;
    logic [1:0][12:0]     header_x0;
    logic [1:0][12:0]     header_y0;
    logic [1:0][6:0]      header_width;
    logic [1:0][5:0]      header_height;
    logic                 accepted;
    logic [8:0]           broken;
    int                   positions;
    int                   breaks;

    if (lane == 0) begin : g_probe
      assign clk              = bench.dut.u_lane_0.u_window_reader.clk;
      assign rst              = bench.dut.u_lane_0.u_window_reader.rst;
      assign lane_run         = bench.dut.u_lane_0.u_window_reader.lane_run;
      assign position_valid   = bench.dut.u_lane_0.u_window_reader.position_valid;
      assign chroma_x         = bench.dut.u_lane_0.u_window_reader.chroma_x;
      assign chroma_y         = bench.dut.u_lane_0.u_window_reader.chroma_y;
      assign column_odd       = bench.dut.u_lane_0.u_window_reader.column_odd;
      assign row_even         = bench.dut.u_lane_0.u_window_reader.row_even;
      assign tile_first       = bench.dut.u_lane_0.u_window_reader.tile_first;
      assign tile_last        = bench.dut.u_lane_0.u_window_reader.tile_last;
      assign next_read_buffer = bench.dut.u_lane_0.u_window_reader.next_read_buffer;
      assign header_x0        = bench.dut.u_lane_0.u_window_reader.header_x0;
      assign header_y0        = bench.dut.u_lane_0.u_window_reader.header_y0;
      assign header_width     = bench.dut.u_lane_0.u_window_reader.header_width;
      assign header_height    = bench.dut.u_lane_0.u_window_reader.header_height;
    end else begin : g_probe
      assign clk              = bench.dut.u_lane_1.u_window_reader.clk;
      assign rst              = bench.dut.u_lane_1.u_window_reader.rst;
      assign lane_run         = bench.dut.u_lane_1.u_window_reader.lane_run;
      assign position_valid   = bench.dut.u_lane_1.u_window_reader.position_valid;
      assign chroma_x         = bench.dut.u_lane_1.u_window_reader.chroma_x;
      assign chroma_y         = bench.dut.u_lane_1.u_window_reader.chroma_y;
      assign column_odd       = bench.dut.u_lane_1.u_window_reader.column_odd;
      assign row_even         = bench.dut.u_lane_1.u_window_reader.row_even;
      assign tile_first       = bench.dut.u_lane_1.u_window_reader.tile_first;
      assign tile_last        = bench.dut.u_lane_1.u_window_reader.tile_last;
      assign next_read_buffer = bench.dut.u_lane_1.u_window_reader.next_read_buffer;
      assign header_x0        = bench.dut.u_lane_1.u_window_reader.header_x0;
      assign header_y0        = bench.dut.u_lane_1.u_window_reader.header_y0;
      assign header_width     = bench.dut.u_lane_1.u_window_reader.header_width;
      assign header_height    = bench.dut.u_lane_1.u_window_reader.header_height;
    end

    position_rules u_rules (
      .clk              (clk),
      .rst              (rst),
      .lane_run         (lane_run),
      .y_step_free      (1'b0),
      .position_valid   (position_valid),
      .chroma_x         (chroma_x),
      .chroma_y         (chroma_y),
      .column_odd       (column_odd),
      .row_even         (row_even),
      .tile_first       (tile_first),
      .tile_last        (tile_last),
      .next_read_buffer (next_read_buffer),
      .header_x0        (header_x0),
      .header_y0        (header_y0),
      .header_width     (header_width),
      .header_height    (header_height),
      .accepted         (accepted),
      .broken           (broken)
    );

    initial begin
      positions = 0;
      breaks    = 0;
    end

    // Rules are sampled before the edge, as the reader sees its inputs
    always @(posedge clk) begin
      if (accepted) begin
        positions++;
      end
      if (broken != '0) begin
        breaks++;
        $error("lane %0d: position %0d breaks rules %b", lane, positions, broken);
      end
    end

    final begin
      $display("POSITION RULES lane %0d: %0d positions, %0d broken", lane, positions, breaks);
    end
  end

endmodule
