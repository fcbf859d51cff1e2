package sgm_pkg;

  // engine size
  localparam int LANES = 4;
  localparam int DISPARITIES = 32;
  localparam int GROUPS = DISPARITIES / LANES;
  localparam int TILE_WIDTH = 64;
  localparam int ENGINES = 6;

  // costs
  localparam int CENSUS_BITS = 24;
  localparam int COST_BITS = 5;
  localparam int PATH_BITS = 8;
  localparam int SUM_BITS = 10;

  // image coordinates
  localparam int COORD_BITS = 11;
  localparam int ADDR_BITS = 40;

  // columns by which the second row of a pair trails the first
  localparam int ROW_SKEW = 2;

  // census steps: the first word that yields a census, and the queue entries of each window that
  // the line buffer reserves for the first and the second row of a pair
  localparam int CENSUS_FIRST_WORD = 4;
  localparam int CENSUS_FIRST_QUEUE = 2;
  localparam int CENSUS_SECOND_QUEUE = ROW_SKEW + CENSUS_FIRST_QUEUE + 1;

  // landing buffer sizes in 128-bit beats, also the initial credit of each stream
  localparam int LUMA_BEATS = 16;
  localparam int COLOUR_BEATS = 8;
  localparam int MASK_BEATS = 4;

  // kind of a beat on the engine's in_* port
  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_LUMA = 2'd1;
  localparam logic [1:0] KIND_COLOUR = 2'd2;
  localparam logic [1:0] KIND_MASK = 2'd3;

  // tile command, one beat from the scheduler to an engine and its request generator
  typedef struct packed {
    logic [COORD_BITS-1:0] image_width;
    logic [COORD_BITS-1:0] image_height;
    logic [COORD_BITS-1:0] x0;
    logic [COORD_BITS-1:0] y0;
    logic [6:0] height;
    logic eye;
    logic [7:0] d_bg;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [9:0] threshold;
  } tile_command_t;

  // aggregation: group index width, and cycles from a pixel's last group to its winner
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int AGG_LATENCY = 13;

endpackage
