// Peak detector and result output

module hpf_detector
  import hpf_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  input  logic                           gather_valid,
  input  logic                           gather_first,
  input  logic                           gather_last,
  input  meta_t                          gather_meta,
  // source_phase is unused with one cycle a source
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           source_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                           lane_multiply_enable,
  output logic [SOURCE_CYCLES-1:0]       lane_accumulate_enable,
  output logic                           lane_load,
  input  logic [BINS-1:0][SUM_W-1:0]     lane_sums,

  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RESULT_W-1:0]            res_data,

  input  logic                           pixel_accepted,
  output logic                           stall,
  output logic                           status_busy,
  output logic                           frame_done
);

  localparam int GROUPS = BINS / 4;

  // Count up to 511 pixels in flight. The line buffer holds at most 480 pixels whose centers have not
  // started, and the ingest, the pipeline and the output register add fewer than ten.
  localparam int PENDING_W = ADDR_W;

  logic                 multiply_valid;
  logic                 multiply_first;
  logic                 multiply_last;
  logic                 multiply_half;
  logic                 multiply_complete;
  logic                 sums_complete;

  logic                 meta_clk;
  meta_t                center_meta;

  logic                 pair_upper [BINS/2];
  logic [SUM_W-1:0]     pair_value [BINS/2];
  logic                 quad_upper [GROUPS];
  logic [SUM_W-1:0]     quad_value [GROUPS];
  logic [1:0]           quad_index [GROUPS];
  logic                 group_clk;
  logic                 group_valid;
  logic [SUM_W-1:0]     group_value [GROUPS];
  logic [1:0]           group_index [GROUPS];

  logic                 octet_upper [GROUPS/2];
  logic [SUM_W-1:0]     octet_value [GROUPS/2];
  logic [2:0]           octet_index [GROUPS/2];
  logic                 half_max_upper [2];
  logic [SUM_W-1:0]     half_max_value [2];
  logic [3:0]           half_max_index [2];
  logic                 half_clk;
  logic                 half_valid;
  logic [SUM_W-1:0]     half_value [2];
  logic [3:0]           half_index [2];

  logic                 upper_half;
  logic [SUM_W-1:0]     peak_value;
  logic [PEAK_W-1:0]    peak_index;
  logic                 detected;
  logic [OFFSET_W:0]    range_bin;
  logic [RESULT_W-1:0]  result;

  logic                 push;
  logic                 pop;
  logic                 output_clk;
  logic                 output_frame_last;

  logic [PENDING_W-1:0] pending;

  // lane control
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      sums_complete <= 1'b0;
    end else if (!stall) begin
      multiply_valid <= gather_valid;
      multiply_first <= gather_first;
      multiply_last <= gather_valid && gather_last;
      sums_complete <= multiply_valid && multiply_last && multiply_complete;
    end
  end

  // Follow the source phase into the accumulate stage. The sums are complete after the upper half of
  // the last source.
  if (SOURCE_CYCLES == 2) begin : g_source_phase
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        multiply_half <= 1'b1;
      end else if (!stall) begin
        multiply_half <= source_phase;
      end
    end

    assign multiply_complete = multiply_half;
  end else begin : g_source_single
    assign multiply_half = 1'b0;
    assign multiply_complete = 1'b1;
  end

  assign lane_multiply_enable = gather_valid && !stall;
  assign lane_load = multiply_first;

  for (genvar h = 0; h < SOURCE_CYCLES; h++) begin : g_accumulate_enable
    assign lane_accumulate_enable[h] = multiply_valid && !stall && multiply_half == 1'(h);
  end

  // Hold the center's data in one register from its last source to its result. The next center's
  // last source comes one slot (10 or 20 cycles) later at the earliest, after the result has taken
  // the data.
  hpf_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (gather_valid && gather_last && !stall),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    center_meta <= gather_meta;
  end

  // Compare neighbors, keeping the lower index unless the upper one is larger
  always_comb begin
    for (int p = 0; p < BINS / 2; p++) begin
      pair_upper[p] = lane_sums[2*p+1] > lane_sums[2*p];
      pair_value[p] = pair_upper[p] ? lane_sums[2*p+1] : lane_sums[2*p];
    end
    for (int q = 0; q < GROUPS; q++) begin
      quad_upper[q] = pair_value[2*q+1] > pair_value[2*q];
      quad_index[q] = quad_upper[q] ? {1'b1, pair_upper[2*q+1]} : {1'b0, pair_upper[2*q]};
      quad_value[q] = quad_upper[q] ? pair_value[2*q+1] : pair_value[2*q];
    end
  end

  // capture group maxima while the sums are complete
  hpf_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (sums_complete && !stall),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int q = 0; q < GROUPS; q++) begin
      group_value[q] <= quad_value[q];
      group_index[q] <= quad_index[q];
    end
  end

  // reduce groups to halves
  always_comb begin
    for (int o = 0; o < GROUPS / 2; o++) begin
      octet_upper[o] = group_value[2*o+1] > group_value[2*o];
      octet_index[o] = octet_upper[o] ? {1'b1, group_index[2*o+1]} : {1'b0, group_index[2*o]};
      octet_value[o] = octet_upper[o] ? group_value[2*o+1] : group_value[2*o];
    end
    for (int h = 0; h < 2; h++) begin
      half_max_upper[h] = octet_value[2*h+1] > octet_value[2*h];
      half_max_index[h] = half_max_upper[h] ? {1'b1, octet_index[2*h+1]} : {1'b0, octet_index[2*h]};
      half_max_value[h] = half_max_upper[h] ? octet_value[2*h+1] : octet_value[2*h];
    end
  end

  hpf_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (group_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_value[h] <= half_max_value[h];
      half_index[h] <= half_max_index[h];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      half_valid <= 1'b0;
    end else if (!stall) begin
      group_valid <= sums_complete;
      half_valid <= group_valid;
    end
  end

  // pick the peak and format the result
  assign upper_half = half_value[1] > half_value[0];
  assign peak_value = upper_half ? half_value[1] : half_value[0];
  assign peak_index = {upper_half, upper_half ? half_index[1] : half_index[0]};
  assign detected = peak_value >= center_meta.threshold;
  assign range_bin = (OFFSET_W + 1)'(center_meta.offset) + (OFFSET_W + 1)'(peak_index);

  assign result = {
    center_meta.saturated,
    center_meta.hclass,
    center_meta.nonzero_count,
    center_meta.row_last,
    center_meta.frame_first,
    detected,
    peak_value,
    range_bin
  };

  // Load the output register only in cycles without stall. A push then always finds it empty: the
  // previous cycle either had no result waiting or passed it on, and pushes are never back to back.
  assign push = half_valid && !stall;
  assign pop = res_valid && res_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= push || (res_valid && !res_ready);
    end
  end

  hpf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= result;
    output_frame_last <= center_meta.frame_last;
  end

  // stall, busy count and frame count pulse
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall <= 1'b0;
      pending <= '0;
      frame_done <= 1'b0;
    end else begin
      stall <= res_valid && !res_ready;
      pending <= pending + PENDING_W'(pixel_accepted) - PENDING_W'(pop);
      frame_done <= pop && output_frame_last;
    end
  end

  assign status_busy = pending != '0;

endmodule
