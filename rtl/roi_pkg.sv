// ----------------------------------------------------------------------------
// roi_pkg.sv    shared sizes, types and register map
// ----------------------------------------------------------------------------

package roi_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int SLOT_CHANNELS = 8;
  localparam int SLOTS         = 2;
  localparam int BANKS         = 8;
  localparam int BANK_WORDS    = 256;
  localparam int WORD_BITS     = 64;
  localparam int SORT_ENTRIES  = 64;
  localparam int KEEP_MAX      = 32;
  localparam int LEVELS        = 4;
  localparam int ASPECTS       = 3;
  localparam int GROUPS_MAX    = 8;
  localparam int OUT_QUEUE     = 8;

  // ==========================================================================
  // Field widths
  // ==========================================================================

  localparam int KEY_BITS    = 12;
  localparam int TAG_BITS    = 6;
  localparam int COORD_BITS  = 14;
  localparam int BOX_BITS    = 64;
  localparam int SIZE_BITS   = 11;
  localparam int ROW_BITS    = 10;
  localparam int ADDR_BITS   = 8;
  localparam int FRAME_BITS  = 4;

  localparam logic [7:0] RING_NODE = 8'h52;

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [6:0] REG_CONTROL       = 7'h00;
  localparam logic [6:0] REG_COMMIT        = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_IMAGE_WIDTH   = 7'h03;
  localparam logic [6:0] REG_IMAGE_HEIGHT  = 7'h04;
  localparam logic [6:0] REG_CUTOFF        = 7'h05;
  localparam logic [6:0] REG_NMS           = 7'h06;
  localparam logic [6:0] REG_CHANNELS      = 7'h07;
  localparam logic [6:0] REG_PITCH         = 7'h08;
  localparam logic [6:0] REG_LEVEL_SIZE_3  = 7'h09;
  localparam logic [6:0] REG_ANCHOR_WIDTH  = 7'h10;
  localparam logic [6:0] REG_ANCHOR_HEIGHT = 7'h20;

  // ==========================================================================
  // Configuration as the core sees it
  // ==========================================================================

  typedef struct packed {
    logic                                    enable;
    logic [SIZE_BITS-1:0]                    image_width;
    logic [SIZE_BITS-1:0]                    image_height;
    logic signed [KEY_BITS-1:0]              cutoff;
    logic [3:0]                              nms_threshold;
    logic [5:0]                              max_keep;
    logic [6:0]                              channels;
    logic [LEVELS-1:0][3:0]                  pitch_log2;
    logic [2:0][SIZE_BITS-1:0]               level_size;
    logic [LEVELS-1:0][ASPECTS-1:0][SIZE_BITS-1:0] anchor_width;
    logic [LEVELS-1:0][ASPECTS-1:0][SIZE_BITS-1:0] anchor_height;
  } config_t;

  // ==========================================================================
  // Boxes and proposals
  // ==========================================================================

  typedef struct packed {
    logic [15:0] y2;
    logic [15:0] x2;
    logic [15:0] y1;
    logic [15:0] x1;
  } box_t;

  typedef struct packed {
    logic [4:0]          slot;
    logic [1:0]          level;
    logic [ROW_BITS-1:0] top_row;
    logic [ROW_BITS-1:0] bottom_row;
  } order_entry_t;

  // ==========================================================================
  // Core status bits, in STATUS positions 2 to 6
  // ==========================================================================

  typedef struct packed {
    logic frame_skipped;
    logic frame_abandoned;
    logic fill_count_error;
    logic rpn_count_error;
    logic config_error;
  } core_errors_t;

endpackage
