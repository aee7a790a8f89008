// Shared sizes and record types of the pooling engine.
package rpe_pkg;

  // SIZING
  localparam int AGG_LANES = 32;          // aggregator channel lanes, 16 or 32
  localparam int AGG_CYCLES = 32 / AGG_LANES;  // cycles per row

  localparam int CHANNELS = 32;
  localparam int GRID_POINTS = 216;
  localparam int NEIGHBOURS = 27;
  localparam int ROW_CAP = 16;
  localparam int KEY_BITS = 24;
  localparam int SLOT_BITS = 10;          // window slot, also the feature pointer
  localparam int BUCKET_BITS = 10;
  localparam int TAG_BITS = 6;            // point number mod 64
  localparam int LANES = 4;
  localparam int COUNT_BITS = 16;         // status counters

  // CONFIGURATION
  typedef struct packed {
    logic [10:0] grid_x;
    logic [10:0] grid_y;
    logic [6:0]  grid_z;
    logic [31:0] key_base;                // address bits 39:8
    logic [31:0] feature_base;            // address bits 39:8
    logic [23:0] length;
    logic [3:0]  shift;
    logic [15:0][7:0] weights;
  } config_t;

  typedef struct packed {
    logic        core_ready;
    logic [COUNT_BITS-1:0] proposals;
    logic [COUNT_BITS-1:0] overflows;
    logic [COUNT_BITS-1:0] drops;
    logic [COUNT_BITS-1:0] axi_errors;
    logic [COUNT_BITS-1:0] bad_keys;
  } status_t;

  // PROPOSAL DESCRIPTOR
  // Positions in units of 2^-12 voxel; step terms as defined by the grid point rules
  typedef struct packed {
    logic signed [23:0] center_x;
    logic signed [23:0] center_y;
    logic signed [19:0] center_z;         // cz << 4
    logic signed [21:0] step_a;
    logic signed [21:0] step_b;
    logic signed [21:0] step_c;
    logic signed [21:0] step_d;
    logic        [16:0] step_e;
    logic               op;               // 0 max, 1 weighted sum
  } descriptor_t;

  // GRID POINT
  typedef struct packed {
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] z;
    logic               last;             // point 215 of its proposal
  } grid_point_t;

  // QUANTIZED POINT
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;             // point number mod 64, lane = tag[1:0]
    logic [KEY_BITS-1:0] base_key;        // index of the point's own voxel, mod 2^24
    logic [2:0]          x_inside;        // bit dx + 1: neighbour column dx lies in the grid
    logic [2:0]          y_inside;
    logic [2:0]          z_inside;
    logic [3:0]          frac_x;
    logic [3:0]          frac_y;
    logic [3:0]          frac_z;
    logic                op;
    logic                last_point;      // point 215 of its proposal
  } point_t;

  // LANE RESULT, ONE PER ROW OR END TOKEN
  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [SLOT_BITS-1:0] slot;           // window slot of the row
    logic [3:0]           weight_index;
    logic                 op;
    logic                 last_row;       // 16th hit, or a hit on neighbour 26
    logic                 end_token;      // point ends after a miss; carries no row
    logic                 last_point;
  } hit_t;

  // ROW TO THE AGGREGATOR
  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [3:0]           weight_index;
    logic                 op;
    logic                 last_row;
    logic                 last_point;
    logic [CHANNELS*8-1:0] features;
  } row_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic                 last_point;
  } end_token_t;

  // RETIRED POINT
  typedef struct packed {
    logic                       last_point;
    logic [CHANNELS-1:0][15:0]  sums;
  } retired_t;

endpackage
