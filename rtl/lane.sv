// ----------------------------------------------------------------------
// lane.sv
// One camera lane with its banks and gate
// ----------------------------------------------------------------------

module lane
  import zcr_pkg::*;
#(
  parameter int LUMA_TAPS = LUMA_TAPS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pending,
  input  logic         scan_en,
  input  logic         lane_run,

  // Source beats, registered at the port
  input  logic [127:0] source_data,
  input  logic         source_valid,
  input  logic         source_header,
  input  logic         source_last,
  output logic         source_ready,

  // Issue bus, cycle t
  input  logic         issue_valid,
  input  logic [12:0]  issue_u,
  input  logic [11:0]  issue_v,
  input  logic         issue_tile_first,
  input  logic         issue_tile_last,
  input  logic         issue_row_first,

  // Register bus, this lane's registers
  input  logic         reg_write,
  input  logic [3:0]   reg_index,
  input  logic [25:0]  reg_data,

  // Sequencer
  output logic         tile_available,
  output logic         framing_error,

  // Results, cycle t+22
  output logic [9:0]   lane_luma,
  output logic [9:0]   lane_chroma
);

  if (LUMA_TAPS < LUMA_TAPS_MIN || LUMA_TAPS > LUMA_TAPS_MAX) begin : g_luma_taps_check
    $error("LUMA_TAPS must be 2, 3 or 4");
  end

  // ----------------------------------------------------------------------
  // Lane clock gate
  // ----------------------------------------------------------------------
  logic run_delayed_1;
  logic run_delayed_2;
  logic lane_clk;

  // The gate stays open two edges after lane_run falls, so the units see
  // the fall and clear their buffers; reset holds it open as well
  always_ff @(posedge clk) begin
    run_delayed_1 <= lane_run || rst;
    run_delayed_2 <= run_delayed_1;
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_run || run_delayed_1 || run_delayed_2 || rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ----------------------------------------------------------------------
  // Source ready, on the ungated clock
  // ----------------------------------------------------------------------
  // Low from the edge at which the internal reset asserts, so that no beat
  // completes at an edge where the port registers are held in reset
  logic writer_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_ready <= 1'b0;
    end else begin
      source_ready <= lane_run && writer_ready && !rst_pending;
    end
  end

  // ----------------------------------------------------------------------
  // Active parameters
  // ----------------------------------------------------------------------
  logic        parameter_write;
  logic [3:0]  parameter_index;
  logic [25:0] parameter_data;
  logic [25:0] active [LANE_REGISTERS];

  // Register bus stage of this lane
  always_ff @(posedge clk) begin
    if (rst) begin
      parameter_write <= 1'b0;
    end else begin
      parameter_write <= reg_write;
    end
  end

  always_ff @(posedge clk) begin
    parameter_index <= reg_index;
    parameter_data  <= reg_data;
  end

  // Ungated core clock, so a gated lane still takes the frame-start copy
  for (genvar index = 0; index < LANE_REGISTERS; index++) begin : g_parameter
    localparam int          WIDTH      = lane_register_width(4'(index));
    localparam logic [25:0] RESET_BITS = lane_register_reset(4'(index));

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (parameter_write && (parameter_index == 4'(index)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= RESET_BITS[WIDTH-1:0];
      end else begin
        value <= parameter_data[WIDTH-1:0];
      end
    end

    assign active[index] = 26'(value);
  end

  // ----------------------------------------------------------------------
  // Coordinate generator, t to t+9
  // ----------------------------------------------------------------------
  logic               position_valid;
  logic signed [29:0] source_x;
  logic signed [29:0] source_y;
  logic signed [29:0] chroma_x;
  logic signed [29:0] chroma_y;
  logic [15:0]        r2n;
  logic [15:0]        r4;
  logic               column_odd;
  logic               row_even;
  logic               tile_first;
  logic               tile_last;

  coordinate_generator u_coordinate_generator (
    .clk              (lane_clk),
    .rst              (rst),
    .issue_valid      (issue_valid),
    .issue_u          (issue_u),
    .issue_v          (issue_v),
    .issue_tile_first (issue_tile_first),
    .issue_tile_last  (issue_tile_last),
    .issue_row_first  (issue_row_first),
    .a00              (active[REG_A00][14:0]),
    .a01              (active[REG_A01][14:0]),
    .a10              (active[REG_A10][14:0]),
    .a11              (active[REG_A11][14:0]),
    .tx               (active[REG_TX]),
    .ty               (active[REG_TY]),
    .cx               (active[REG_CX]),
    .cy               (active[REG_CY]),
    .k1               (active[REG_K1][15:0]),
    .k2               (active[REG_K2][15:0]),
    .rshift           (active[REG_RSHIFT][4:0]),
    .position_valid   (position_valid),
    .source_x         (source_x),
    .source_y         (source_y),
    .chroma_x         (chroma_x),
    .chroma_y         (chroma_y),
    .r2n              (r2n),
    .r4               (r4),
    .chroma_r2n       (),
    .chroma_r4        (),
    .column_odd       (column_odd),
    .row_even         (row_even),
    .tile_first       (tile_first),
    .tile_last        (tile_last)
  );

  // ----------------------------------------------------------------------
  // Tile writer
  // ----------------------------------------------------------------------
  logic                read_start;
  logic                read_release;
  logic                read_release_buffer;
  logic                next_read_buffer;
  logic [1:0][12:0]    header_x0;
  logic [1:0][12:0]    header_y0;
  logic [1:0][6:0]     header_width;
  logic [1:0][5:0]     header_height;
  logic                luma_write_valid;
  logic [1:0]          luma_write_bank;
  logic [7:0]          luma_write_address;
  logic                luma_write_grant;
  logic [109:0]        luma_write_data;
  logic                chroma_write_valid;
  logic [7:0]          chroma_write_address;
  logic                chroma_write_grant;
  logic [119:0]        chroma_write_data;

  tile_writer u_tile_writer (
    .clk                  (lane_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .lane_run             (lane_run),
    .s_tdata              (source_data),
    .s_tvalid             (source_valid),
    .s_tuser              (source_header),
    .s_tlast              (source_last),
    .writer_ready         (writer_ready),
    .tile_available       (tile_available),
    .framing_error        (framing_error),
    .read_start           (read_start),
    .read_release         (read_release),
    .read_release_buffer  (read_release_buffer),
    .next_read_buffer     (next_read_buffer),
    .header_x0            (header_x0),
    .header_y0            (header_y0),
    .header_width         (header_width),
    .header_height        (header_height),
    .luma_write_valid     (luma_write_valid),
    .luma_write_bank      (luma_write_bank),
    .luma_write_address   (luma_write_address),
    .luma_write_grant     (luma_write_grant),
    .luma_write_data      (luma_write_data),
    .chroma_write_valid   (chroma_write_valid),
    .chroma_write_address (chroma_write_address),
    .chroma_write_grant   (chroma_write_grant),
    .chroma_write_data    (chroma_write_data)
  );

  // ----------------------------------------------------------------------
  // Window reader and banks
  // ----------------------------------------------------------------------
  logic [3:0]                     luma_bank_chip_enable;
  logic [3:0]                     luma_bank_write_enable;
  logic [3:0][7:0]                luma_bank_address;
  logic [127:0]                   luma_bank_write_data;
  logic [3:0][127:0]              luma_bank_read_data;
  logic                           chroma_bank_chip_enable;
  logic                           chroma_bank_write_enable;
  logic [7:0]                     chroma_bank_address;
  logic [127:0]                   chroma_bank_write_data;
  logic [127:0]                   chroma_bank_read_data;
  logic [3:0]                     luma_bank_clk;
  logic                           chroma_bank_clk;
  logic                           window_valid;
  logic [3:0][LUMA_TAPS-1:0][9:0] window_pixels;
  logic [1:0]                     window_row_base;
  logic [4:0]                     phase_x;
  logic [4:0]                     phase_y;
  logic                           chroma_valid;
  logic [1:0][1:0][9:0]           chroma_pixels;
  logic [4:0]                     chroma_phase_x;
  logic [4:0]                     chroma_phase_y;

  window_reader #(
    .LUMA_TAPS (LUMA_TAPS)
  ) u_window_reader (
    .clk                      (lane_clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .lane_run                 (lane_run),
    .position_valid           (position_valid),
    .source_x                 (source_x),
    .source_y                 (source_y),
    .chroma_x                 (chroma_x),
    .chroma_y                 (chroma_y),
    .column_odd               (column_odd),
    .row_even                 (row_even),
    .tile_first               (tile_first),
    .tile_last                (tile_last),
    .next_read_buffer         (next_read_buffer),
    .header_x0                (header_x0),
    .header_y0                (header_y0),
    .header_width             (header_width),
    .header_height            (header_height),
    .read_start               (read_start),
    .read_release             (read_release),
    .read_release_buffer      (read_release_buffer),
    .luma_write_valid         (luma_write_valid),
    .luma_write_bank          (luma_write_bank),
    .luma_write_address       (luma_write_address),
    .luma_write_grant         (luma_write_grant),
    .luma_write_data          (luma_write_data),
    .chroma_write_valid       (chroma_write_valid),
    .chroma_write_address     (chroma_write_address),
    .chroma_write_grant       (chroma_write_grant),
    .chroma_write_data        (chroma_write_data),
    .luma_bank_chip_enable    (luma_bank_chip_enable),
    .luma_bank_write_enable   (luma_bank_write_enable),
    .luma_bank_address        (luma_bank_address),
    .luma_bank_write_data     (luma_bank_write_data),
    .luma_bank_read_data      (luma_bank_read_data),
    .chroma_bank_chip_enable  (chroma_bank_chip_enable),
    .chroma_bank_write_enable (chroma_bank_write_enable),
    .chroma_bank_address      (chroma_bank_address),
    .chroma_bank_write_data   (chroma_bank_write_data),
    .chroma_bank_read_data    (chroma_bank_read_data),
    .window_valid             (window_valid),
    .window_pixels            (window_pixels),
    .window_row_base          (window_row_base),
    .phase_x                  (phase_x),
    .phase_y                  (phase_y),
    .chroma_valid             (chroma_valid),
    .chroma_pixels            (chroma_pixels),
    .chroma_phase_x           (chroma_phase_x),
    .chroma_phase_y           (chroma_phase_y)
  );

  // Bank clock gates
  // A bank is clocked only in the cycles in which its chip enable is
  // set, since the macro draws its clock-pin energy on every edge.
  for (genvar bank = 0; bank < 4; bank++) begin : g_luma_bank_gate
    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (luma_bank_chip_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (luma_bank_clk[bank])
    );
  end

  clock_gate u_chroma_bank_gate (
    .clk         (lane_clk),
    .enable      (chroma_bank_chip_enable),
    .test_enable (scan_en),
    .gated_clk   (chroma_bank_clk)
  );

  sram_256x128 u_luma_bank_0 (
    .clk          (luma_bank_clk[0]),
    .chip_enable  (luma_bank_chip_enable[0]),
    .write_enable (luma_bank_write_enable[0]),
    .address      (luma_bank_address[0]),
    .write_data   (luma_bank_write_data),
    .read_data    (luma_bank_read_data[0])
  );

  sram_256x128 u_luma_bank_1 (
    .clk          (luma_bank_clk[1]),
    .chip_enable  (luma_bank_chip_enable[1]),
    .write_enable (luma_bank_write_enable[1]),
    .address      (luma_bank_address[1]),
    .write_data   (luma_bank_write_data),
    .read_data    (luma_bank_read_data[1])
  );

  sram_256x128 u_luma_bank_2 (
    .clk          (luma_bank_clk[2]),
    .chip_enable  (luma_bank_chip_enable[2]),
    .write_enable (luma_bank_write_enable[2]),
    .address      (luma_bank_address[2]),
    .write_data   (luma_bank_write_data),
    .read_data    (luma_bank_read_data[2])
  );

  sram_256x128 u_luma_bank_3 (
    .clk          (luma_bank_clk[3]),
    .chip_enable  (luma_bank_chip_enable[3]),
    .write_enable (luma_bank_write_enable[3]),
    .address      (luma_bank_address[3]),
    .write_data   (luma_bank_write_data),
    .read_data    (luma_bank_read_data[3])
  );

  sram_256x128 u_chroma_bank (
    .clk          (chroma_bank_clk),
    .chip_enable  (chroma_bank_chip_enable),
    .write_enable (chroma_bank_write_enable),
    .address      (chroma_bank_address),
    .write_data   (chroma_bank_write_data),
    .read_data    (chroma_bank_read_data)
  );

  // ----------------------------------------------------------------------
  // Filters, t+13 and t+16 to t+19
  // ----------------------------------------------------------------------
  logic [9:0] luma;
  logic [9:0] chroma;

  luma_filter #(
    .LUMA_TAPS (LUMA_TAPS)
  ) u_luma_filter (
    .clk             (lane_clk),
    .window_valid    (window_valid),
    .window_pixels   (window_pixels),
    .window_row_base (window_row_base),
    .phase_x         (phase_x),
    .phase_y         (phase_y),
    .luma            (luma)
  );

  chroma_filter u_chroma_filter (
    .clk            (lane_clk),
    .chroma_valid   (chroma_valid),
    .chroma_pixels  (chroma_pixels),
    .chroma_phase_x (chroma_phase_x),
    .chroma_phase_y (chroma_phase_y),
    .chroma         (chroma)
  );

  // ----------------------------------------------------------------------
  // Radii from t+9 to t+19
  // ----------------------------------------------------------------------
  localparam int RADIUS_STAGES = STAGE_FILTER - STAGE_POSITION;

  logic [15:0]            r2n_pipe [1:RADIUS_STAGES];
  logic [15:0]            r4_pipe [1:RADIUS_STAGES];
  logic [RADIUS_STAGES:1] even_column_pipe;
  logic [15:0]            chroma_r2n_held;
  logic [15:0]            chroma_r4_held;
  logic [15:0]            chroma_r2n;
  logic [15:0]            chroma_r4;

  always_ff @(posedge lane_clk) begin
    r2n_pipe[1] <= r2n;
    r4_pipe[1]  <= r4;
    for (int stage = 2; stage <= RADIUS_STAGES; stage++) begin
      r2n_pipe[stage] <= r2n_pipe[stage-1];
      r4_pipe[stage]  <= r4_pipe[stage-1];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      even_column_pipe <= '0;
    end else begin
      even_column_pipe <= {even_column_pipe[RADIUS_STAGES-1:1], position_valid && !column_odd};
    end
  end

  // An odd column follows its even column in the issue order, so the
  // chroma radii are the even column's, held here instead of delayed
  always_ff @(posedge lane_clk) begin
    if (even_column_pipe[RADIUS_STAGES]) begin
      chroma_r2n_held <= r2n_pipe[RADIUS_STAGES];
      chroma_r4_held  <= r4_pipe[RADIUS_STAGES];
    end
  end

  assign chroma_r2n = even_column_pipe[RADIUS_STAGES] ? r2n_pipe[RADIUS_STAGES] : chroma_r2n_held;
  assign chroma_r4  = even_column_pipe[RADIUS_STAGES] ? r4_pipe[RADIUS_STAGES] : chroma_r4_held;

  // ----------------------------------------------------------------------
  // Shading gain, t+19 to t+22
  // ----------------------------------------------------------------------
  shading_gain u_shading_gain (
    .clk        (lane_clk),
    .luma       (luma),
    .chroma     (chroma),
    .r2n        (r2n_pipe[RADIUS_STAGES]),
    .r4         (r4_pipe[RADIUS_STAGES]),
    .chroma_r2n (chroma_r2n),
    .chroma_r4  (chroma_r4),
    .g1         (active[REG_G1][15:0]),
    .g2         (active[REG_G2][15:0]),
    .luma_out   (lane_luma),
    .chroma_out (lane_chroma)
  );

endmodule
