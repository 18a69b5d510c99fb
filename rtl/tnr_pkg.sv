// ----------------------------------------------------------------------------
// tnr_pkg.sv  Shared parameters and settings type
// ----------------------------------------------------------------------------

package tnr_pkg;

  // Scoring lanes per reference
  localparam int LANES = 5;

  // Block and window geometry
  localparam int BLOCK_SIZE     = 8;
  localparam int COLUMN_WIDTH   = 16;
  localparam int WINDOW_LINES   = 48;
  localparam int WINDOW_COLUMNS = 4;
  localparam int RING_WORDS     = 256;
  localparam int SLOT_CYCLES    = 32;

  // Vector limits
  localparam int VECTOR_Y_LIMIT = 19;

  // Sideband widths
  localparam int TAG_BITS      = 4;
  localparam int CUR_USER_BITS = 38;
  localparam int FEED_USER_BITS = 5;

  // Settings
  typedef struct packed {
    logic [2:0]       noise_shift;
    logic [15:0][3:0] fwd_weight;
    logic [15:0][3:0] ltr_weight;
  } settings_t;

  localparam logic [2:0] NOISE_SHIFT_DEFAULT = 3'd2;

  localparam logic [15:0][3:0] FWD_WEIGHT_DEFAULT = {
    4'd0, 4'd0, 4'd0, 4'd0, 4'd1, 4'd2, 4'd3, 4'd4,
    4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12
  };

  localparam logic [15:0][3:0] LTR_WEIGHT_DEFAULT = {
    4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7
  };

  localparam settings_t SETTINGS_DEFAULT = '{
    noise_shift: NOISE_SHIFT_DEFAULT,
    fwd_weight:  FWD_WEIGHT_DEFAULT,
    ltr_weight:  LTR_WEIGHT_DEFAULT
  };

endpackage
