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
  localparam int NOISE_BITS  = 8;
  localparam int WEIGHT_BITS = 6;
  localparam int WEIGHT_MAX  = 32;

  typedef struct packed {
    logic [NOISE_BITS-1:0]       noise_k;
    logic [15:0][WEIGHT_BITS-1:0] fwd_weight;
    logic [15:0][WEIGHT_BITS-1:0] ltr_weight;
  } settings_t;

  localparam logic [NOISE_BITS-1:0] NOISE_K_DEFAULT = 8'd64;

  localparam logic [15:0][WEIGHT_BITS-1:0] FWD_WEIGHT_DEFAULT = {
    6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0,
    6'd2, 6'd4, 6'd6, 6'd8, 6'd10, 6'd12, 6'd14, 6'd16
  };

  localparam logic [15:0][WEIGHT_BITS-1:0] LTR_WEIGHT_DEFAULT = {
    6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0,
    6'd0, 6'd0, 6'd2, 6'd4, 6'd6, 6'd8, 6'd10, 6'd12
  };

  localparam settings_t SETTINGS_DEFAULT = '{
    noise_k:    NOISE_K_DEFAULT,
    fwd_weight: FWD_WEIGHT_DEFAULT,
    ltr_weight: LTR_WEIGHT_DEFAULT
  };

  // --------------------------------------------------------------------------
  // Core pipeline
  // --------------------------------------------------------------------------

  // Lane j scores the horizontal offset j - LANE_CENTRE
  localparam int LANE_CENTRE     = LANES / 2;
  localparam int LANE_BITS       = 3;
  localparam int PHASES          = 3;
  localparam int SAMPLE_BITS     = 8;
  localparam int ALIGNED_SAMPLES = LANES + BLOCK_SIZE - 1;
  localparam int SAD_BITS        = 14;

  // Current store and ring
  localparam int CUR_SLOTS   = 4;
  localparam int SLOT_BITS   = 2;
  localparam int COLUMN_BITS = 5;
  localparam int SRAMS       = 4;

  // Window x of the first lane's first sample, before the vector
  localparam int WINDOW_X_EVEN = 2 * COLUMN_WIDTH - LANE_CENTRE;
  localparam int WINDOW_X_ODD  = WINDOW_X_EVEN + BLOCK_SIZE;

  // Clamp of the horizontal vector, by block parity
  localparam int VECTOR_X_MIN_EVEN = LANE_CENTRE - 2 * COLUMN_WIDTH;
  localparam int VECTOR_X_MAX_EVEN = 56 - 2 * COLUMN_WIDTH - (LANES - 1 - LANE_CENTRE);
  localparam int VECTOR_X_MIN_ODD  = VECTOR_X_MIN_EVEN - BLOCK_SIZE;
  localparam int VECTOR_X_MAX_ODD  = VECTOR_X_MAX_EVEN - BLOCK_SIZE;

  // Read command from the sequencer to both window readers
  typedef struct packed {
    logic                   score;
    logic                   fetch;
    logic [1:0]             phase;
    logic [2:0]             line;
    logic                   release_valid;
    logic [COLUMN_BITS-1:0] release_column;
  } read_command_t;

  // Tag that travels with a read through the pipeline
  typedef struct packed {
    logic       score;
    logic       fetch;
    logic [1:0] phase;
    logic [2:0] line;
  } line_tag_t;

endpackage
