// ---------------------------------------------------------------------------
// waxwing_pkg.sv : shared sizes and stream records
// ---------------------------------------------------------------------------
package waxwing_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_BITS      = 12;
  localparam int LANES            = 4;
  localparam int WINDOW_SAMPLES   = 32;
  localparam int WINDOW_GROUPS    = 8;
  localparam int TEMPLATE_TAPS    = 16;
  localparam int TEMPLATE_COUNT   = 9;
  localparam int TEMPLATE_BITS    = 12;
  localparam int COARSE_LAGS      = 17;
  localparam int PHASES           = 8;
  localparam int BANK_SLOTS       = 16;
  localparam int RANGE_BITS       = 24;
  localparam int INTENSITY_BITS   = 12;
  localparam int COLUMN_BITS      = 10;
  localparam int LINE_BITS        = 12;
  localparam int GROUP_BITS       = 12;
  localparam int TIME_BITS        = 32;
  localparam int ANGLE_BITS       = 24;
  localparam int AGE_LIMIT_MAX    = 400;
  localparam int MARK_BITS        = 16;

  // ---------------------------------------------------------------------------
  // Lane word kinds (lane_dataN[15:14])
  // ---------------------------------------------------------------------------
  localparam logic [1:0] WORD_SAMPLE    = 2'b00;
  localparam logic [1:0] WORD_IDLE      = 2'b01;
  localparam logic [1:0] WORD_ALIGN     = 2'b10;
  localparam logic [1:0] WORD_RESERVED  = 2'b11;

  // ---------------------------------------------------------------------------
  // Angle status codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] ANGLE_INTERPOLATED = 2'b00;
  localparam logic [1:0] ANGLE_EXTRAPOLATED = 2'b01;
  localparam logic [1:0] ANGLE_STALE        = 2'b10;

  // ---------------------------------------------------------------------------
  // Fit result, engine to collector to angle merge
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [TIME_BITS-1:0]      timestamp;
    logic [LINE_BITS-1:0]      line;
    logic [COLUMN_BITS-1:0]    column;
    logic [RANGE_BITS-1:0]     range;
    logic [INTENSITY_BITS-1:0] intensity;
    logic                      merged;
  } fit_result_t;

  // ---------------------------------------------------------------------------
  // History marks, encoder samples per axis up to a shot
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [MARK_BITS-1:0]      horizontal;
    logic [MARK_BITS-1:0]      vertical;
  } history_mark_t;

  // ---------------------------------------------------------------------------
  // Tagged point, angle merge to motion compensator
  // ---------------------------------------------------------------------------
  typedef struct packed {
    fit_result_t               fit;
    logic [ANGLE_BITS-1:0]     h_angle;
    logic [ANGLE_BITS-1:0]     v_angle;
    logic [1:0]                h_status;
    logic [1:0]                v_status;
  } tagged_point_t;

  // ---------------------------------------------------------------------------
  // Resolved point, motion compensator to point output
  // ---------------------------------------------------------------------------
  typedef struct packed {
    tagged_point_t             point;
    logic [RANGE_BITS-1:0]     resolved_range;
    logic [2:0]                candidate;
  } resolved_point_t;

endpackage
