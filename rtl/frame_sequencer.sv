// ----------------------------------------------------------------------
// frame_sequencer.sv
// Position issue, frame start and lane modes
// ----------------------------------------------------------------------

module frame_sequencer
  import zcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Strobes, registered at the ports
  input  logic        frame_start,
  input  logic        handoff,

  // Lanes and output
  input  logic [1:0]  tile_available,
  input  logic        credit_return,

  // Register bus, global registers
  input  logic        reg_valid,
  input  logic        reg_global,
  input  logic [3:0]  reg_index,
  input  logic [25:0] reg_data,

  // Copy of the shadow bank
  output logic        copy_request,
  input  logic        copy_done,

  // Issue bus
  output logic [1:0]  issue_valid,
  output logic [12:0] issue_u,
  output logic [11:0] issue_v,
  output logic        issue_tile_first,
  output logic        issue_tile_last,
  output logic        issue_row_first,

  // Lane modes
  output logic [1:0]  lane_run,
  output logic        steady,
  output logic        fading,
  output logic        armed,
  output logic [8:0]  alpha,
  output logic        frame_busy,

  // Beat flags at the blender input
  output logic        side_valid,
  output logic        side_row_even,
  output logic        side_tile_last,
  output logic        side_frame_first
);

  // Issue of a position to its lanes' blender input
  localparam int SIDE_STAGES  = STAGE_LANE;
  // Last issued position has left every reader of the active bank
  localparam int DRAIN_CYCLES = STAGE_BLEND + 1;
  // Strobe sampled at the port register, one cycle after the pin
  localparam int START_COUNT_SAMPLE = 2;
  localparam int START_COUNT_ISSUE  = FRAME_START_DELAY - 1;

  // ----------------------------------------------------------------------
  // Active global registers
  // ----------------------------------------------------------------------
  logic [6:0] tiles_x_last;
  logic [6:0] tiles_y_last;
  logic [8:0] alpha_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_x_last <= FRAME_SIZE_RESET[6:0];
      tiles_y_last <= FRAME_SIZE_RESET[13:7];
      alpha_step   <= ALPHA_STEP_RESET;
    end else if (reg_valid && reg_global) begin
      if (reg_index == REG_FRAME_SIZE) begin
        tiles_x_last <= reg_data[6:0];
        tiles_y_last <= reg_data[13:7];
      end
      if (reg_index == REG_ALPHA_STEP) begin
        alpha_step <= reg_data[8:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------------
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_DRAIN,
    FRAME_COPY,
    FRAME_ISSUE
  } frame_state_t;

  frame_state_t state;
  logic [5:0]   start_count;
  logic [4:0]   drain_count;
  logic [5:0]   credits;
  logic         fire;
  logic         frame_last;
  logic         drained;
  logic         apply_rules;

  assign drained     = drain_count >= 5'(DRAIN_CYCLES);
  assign apply_rules = (state == FRAME_COPY) && copy_done;
  assign frame_busy  = state != FRAME_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= FRAME_IDLE;
      copy_request <= 1'b0;
    end else begin
      copy_request <= 1'b0;
      case (state)
        FRAME_IDLE: begin
          if (frame_start) begin
            state <= FRAME_DRAIN;
          end
        end
        FRAME_DRAIN: begin
          if (drained) begin
            copy_request <= 1'b1;
            state        <= FRAME_COPY;
          end
        end
        FRAME_COPY: begin
          if (copy_done) begin
            state <= FRAME_ISSUE;
          end
        end
        default: begin
          if (fire && frame_last) begin
            state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // Cycles since the strobe, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= 6'd0;
    end else if (state == FRAME_IDLE && frame_start) begin
      start_count <= 6'(START_COUNT_SAMPLE);
    end else if (start_count != 6'd63) begin
      start_count <= start_count + 6'd1;
    end
  end

  // Cycles since the last issue, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 5'd31;
    end else if (fire) begin
      drain_count <= 5'd0;
    end else if (drain_count != 5'd31) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(OUTPUT_CREDITS);
    end else if (fire && !credit_return) begin
      credits <= credits - 6'd1;
    end else if (!fire && credit_return) begin
      credits <= credits + 6'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Lane modes and alpha
  // ----------------------------------------------------------------------
  logic       armed_late;
  logic       flip;
  logic [9:0] alpha_sum;
  logic [8:0] alpha_raised;
  logic [8:0] alpha_first;

  assign alpha_sum    = {1'b0, alpha} + {1'b0, alpha_step};
  assign alpha_raised = alpha_sum > 10'(ALPHA_ONE) ? 9'(ALPHA_ONE) : alpha_sum[8:0];
  assign alpha_first  = alpha_step > 9'(ALPHA_ONE) ? 9'(ALPHA_ONE) : alpha_step;
  assign flip         = fading && (alpha == 9'(ALPHA_ONE));

  always_ff @(posedge clk) begin
    if (rst) begin
      steady <= 1'b0;
      fading <= 1'b0;
      alpha  <= 9'd0;
    end else if (apply_rules) begin
      if (flip) begin
        steady <= !steady;
        fading <= armed;
        alpha  <= armed ? alpha_first : 9'd0;
      end else if (fading) begin
        alpha <= alpha_raised;
      end else if (armed) begin
        fading <= 1'b1;
        alpha  <= alpha_first;
      end
    end
  end

  // Handoffs after the sampled frame start count for the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      armed      <= 1'b0;
      armed_late <= 1'b0;
    end else if (apply_rules) begin
      armed      <= (armed && fading && !flip) || armed_late || handoff;
      armed_late <= 1'b0;
    end else if (handoff) begin
      if (state == FRAME_DRAIN || state == FRAME_COPY) begin
        armed_late <= 1'b1;
      end else begin
        armed <= 1'b1;
      end
    end
  end

  // Rule 1 without H gates the outgoing lane (1 - S after the flip) for a
  // cycle even when a handoff that counts after this frame start ungates
  // it again at once, so that its buffers empty and its writer realigns
  logic gate_outgoing;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_outgoing <= 1'b0;
    end else begin
      gate_outgoing <= apply_rules && flip && !armed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_run <= 2'b01;
    end else begin
      lane_run[0] <= (!steady || fading || ((armed || armed_late) && steady))
                     && !(gate_outgoing && steady);
      lane_run[1] <= (steady || fading || ((armed || armed_late) && !steady))
                     && !(gate_outgoing && !steady);
    end
  end

  // ----------------------------------------------------------------------
  // Next position
  // ----------------------------------------------------------------------
  logic [5:0]  next_column;
  logic [4:0]  next_row;
  logic [6:0]  next_tile_x;
  logic [6:0]  next_tile_y;
  logic [12:0] next_u;
  logic [11:0] next_v;
  logic        next_frame_first;
  logic        last_column;
  logic        last_row;
  logic        last_tile_x;
  logic        last_tile_y;
  logic        next_tile_first;
  logic [1:0]  lanes_used;
  logic        tiles_ready;
  logic        start_reached;

  assign last_column     = next_column == 6'(TILE_WIDTH - 1);
  assign last_row        = next_row == 5'(TILE_HEIGHT - 1);
  assign last_tile_x     = next_tile_x == tiles_x_last;
  assign last_tile_y     = next_tile_y == tiles_y_last;
  assign next_tile_first = (next_column == 6'd0) && (next_row == 5'd0);
  assign frame_last      = last_column && last_row && last_tile_x && last_tile_y;

  assign lanes_used    = fading ? 2'b11 : {steady, !steady};
  assign tiles_ready   = &(tile_available | ~lanes_used);
  assign start_reached = start_count >= 6'(START_COUNT_ISSUE);

  assign fire = (state == FRAME_ISSUE)
             && start_reached
             && (credits != 6'd0)
             && (tiles_ready || !next_tile_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_column      <= 6'd0;
      next_row         <= 5'd0;
      next_tile_x      <= 7'd0;
      next_tile_y      <= 7'd0;
      next_u           <= 13'd0;
      next_v           <= 12'd0;
      next_frame_first <= 1'b0;
    end else if (apply_rules) begin
      next_column      <= 6'd0;
      next_row         <= 5'd0;
      next_tile_x      <= 7'd0;
      next_tile_y      <= 7'd0;
      next_u           <= 13'd0;
      next_v           <= 12'd0;
      next_frame_first <= 1'b1;
    end else if (fire) begin
      next_frame_first <= 1'b0;
      if (!last_column) begin
        next_column <= next_column + 6'd1;
        next_u      <= next_u + 13'd1;
      end else if (!last_row) begin
        next_column <= 6'd0;
        next_row    <= next_row + 5'd1;
        next_u      <= next_u - 13'(TILE_WIDTH - 1);
        next_v      <= next_v + 12'd1;
      end else if (!last_tile_x) begin
        next_column <= 6'd0;
        next_row    <= 5'd0;
        next_tile_x <= next_tile_x + 7'd1;
        next_u      <= next_u + 13'd1;
        next_v      <= next_v - 12'(TILE_HEIGHT - 1);
      end else begin
        next_column <= 6'd0;
        next_row    <= 5'd0;
        next_tile_x <= 7'd0;
        next_tile_y <= next_tile_y + 7'd1;
        next_u      <= 13'd0;
        next_v      <= next_v + 12'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Issue register
  // ----------------------------------------------------------------------
  logic issue_frame_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid       <= 2'b00;
      issue_tile_first  <= 1'b0;
      issue_tile_last   <= 1'b0;
      issue_row_first   <= 1'b0;
      issue_frame_first <= 1'b0;
    end else begin
      issue_valid       <= fire ? lanes_used : 2'b00;
      issue_tile_first  <= fire && next_tile_first;
      issue_tile_last   <= fire && last_column && last_row;
      issue_row_first   <= fire && (next_column == 6'd0);
      issue_frame_first <= fire && next_frame_first;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      issue_u <= next_u;
      issue_v <= next_v;
    end
  end

  // ----------------------------------------------------------------------
  // Beat flags, delayed to the blender input
  // ----------------------------------------------------------------------
  logic [SIDE_STAGES:0] valid_pipe;
  logic [SIDE_STAGES:0] row_even_pipe;
  logic [SIDE_STAGES:0] tile_last_pipe;
  logic [SIDE_STAGES:0] frame_first_pipe;

  assign valid_pipe[0]       = |issue_valid;
  assign row_even_pipe[0]    = !issue_v[0];
  assign tile_last_pipe[0]   = issue_tile_last;
  assign frame_first_pipe[0] = issue_frame_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe[SIDE_STAGES:1] <= '0;
    end else begin
      valid_pipe[SIDE_STAGES:1] <= valid_pipe[SIDE_STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    row_even_pipe[SIDE_STAGES:1]    <= row_even_pipe[SIDE_STAGES-1:0];
    tile_last_pipe[SIDE_STAGES:1]   <= tile_last_pipe[SIDE_STAGES-1:0];
    frame_first_pipe[SIDE_STAGES:1] <= frame_first_pipe[SIDE_STAGES-1:0];
  end

  assign side_valid       = valid_pipe[SIDE_STAGES];
  assign side_row_even    = row_even_pipe[SIDE_STAGES];
  assign side_tile_last   = tile_last_pipe[SIDE_STAGES];
  assign side_frame_first = frame_first_pipe[SIDE_STAGES];

endmodule
