// ============================================================================
// efg_pkg.sv : sizes and shared types of the frame generator
// ============================================================================

package efg_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES          = 8;
  localparam int MIRRORS        = 1920;
  localparam int BAND_ROWS      = 24;
  localparam int WORDS          = MIRRORS / LANES;
  localparam int BITMAP_COLUMNS = 2048;
  localparam int RESIDENT_ROWS  = 32;
  localparam int TILE_WIDTH     = 32;
  localparam int TILES_PER_ROW  = MIRRORS / TILE_WIDTH;
  localparam int FIFO_DEPTH     = 16;
  localparam int STOP_FREE      = 6;
  localparam int RECORD_WORDS   = 8;
  localparam int COORD_QUEUE    = 4;
  localparam int WRITE_BUFFER   = 4;
  localparam int REFILL_CYCLES  = 5;

  localparam int X_MAX          = (BITMAP_COLUMNS - 1) * 16;
  localparam int Y_MAX          = (RESIDENT_ROWS - 1) * 16;
  localparam int WINDOW_TOP_MAX = RESIDENT_ROWS - 3;

  // ==========================================================================
  // Coordinate block
  // ==========================================================================
  typedef struct packed {
    logic [10:0] x0;
    logic [3:0]  fx;
    logic [4:0]  y0;
    logic [3:0]  fy;
    logic        next_tile;
  } lane_coord_t;

  typedef struct packed {
    lane_coord_t [LANES-1:0] lane;
    logic [11:0]             thr_current;
    logic [11:0]             thr_next;
    logic                    ay_neg_current;
    logic                    ay_neg_next;
  } coord_block_t;

  // ==========================================================================
  // Issued lane descriptor
  // ==========================================================================
  typedef struct packed {
    logic [4:0]  x_pos;
    logic        x_inc;
    logic [1:0]  y0_row;
    logic [1:0]  y1_row;
    logic [3:0]  fx;
    logic [3:0]  fy;
    logic [11:0] thr;
  } lane_desc_t;

  // ==========================================================================
  // Selected neighborhood
  // ==========================================================================
  typedef struct packed {
    logic [3:0]  p00;
    logic [3:0]  p10;
    logic [3:0]  p01;
    logic [3:0]  p11;
    logic [3:0]  fx;
    logic [3:0]  fy;
    logic [11:0] thr;
  } lane_pixels_t;

endpackage
