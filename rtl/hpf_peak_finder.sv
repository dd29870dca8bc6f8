// Histogram peak finder

module hpf_peak_finder
  import hpf_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,

  input  logic               beat_valid,
  input  logic [2:0]          beat_index,
  input  logic [63:0]         beat_data,

  output logic               record_valid,
  output logic [PEAK_W-1:0]  record_peak,
  output logic [CLASS_W-1:0] record_class,
  output logic               record_saturated
);

  localparam int SLOTS = 5;
  localparam int BEAT_W = 64;
  localparam int CARRY_W = 12;
  localparam int WINDOW_W = BEAT_W + CARRY_W;
  localparam int GROUP_W = COUNT_W + 3;
  localparam int TOTAL_W = 19;
  localparam int LEVEL_W = 5;

  // Beat k completes the bins from FIRST_BIN[k] on. They start OFFSET[k] bits into a window made of the top
  // CARRY_W bits of beat k-1 and all of beat k, and every offset is even.
  localparam int FIRST_BIN [BEATS] = '{0, 4, 9, 13, 18, 22, 27};
  localparam int BIN_COUNT [BEATS] = '{4, 5, 4, 5, 4, 5, 5};
  localparam int OFFSET [BEATS] = '{12, 4, 10, 2, 8, 0, 6};

  // level L(v) = 2m + b of u = v + 1
  function automatic logic [LEVEL_W-1:0] level(input logic [COUNT_W-1:0] value);
    logic [COUNT_W:0] above;
    above = {1'b0, value} + 1'b1;
    level = '0;
    for (int m = 1; m <= COUNT_W; m++) begin
      if (above[m]) begin
        level = LEVEL_W'(2 * m) + LEVEL_W'(above[m-1]);
      end
    end
  endfunction

  // capture the beat and the tail of the one before
  logic                token_valid;
  logic                token_first;
  logic                token_last;
  logic                token_short;
  logic [2:0]          token_shift;
  logic [PEAK_W-1:0]   token_base;
  logic [WINDOW_W-1:0] window;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      token_first <= beat_index == 3'd0;
      token_last <= beat_index == 3'(BEATS - 1);
      token_short <= BIN_COUNT[beat_index] == 4;
      token_shift <= 3'(OFFSET[beat_index] / 2);
      token_base <= PEAK_W'(FIRST_BIN[beat_index]);
      window <= {beat_data, window[WINDOW_W-1 -: CARRY_W]};
    end
  end

  // align the completed bins to slot 0
  logic [WINDOW_W-1:0] aligned;

  assign aligned = window >> {token_shift, 1'b0};

  logic [COUNT_W-1:0] slot_count [SLOTS];
  logic [PEAK_W-1:0]  slot_index [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_count[j] = aligned[COUNT_W*j +: COUNT_W];
      slot_index[j] = token_base + PEAK_W'(j);
    end
    if (token_short) begin
      slot_count[SLOTS-1] = '0;
    end
  end

  // reduce slots 0 to 3, ties to the lower index
  logic               low_upper;
  logic [COUNT_W-1:0] low_count;
  logic [PEAK_W-1:0]  low_index;
  logic               high_upper;
  logic [COUNT_W-1:0] high_count;
  logic [PEAK_W-1:0]  high_index;
  logic               quad_upper;

  assign low_upper = slot_count[1] > slot_count[0];
  assign low_count = low_upper ? slot_count[1] : slot_count[0];
  assign low_index = low_upper ? slot_index[1] : slot_index[0];

  assign high_upper = slot_count[3] > slot_count[2];
  assign high_count = high_upper ? slot_count[3] : slot_count[2];
  assign high_index = high_upper ? slot_index[3] : slot_index[2];

  assign quad_upper = high_count > low_count;

  // sum and saturation of the slots
  logic [GROUP_W-1:0] slot_sum;
  logic [SLOTS-1:0]   slot_full;

  always_comb begin
    slot_sum = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot_sum = slot_sum + GROUP_W'(slot_count[j]);
      slot_full[j] = &slot_count[j];
    end
  end

  // stage A registers
  logic               group_valid;
  logic               group_first;
  logic               group_last;
  logic [COUNT_W-1:0] group_quad_count;
  logic [PEAK_W-1:0]  group_quad_index;
  logic [COUNT_W-1:0] group_fifth_count;
  logic [PEAK_W-1:0]  group_fifth_index;
  logic [GROUP_W-1:0] group_sum;
  logic               group_saturated;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= token_valid;
      group_first <= token_first;
      group_last <= token_last;
    end
  end

  always_ff @(posedge clk) begin
    group_quad_count <= quad_upper ? high_count : low_count;
    group_quad_index <= quad_upper ? high_index : low_index;
    group_fifth_count <= slot_count[SLOTS-1];
    group_fifth_index <= slot_index[SLOTS-1];
    group_sum <= slot_sum;
    group_saturated <= |slot_full;
  end

  // Merge the group into the running maximum with three parallel compares. The running maximum always holds
  // lower bin indices than the group, and slots 0 to 3 lower ones than slot 4, so ties keep the earlier one.
  logic               running_valid;
  logic [COUNT_W-1:0] running_count;
  logic [PEAK_W-1:0]  running_index;
  logic [TOTAL_W-1:0] running_sum;
  logic               running_saturated;

  logic quad_beats_running;
  logic fifth_beats_running;
  logic fifth_beats_quad;
  logic keep_running;
  logic take_quad;

  assign quad_beats_running = group_quad_count > running_count;
  assign fifth_beats_running = group_fifth_count > running_count;
  assign fifth_beats_quad = group_fifth_count > group_quad_count;
  assign keep_running = !group_first && !quad_beats_running && !fifth_beats_running;
  assign take_quad = !fifth_beats_quad && (group_first || quad_beats_running);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_valid <= 1'b0;
    end else begin
      running_valid <= group_valid && group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && take_quad) begin
      running_count <= group_quad_count;
      running_index <= group_quad_index;
    end else if (group_valid && !keep_running) begin
      running_count <= group_fifth_count;
      running_index <= group_fifth_index;
    end

    if (group_valid) begin
      running_sum <= (group_first ? '0 : running_sum) + TOTAL_W'(group_sum);
      running_saturated <= (!group_first && running_saturated) || group_saturated;
    end
  end

  // background and peak level
  logic [COUNT_W-1:0] background;

  assign background = COUNT_W'((running_sum - TOTAL_W'(running_count)) >> 5);

  logic               class_valid;
  logic [COUNT_W-1:0] class_peak_count;
  logic [PEAK_W-1:0]  class_peak;
  logic [COUNT_W-1:0] class_background;
  logic [LEVEL_W-1:0] class_peak_level;
  logic               class_saturated;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= running_valid;
    end
  end

  always_ff @(posedge clk) begin
    class_peak_count <= running_count;
    class_peak <= running_index;
    class_background <= background;
    class_peak_level <= level(running_count);
    class_saturated <= running_saturated;
  end

  // class from the level difference
  logic [LEVEL_W-1:0] level_difference;
  logic               above_background;

  assign level_difference = class_peak_level - level(class_background);
  assign above_background = class_peak_count > class_background;

  assign record_valid = class_valid;
  assign record_peak = class_peak;
  assign record_saturated = class_saturated;

  always_comb begin
    if (!above_background) begin
      record_class = '0;
    end else if (level_difference[LEVEL_W-1]) begin
      record_class = '1;
    end else begin
      record_class = level_difference[CLASS_W-1:0];
    end
  end

endmodule
