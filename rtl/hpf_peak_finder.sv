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
  localparam int TOTAL_W = 19;
  localparam int LEVEL_W = 5;

  // Beat k completes the bins from bin FIRST_BINS[k] on, four of them where SHORT_BEATS[k] is set and five
  // otherwise. They start 2 x HALF_OFFSETS[k] bits into a window made of the top CARRY_W bits of beat k-1 and
  // all of beat k. The tables are flat vectors, because Icarus takes no array parameters.
  localparam logic [BEATS*PEAK_W-1:0] FIRST_BINS = {5'd27, 5'd22, 5'd18, 5'd13, 5'd9, 5'd4, 5'd0};
  localparam logic [BEATS-1:0]        SHORT_BEATS = 7'b0010101;
  localparam logic [BEATS*3-1:0]      HALF_OFFSETS = {3'd3, 3'd0, 3'd4, 3'd1, 3'd5, 3'd2, 3'd6};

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

  // Capture the offered beat in every cycle, so that no enable hangs on the stream inputs. The register holds
  // the taken beat in the cycle after the transfer, and its top bits are kept as the carry for the next beat.
  logic [BEAT_W-1:0]  beat_register;
  logic [CARRY_W-1:0] carry;
  logic               token_valid;
  logic               token_first;
  logic               token_last;
  logic               token_short;
  logic [2:0]         token_shift;
  logic [PEAK_W-1:0]  token_base;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_register <= beat_data;
    token_first <= beat_index == 3'd0;
    token_last <= beat_index == 3'(BEATS - 1);
    token_short <= SHORT_BEATS[beat_index];
    token_shift <= HALF_OFFSETS[3*beat_index +: 3];
    token_base <= FIRST_BINS[PEAK_W*beat_index +: PEAK_W];

    if (token_valid) begin
      carry <= beat_register[BEAT_W-1 -: CARRY_W];
    end
  end

  // align the completed bins to slot 0
  logic [WINDOW_W-1:0] aligned;

  assign aligned = {beat_register, carry} >> {token_shift, 1'b0};

  logic [COUNT_W-1:0] slot_count [SLOTS];
  logic [PEAK_W-1:0]  slot_index [SLOTS];
  logic [SLOTS-1:0]   slot_full;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_count[j] = aligned[COUNT_W*j +: COUNT_W];
      slot_index[j] = token_base + PEAK_W'(j);
    end
    if (token_short) begin
      slot_count[SLOTS-1] = '0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      slot_full[j] = &slot_count[j];
    end
  end

  // reduce slot pairs, ties to the lower index
  logic low_upper;
  logic high_upper;

  assign low_upper = slot_count[1] > slot_count[0];
  assign high_upper = slot_count[3] > slot_count[2];

  // stage A registers
  logic                 group_valid;
  logic                 group_first;
  logic                 group_last;
  logic [COUNT_W-1:0]   low_count;
  logic [PEAK_W-1:0]    low_index;
  logic [COUNT_W-1:0]   high_count;
  logic [PEAK_W-1:0]    high_index;
  logic [COUNT_W-1:0]   fifth_count;
  logic [PEAK_W-1:0]    fifth_index;
  logic [COUNT_W:0]     low_sum;
  logic [COUNT_W:0]     high_sum;
  logic                 group_saturated;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_first <= token_first;
    group_last <= token_last;
    low_count <= low_upper ? slot_count[1] : slot_count[0];
    low_index <= low_upper ? slot_index[1] : slot_index[0];
    high_count <= high_upper ? slot_count[3] : slot_count[2];
    high_index <= high_upper ? slot_index[3] : slot_index[2];
    fifth_count <= slot_count[4];
    fifth_index <= slot_index[4];
    low_sum <= slot_count[0] + slot_count[1];
    high_sum <= slot_count[2] + slot_count[3];
    group_saturated <= |slot_full;
  end

  // Merge the group into the running maximum with six parallel compares. Candidates in index order are the
  // running maximum, the low pair, the high pair and the fifth slot, and the earliest of the largest wins.
  logic               running_valid;
  logic [COUNT_W-1:0] running_count;
  logic [PEAK_W-1:0]  running_index;
  logic [TOTAL_W-1:0] running_sum;
  logic               running_saturated;

  logic low_over_running;
  logic high_over_running;
  logic fifth_over_running;
  logic high_over_low;
  logic fifth_over_low;
  logic fifth_over_high;
  logic pick_running;
  logic pick_low;
  logic pick_high;

  assign low_over_running = group_first || low_count > running_count;
  assign high_over_running = group_first || high_count > running_count;
  assign fifth_over_running = fifth_count > running_count;
  assign high_over_low = high_count > low_count;
  assign fifth_over_low = fifth_count > low_count;
  assign fifth_over_high = fifth_count > high_count;
  assign pick_running = !low_over_running && !high_over_running && !fifth_over_running;
  assign pick_low = low_over_running && !high_over_low && !fifth_over_low;
  assign pick_high = high_over_running && high_over_low && !fifth_over_high;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_valid <= 1'b0;
    end else begin
      running_valid <= group_valid && group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && pick_low) begin
      running_count <= low_count;
      running_index <= low_index;
    end else if (group_valid && pick_high) begin
      running_count <= high_count;
      running_index <= high_index;
    end else if (group_valid && !pick_running) begin
      running_count <= fifth_count;
      running_index <= fifth_index;
    end

    if (group_valid) begin
      running_sum <= (group_first ? '0 : running_sum) + TOTAL_W'(low_sum) + TOTAL_W'(high_sum) + TOTAL_W'(fifth_count);
      running_saturated <= (!group_first && running_saturated) || group_saturated;
    end
  end

  // background and peak level
  logic [COUNT_W-1:0] background;

  assign background = COUNT_W'((running_sum - TOTAL_W'(running_count)) >> 5);

  logic               class_valid;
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
    class_peak <= running_index;
    class_background <= background;
    class_peak_level <= level(running_count);
    class_saturated <= running_saturated;
  end

  // Clip the level difference to the class. B never exceeds P, and equals it only when P is 0, so the
  // difference is never negative and no P <= B compare is needed.
  logic [LEVEL_W-1:0] level_difference;

  assign level_difference = class_peak_level - level(class_background);

  assign record_valid = class_valid;
  assign record_peak = class_peak;
  assign record_saturated = class_saturated;
  assign record_class = level_difference[LEVEL_W-1] ? '1 : level_difference[CLASS_W-1:0];

endmodule
