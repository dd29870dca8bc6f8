// Brixham-HPF package

package hpf_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int BINS = 32;
  localparam int SOURCE_CYCLES = BINS / LANES;
  localparam int COUNT_W = 14;
  localparam int HIST_W = BINS * COUNT_W;
  localparam int BEATS = 7;
  localparam int SUM_W = 23;
  localparam int PRODUCT_W = 19;
  localparam int WEIGHT_W = 5;
  localparam int CLASS_W = 4;
  localparam int OFFSET_W = 12;
  localparam int PEAK_W = 5;
  localparam int TAG_W = 4;
  localparam int RESULT_W = 48;
  localparam int SCAN_CHAINS = 17;

  // Only 16 and 32 lanes are supported. Any other count makes this replication negative, which stops
  // elaboration.
  localparam logic [0:0] LANES_SUPPORTED = {((LANES == 16 || LANES == 32) ? 1 : -1){1'b1}};

  // frame limits
  localparam int MAX_WIDTH = 160;
  localparam int WIDTH_W = 8;
  localparam int HEIGHT_W = 12;
  localparam int ADDR_W = 9;

  // per-histogram record kept beside the bins
  typedef struct packed {
    logic                saturated;
    logic [CLASS_W-1:0]  hclass;
    logic [PEAK_W-1:0]   peak;
    logic [OFFSET_W-1:0] offset;
  } record_t;

  localparam int RECORD_W = $bits(record_t);

  // frame settings sampled at a frame's first pixel
  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic                temporal;
    logic [HEIGHT_W-1:0] height;
    logic [WIDTH_W-1:0]  width;
  } frame_t;

  // center data that travels with a center's last source
  typedef struct packed {
    logic [SUM_W-1:0]    threshold;
    logic [3:0]          nonzero_count;
    logic                frame_last;
    logic                row_last;
    logic                frame_first;
    logic                saturated;
    logic [CLASS_W-1:0]  hclass;
    logic [OFFSET_W-1:0] offset;
  } meta_t;

endpackage
