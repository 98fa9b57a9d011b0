// ----------------------------------------------------------------------
// zcr_pkg.sv
// Shared constants of the resampler
// ----------------------------------------------------------------------

package zcr_pkg;

  // ----------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------
  localparam int LUMA_TAPS_DEFAULT = 2;
  localparam int LUMA_TAPS_MIN     = 2;
  localparam int LUMA_TAPS_MAX     = 4;

  localparam int PIXEL_WIDTH       = 10;
  localparam int SOURCE_WIDTH      = 128;
  localparam int OUTPUT_WIDTH      = 32;
  localparam int LANES             = 2;

  // ----------------------------------------------------------------------
  // Output positions and tiles
  // ----------------------------------------------------------------------
  localparam int U_WIDTH           = 13;
  localparam int V_WIDTH           = 12;
  localparam int TILE_WIDTH        = 48;
  localparam int TILE_HEIGHT       = 24;
  localparam int TILE_COUNT_WIDTH  = 7;

  // ----------------------------------------------------------------------
  // Pipeline, cycles after issue
  // ----------------------------------------------------------------------
  localparam int STAGE_POSITION    = 9;
  localparam int STAGE_WINDOW      = 13;
  localparam int STAGE_CHROMA      = 16;
  localparam int STAGE_FILTER      = 19;
  localparam int STAGE_LANE        = 22;
  localparam int STAGE_BLEND       = 25;
  localparam int STAGE_PORT        = 26;

  localparam int OUTPUT_CREDITS    = 36;
  localparam int CREDIT_WIDTH      = 6;
  localparam int FRAME_START_DELAY = 40;
  localparam int TILE_READY_DELAY  = 8;

  // ----------------------------------------------------------------------
  // Parameter formats
  // ----------------------------------------------------------------------
  localparam int MATRIX_WIDTH      = 15;
  localparam int OFFSET_WIDTH      = 26;
  localparam int RADIAL_WIDTH      = 16;
  localparam int RSHIFT_WIDTH      = 5;
  localparam int ALPHA_WIDTH       = 9;
  localparam int ALPHA_ONE         = 256;

  // ----------------------------------------------------------------------
  // Register bus
  // ----------------------------------------------------------------------
  localparam int REG_INDEX_WIDTH   = 4;
  localparam int REG_DATA_WIDTH    = 26;

  // Lane register index, map order
  localparam logic [3:0] REG_A00        = 4'd0;
  localparam logic [3:0] REG_A01        = 4'd1;
  localparam logic [3:0] REG_A10        = 4'd2;
  localparam logic [3:0] REG_A11        = 4'd3;
  localparam logic [3:0] REG_TX         = 4'd4;
  localparam logic [3:0] REG_TY         = 4'd5;
  localparam logic [3:0] REG_CX         = 4'd6;
  localparam logic [3:0] REG_CY         = 4'd7;
  localparam logic [3:0] REG_K1         = 4'd8;
  localparam logic [3:0] REG_K2         = 4'd9;
  localparam logic [3:0] REG_G1         = 4'd10;
  localparam logic [3:0] REG_G2         = 4'd11;
  localparam logic [3:0] REG_RSHIFT     = 4'd12;
  localparam int         LANE_REGISTERS = 13;

  // Global register index; FRAME_SIZE data is {TILES_Y - 1, TILES_X - 1}
  localparam logic [3:0] REG_FRAME_SIZE = 4'd0;
  localparam logic [3:0] REG_ALPHA_STEP = 4'd1;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE          = 32'h5A43_5201;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT     = 12'h008;
  localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h00C;
  localparam logic [11:0] ADDRESS_ALPHA_STEP = 12'h010;
  localparam logic [11:0] ADDRESS_FRAMING    = 12'h014;
  localparam logic [11:0] ADDRESS_LANE_0     = 12'h040;
  localparam logic [11:0] ADDRESS_LANE_1     = 12'h080;

  // Reset values, shadow and active
  localparam logic [14:0] A00_RESET         = 15'h1000;
  localparam logic [14:0] A01_RESET         = 15'h0000;
  localparam logic [14:0] A10_RESET         = 15'h0000;
  localparam logic [14:0] A11_RESET         = 15'h1000;
  localparam logic [8:0]  ALPHA_STEP_RESET  = 9'h040;
  localparam logic [13:0] FRAME_SIZE_RESET  = 14'h0000;

  // Field width of each lane register
  function automatic int lane_register_width(input logic [3:0] index);
    case (index)
      REG_A00, REG_A01, REG_A10, REG_A11: return MATRIX_WIDTH;
      REG_TX, REG_TY, REG_CX, REG_CY:     return OFFSET_WIDTH;
      REG_K1, REG_K2, REG_G1, REG_G2:     return RADIAL_WIDTH;
      REG_RSHIFT:                         return RSHIFT_WIDTH;
      default:                            return 0;
    endcase
  endfunction

  // Reset value of each lane register
  function automatic logic [25:0] lane_register_reset(input logic [3:0] index);
    case (index)
      REG_A00: return 26'(A00_RESET);
      REG_A11: return 26'(A11_RESET);
      default: return 26'd0;
    endcase
  endfunction

endpackage
