// =============================================================================
// gemfish_pkg.sv : shared types and constants of Gemfish-ROI
// =============================================================================

package gemfish_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SECTORS        = 16;
  localparam int LAYER_HITS     = 128;
  localparam int EVENT_PIXELS   = 512;
  localparam int WINDOWS        = 16;
  localparam int NEIGHBOURS     = 4;

  // Segment store regions, one per layer pair
  localparam int SEG_BASE_23    = 0;
  localparam int SEG_SIZE_23    = 86;
  localparam int SEG_BASE_34    = 86;
  localparam int SEG_SIZE_34    = 85;
  localparam int SEG_BASE_45    = 171;
  localparam int SEG_SIZE_45    = 85;

  // Deadlines in cycles after the last outer hit
  localparam int DEADLINE_FORMER  = 800;
  localparam int DEADLINE_ANGLE   = 1100;
  localparam int DEADLINE_TRACKER = 1450;

  // ---------------------------------------------------------------------------
  // Word formats
  // ---------------------------------------------------------------------------
  localparam logic [2:0] LAYER_FRAME = 3'd6;
  localparam logic [2:0] LAYER_EMPTY = 3'd7;

  localparam logic [3:0] RES_HEADER  = 4'hC;
  localparam logic [3:0] RES_WINDOW  = 4'hD;
  localparam logic [3:0] RES_TRAILER = 4'hE;
  localparam logic [31:0] PIXEL_EMPTY = 32'hFFFF_FFFF;

  typedef struct packed {
    logic [2:0]  layer;
    logic [11:0] phi;
    logic [11:0] z;
    logic [4:0]  size;
  } hit_t;

  // Outer hit as kept in a hit memory (stride-two list link)
  typedef struct packed {
    logic [11:0] phi;
    logic [11:0] z;
    logic [6:0]  skip;
    logic        last;
  } hit_entry_t;

  typedef enum logic [1:0] {
    PAIR_23 = 2'd0,
    PAIR_34 = 2'd1,
    PAIR_45 = 2'd2
  } pair_t;

  typedef struct packed {
    logic [1:0]  pair;
    logic [6:0]  inner_index;
    logic [6:0]  outer_index;
    logic [11:0] inner_phi;
    logic [11:0] inner_z;
    logic [11:0] outer_phi;
    logic [11:0] outer_z;
  } segment_t;

  typedef struct packed {
    logic [11:0] phi_low;
    logic [11:0] phi_high;
    logic [11:0] z_low;
    logic [11:0] z_high;
  } window_t;

  // ---------------------------------------------------------------------------
  // Configuration set
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] phi;
    logic [11:0] z;
  } limit_t;

  typedef struct packed {
    limit_t window_23;
    limit_t window_34;
    limit_t window_45;
    limit_t cut_234;
    limit_t cut_345;
    limit_t tolerance;
  } config_t;

  // Fields in declaration order, phi before z
  localparam config_t CONFIG_DEFAULT = {
    12'd32, 12'd64,
    12'd32, 12'd64,
    12'd32, 12'd64,
    12'd8,  12'd12,
    12'd8,  12'd12,
    12'd16, 12'd32
  };

  // ---------------------------------------------------------------------------
  // Event descriptor, passed from stage to stage
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic hit_overflow;
    logic pixel_overflow;
    logic segment_overflow;
    logic neighbour_overflow;
    logic window_overflow;
    logic truncated;
    logic framing_error;
  } event_flags_t;

  typedef struct packed {
    logic         slot;
    logic         config_set;
    logic [15:0]  number;
    logic [15:0]  stamp;
    event_flags_t flags;
    logic         angle_stopped;
    logic [9:0]   pixels;
    logic [6:0]   segments_23;
    logic [6:0]   segments_34;
    logic [6:0]   segments_45;
    logic [1:0]   sweeps;
    logic [4:0]   windows;
  } event_t;

endpackage
