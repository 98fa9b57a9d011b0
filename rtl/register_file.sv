// ----------------------------------------------------------------------
// register_file.sv
// Shadow bank, commit, status and register bus
// ----------------------------------------------------------------------

module register_file
  import zcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // Framing errors, one pulse per lane
  input  logic [1:0]  framing_error,

  // Frame sequencer
  input  logic        copy_request,
  output logic        copy_done,
  input  logic        status_steady,
  input  logic        status_fading,
  input  logic        status_armed,
  input  logic        status_frame_busy,
  input  logic [1:0]  status_lane_on,
  input  logic [8:0]  status_alpha,

  // Register bus
  output logic        reg_valid,
  output logic        reg_lane,
  output logic        reg_global,
  output logic [3:0]  reg_index,
  output logic [25:0] reg_data
);

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------
  logic       commit_pending;
  logic [9:0] word;
  logic       hit_id;
  logic       hit_status;
  logic       hit_commit;
  logic       hit_frame_size;
  logic       hit_alpha_step;
  logic       hit_framing;
  logic       hit_lane;
  logic       lane_select;
  logic [3:0] lane_index;
  logic       hit_shadow;
  logic       address_valid;

  assign word           = access_address[11:2];
  assign hit_id         = word == ADDRESS_ID[11:2];
  assign hit_status     = word == ADDRESS_STATUS[11:2];
  assign hit_commit     = word == ADDRESS_COMMIT[11:2];
  assign hit_frame_size = word == ADDRESS_FRAME_SIZE[11:2];
  assign hit_alpha_step = word == ADDRESS_ALPHA_STEP[11:2];
  assign hit_framing    = word == ADDRESS_FRAMING[11:2];

  // Lane blocks at 0x040 and 0x080, 13 words each
  assign lane_select = word[5];
  assign lane_index  = word[3:0];
  assign hit_lane    = (word[9:6] == 4'd0)
                     && (word[5] != word[4])
                     && (lane_index < 4'(LANE_REGISTERS));

  assign hit_shadow    = hit_frame_size || hit_alpha_step || hit_lane;
  assign address_valid = hit_id || hit_status || hit_commit || hit_framing || hit_shadow;

  // ----------------------------------------------------------------------
  // Error rules
  // ----------------------------------------------------------------------
  logic write_readonly;
  logic write_blocked;
  logic write_accepted;

  assign write_readonly = access_write && (hit_id || hit_status);
  assign write_blocked  = access_write && hit_shadow && commit_pending;
  assign access_error   = !address_valid || write_readonly || write_blocked;
  assign write_accepted = access_valid && access_write && !access_error;

  // ----------------------------------------------------------------------
  // Shadow bank
  // ----------------------------------------------------------------------
  logic [25:0] shadow_lane [2][LANE_REGISTERS];
  logic [6:0]  shadow_tiles_x;
  logic [6:0]  shadow_tiles_y;
  logic [8:0]  shadow_alpha_step;
  logic [7:0]  shadow_alpha_step_low;
  logic        shadow_alpha_step_high;

  // One clock gate per written byte; reset opens every gate
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar index = 0; index < LANE_REGISTERS; index++) begin : g_register
      localparam int          WIDTH      = lane_register_width(4'(index));
      localparam int          BYTES      = (WIDTH + 7) / 8;
      localparam logic [25:0] RESET_BITS = lane_register_reset(4'(index));

      logic hit;

      assign hit = write_accepted && hit_lane
                && (lane_select == 1'(lane))
                && (lane_index == 4'(index));

      for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
        localparam int LOW  = 8 * byte_index;
        localparam int HIGH = (8 * byte_index + 7 < WIDTH) ? 8 * byte_index + 7 : WIDTH - 1;

        logic gated_clk;
        logic [HIGH:LOW] bits;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (rst || (hit && access_strobe[byte_index])),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          if (rst) begin
            bits <= RESET_BITS[HIGH:LOW];
          end else begin
            bits <= access_write_data[HIGH:LOW];
          end
        end

        assign shadow_lane[lane][index][HIGH:LOW] = bits;
      end

      if (WIDTH < 26) begin : g_unused
        assign shadow_lane[lane][index][25:WIDTH] = '0;
      end
    end
  end

  // Global shadow registers
  logic frame_size_low_clk;
  logic frame_size_high_clk;
  logic alpha_step_low_clk;
  logic alpha_step_high_clk;

  clock_gate u_frame_size_low_gate (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_frame_size && access_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (frame_size_low_clk)
  );

  clock_gate u_frame_size_high_gate (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_frame_size && access_strobe[2])),
    .test_enable (scan_en),
    .gated_clk   (frame_size_high_clk)
  );

  clock_gate u_alpha_step_low_gate (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_alpha_step && access_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (alpha_step_low_clk)
  );

  clock_gate u_alpha_step_high_gate (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_alpha_step && access_strobe[1])),
    .test_enable (scan_en),
    .gated_clk   (alpha_step_high_clk)
  );

  always_ff @(posedge frame_size_low_clk) begin
    if (rst) begin
      shadow_tiles_x <= FRAME_SIZE_RESET[6:0];
    end else begin
      shadow_tiles_x <= access_write_data[6:0];
    end
  end

  always_ff @(posedge frame_size_high_clk) begin
    if (rst) begin
      shadow_tiles_y <= FRAME_SIZE_RESET[13:7];
    end else begin
      shadow_tiles_y <= access_write_data[22:16];
    end
  end

  always_ff @(posedge alpha_step_low_clk) begin
    if (rst) begin
      shadow_alpha_step_low <= ALPHA_STEP_RESET[7:0];
    end else begin
      shadow_alpha_step_low <= access_write_data[7:0];
    end
  end

  always_ff @(posedge alpha_step_high_clk) begin
    if (rst) begin
      shadow_alpha_step_high <= ALPHA_STEP_RESET[8];
    end else begin
      shadow_alpha_step_high <= access_write_data[8];
    end
  end

  assign shadow_alpha_step = {shadow_alpha_step_high, shadow_alpha_step_low};

  // ----------------------------------------------------------------------
  // Commit and copy
  // ----------------------------------------------------------------------
  logic       copying;
  logic       copy_lane;
  logic       copy_global;
  logic [3:0] copy_index;
  logic       copy_last;
  logic       commit_write;

  assign commit_write = write_accepted && hit_commit
                     && access_strobe[0] && access_write_data[0];

  // Globals first, then lane 0 and lane 1
  assign copy_last = copy_lane && !copy_global && (copy_index == 4'(LANE_REGISTERS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      copying     <= 1'b0;
      copy_done   <= 1'b0;
      copy_lane   <= 1'b0;
      copy_global <= 1'b1;
      copy_index  <= 4'd0;
    end else begin
      copy_done <= 1'b0;
      if (!copying) begin
        if (copy_request) begin
          copying     <= commit_pending;
          copy_done   <= !commit_pending;
          copy_lane   <= 1'b0;
          copy_global <= 1'b1;
          copy_index  <= 4'd0;
        end
      end else if (copy_last) begin
        copying   <= 1'b0;
        copy_done <= 1'b1;
      end else if (copy_global) begin
        if (copy_index == REG_ALPHA_STEP) begin
          copy_global <= 1'b0;
          copy_index  <= 4'd0;
        end else begin
          copy_index <= REG_ALPHA_STEP;
        end
      end else if (copy_index == 4'(LANE_REGISTERS - 1)) begin
        copy_lane  <= 1'b1;
        copy_index <= 4'd0;
      end else begin
        copy_index <= copy_index + 4'd1;
      end
    end
  end

  // Pending clears as the copy ends, also over a commit written meanwhile
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (copying && copy_last) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Framing errors
  // ----------------------------------------------------------------------
  // Write 1 to clear. An error in the cycle of its lane's clear leaves
  // the bit set, so that no error is lost.
  logic [1:0] framing_status;
  logic [1:0] framing_clear;

  assign framing_clear = (write_accepted && hit_framing && access_strobe[0]) ? access_write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_status <= 2'b00;
    end else begin
      framing_status <= (framing_status & ~framing_clear) | framing_error;
    end
  end

  // ----------------------------------------------------------------------
  // Register bus
  // ----------------------------------------------------------------------
  logic [25:0] copy_data;

  always_comb begin
    if (copy_global) begin
      if (copy_index == REG_FRAME_SIZE) begin
        copy_data = {12'd0, shadow_tiles_y, shadow_tiles_x};
      end else begin
        copy_data = {17'd0, shadow_alpha_step};
      end
    end else begin
      copy_data = '0;
      for (int index = 0; index < LANE_REGISTERS; index++) begin
        if (copy_index == 4'(index)) begin
          copy_data = shadow_lane[copy_lane][index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= copying;
    end
  end

  always_ff @(posedge clk) begin
    reg_lane   <= copy_lane;
    reg_global <= copy_global;
    reg_index  <= copy_index;
    reg_data   <= copy_data;
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {7'd0, status_alpha, 9'd0,
                        status_lane_on[1], status_lane_on[0], status_frame_busy,
                        commit_pending, status_armed, status_fading, status_steady};

  logic [25:0] lane_read_word;

  always_comb begin
    lane_read_word = '0;
    for (int index = 0; index < LANE_REGISTERS; index++) begin
      if (lane_index == 4'(index)) begin
        lane_read_word = shadow_lane[lane_select][index];
      end
    end
  end

  always_comb begin
    read_word = 32'd0;
    if (hit_id) begin
      read_word = ID_VALUE;
    end else if (hit_status) begin
      read_word = status_word;
    end else if (hit_commit) begin
      read_word = {31'd0, commit_pending};
    end else if (hit_framing) begin
      read_word = {30'd0, framing_status};
    end else if (hit_frame_size) begin
      read_word = {9'd0, shadow_tiles_y, 9'd0, shadow_tiles_x};
    end else if (hit_alpha_step) begin
      read_word = {23'd0, shadow_alpha_step};
    end else if (hit_lane) begin
      read_word = {6'd0, lane_read_word};
    end
  end

  assign access_read_data = access_error ? 32'd0 : read_word;

endmodule
