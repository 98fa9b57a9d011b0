// ----------------------------------------------------------------------
// apb_bridge.sv
// APB4 slave and handshake into the core clock
// ----------------------------------------------------------------------

module apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_rst_pending,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // ======================================================================
  // APB clock domain
  // ======================================================================

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------
  logic [11:0] paddr_port;
  logic        psel_port;
  logic        penable_port;
  logic        pwrite_port;
  logic [31:0] pwdata_port;
  logic [3:0]  pstrb_port;

  always_ff @(posedge pclk) begin
    paddr_port   <= paddr;
    psel_port    <= psel;
    penable_port <= penable;
    pwrite_port  <= pwrite;
    pwdata_port  <= pwdata;
    pstrb_port   <= pstrb;
  end

  // ----------------------------------------------------------------------
  // Levels from the core
  // ----------------------------------------------------------------------
  logic        acknowledge_level;
  logic        core_ready_level;
  logic        acknowledge_apb;
  logic        core_ready_apb;

  synchronizer #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk      (pclk),
    .data_in  ({acknowledge_level, core_ready_level}),
    .data_out ({acknowledge_apb, core_ready_apb})
  );

  // ----------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_FINISH
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request_level;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;
  logic [31:0] held_read_data;
  logic        held_error;

  // The port registers lag the bus by one cycle, so the answered access
  // stays visible until its access phase has left them
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_state     <= APB_IDLE;
      request_level <= 1'b0;
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      prdata        <= 32'd0;
    end else begin
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (psel_port && !acknowledge_apb) begin
            if (core_ready_apb) begin
              request_level <= 1'b1;
              apb_state     <= APB_REQUEST;
            end else begin
              pready        <= 1'b1;
              pslverr       <= 1'b1;
              prdata        <= 32'd0;
              apb_state     <= APB_FINISH;
            end
          end
        end
        APB_REQUEST: begin
          if (!core_ready_apb) begin
            request_level <= 1'b0;
            pready        <= 1'b1;
            pslverr       <= 1'b1;
            prdata        <= 32'd0;
            apb_state     <= APB_FINISH;
          end else if (acknowledge_apb) begin
            request_level <= 1'b0;
            pready        <= 1'b1;
            pslverr       <= held_error;
            prdata        <= held_write ? 32'd0 : held_read_data;
            apb_state     <= APB_FINISH;
          end
        end
        default: begin
          if (!(psel_port && penable_port)) begin
            apb_state     <= APB_IDLE;
          end
        end
      endcase
      // Low from the edge at which the internal reset asserts, so that no
      // access completes at an edge where the bridge is held in reset
      if (apb_rst_pending) begin
        pready        <= 1'b0;
      end
    end
  end

  // Held while the request is high
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE) begin
      held_address    <= paddr_port;
      held_write      <= pwrite_port;
      held_write_data <= pwdata_port;
      held_strobe     <= pstrb_port;
    end
  end

  // ======================================================================
  // Core clock domain
  // ======================================================================

  // ----------------------------------------------------------------------
  // Request level
  // ----------------------------------------------------------------------
  logic request_core;
  logic request_seen_low;

  synchronizer #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (core_clk),
    .data_in  (request_level),
    .data_out (request_core)
  );

  // A request raised before the reset ended is never taken
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen_low <= 1'b0;
    end else if (!request_core) begin
      request_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready_level <= 1'b0;
    end else begin
      core_ready_level <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // One register access per request
  // ----------------------------------------------------------------------
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state  <= CORE_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_core && request_seen_low) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          acknowledge_level <= 1'b1;
          core_state  <= CORE_ACKNOWLEDGE;
        end
        default: begin
          if (!request_core) begin
            acknowledge_level <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign access_valid = core_state == CORE_ACCESS;

  // Held words sampled once the request level is stable
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_core && request_seen_low) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_write_data;
      access_strobe     <= held_strobe;
    end
  end

  // Answer held while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_ACCESS) begin
      held_read_data <= access_read_data;
      held_error     <= access_error;
    end
  end

endmodule
