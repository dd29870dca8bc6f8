// Source control and shifter

module hpf_shift_gather
  import hpf_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                stall,
  input  logic                scan_en,
  // source_phase is unused with one cycle a source
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                source_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  input  logic [159:0]        cfg_weight,
  input  logic [SUM_W-1:0]    cfg_threshold,

  // previous-frame hold
  input  logic [HIST_W-1:0]   prv_hold_hist,
  input  record_t             prv_hold_rec,
  input  logic                prv_load,

  // capture stream
  input  logic                source_valid,
  input  logic                source_first,
  input  logic                source_prv,
  input  logic                source_in_frame,
  input  logic [HIST_W-1:0]   source_hist,
  input  record_t             source_rec,
  input  logic                center_frame_first,
  input  logic                center_row_last,
  input  logic                center_frame_last,
  input  logic                weight_load,

  // gather stream
  output logic                gather_valid,
  output logic                gather_first,
  output logic                gather_last,
  output logic [HIST_W-1:0]   gather_bins,
  output logic [WEIGHT_W-1:0] bcast_weight,
  output meta_t               gather_meta
);

  // Shift steps -3..+3, of four bins in stage A and one bin in stage B
  localparam int STEPS = 7;
  localparam int CENTER_STEP = 3;

  // previous-frame source
  logic [HIST_W-1:0]            prv_hist;
  logic [PEAK_W-1:0]            prv_peak;
  logic [CLASS_W-1:0]           prv_class;
  logic [OFFSET_W-1:0]          prv_offset;

  // selected source
  logic [HIST_W-1:0]            select_hist;
  logic [PEAK_W-1:0]            select_peak;
  logic [CLASS_W-1:0]           select_class;
  logic [OFFSET_W-1:0]          select_offset;

  // center reference
  record_t                      center_rec;
  logic [OFFSET_W:0]            center_range;
  logic                         center_first_r;
  logic                         center_row_last_r;
  logic                         center_frame_last_r;
  logic [SUM_W-1:0]             center_threshold;
  logic [SUM_W-1:0]             frame_threshold;

  // control stage logic
  logic signed [PEAK_W:0]       shift;
  logic [PEAK_W-2:0]            shift_size;
  logic [OFFSET_W:0]            source_range;
  logic signed [OFFSET_W+1:0]   distance;
  logic                         gate;
  logic [4:0]                   class_index;
  logic [WEIGHT_W-1:0]          table_weight;
  logic [WEIGHT_W-1:0]          effective_weight;
  logic [STEPS-1:0]             coarse_select;
  logic [STEPS-1:0]             fine_select;

  // control stage registers
  logic                         control_valid;
  logic                         control_first;
  logic                         control_last;
  logic [2*STEPS-1:0]           bcast_shift;
  logic [WEIGHT_W-1:0]          control_weight;
  logic [BINS-1:0][COUNT_W-1:0] control_bins;

  // shift A registers
  logic                         shift_a_valid;
  logic                         shift_a_first;
  logic                         shift_a_last;
  logic [STEPS-1:0]             bcast_shift_b;
  logic [WEIGHT_W-1:0]          shift_a_weight;
  logic [3:0]                   nonzero_count;
  logic [3:0]                   count_next;
  logic [BINS-1:0][COUNT_W-1:0] shift_a_bins;
  logic [BINS-1:0][COUNT_W-1:0] shift_a_next;
  logic [BINS-1:0][COUNT_W-1:0] shift_b_next;

  // source steps
  logic                         advance;

  // gated clocks
  logic                         prv_clk;
  logic                         pipe_clk;
  logic                         center_clk;
  logic                         control_bins_clk;
  logic                         shift_a_clk;
  logic                         shift_b_clk;
  logic                         meta_clk;

  // Advance in the line buffer's source steps
  if (SOURCE_CYCLES == 2) begin : g_source_phase
    assign advance = source_phase && !stall;
  end else begin : g_source_single
    assign advance = !stall;
  end

  // Copy the previous-frame hold
  hpf_clock_gate u_prv_gate (
    .clk         (clk),
    .enable      (prv_load),
    .test_enable (scan_en),
    .gated_clk   (prv_clk)
  );

  always_ff @(posedge prv_clk) begin
    prv_hist <= prv_hold_hist;
    prv_peak <= prv_hold_rec.peak;
    prv_class <= prv_hold_rec.hclass;
    prv_offset <= prv_hold_rec.offset;
  end

  // Select the source
  assign select_hist = source_prv ? prv_hist : source_hist;
  assign select_peak = source_prv ? prv_peak : source_rec.peak;
  assign select_class = source_prv ? prv_class : source_rec.hclass;
  assign select_offset = source_prv ? prv_offset : source_rec.offset;

  // Sample the threshold with the weight table
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_threshold <= '0;
    end else if (weight_load) begin
      frame_threshold <= cfg_threshold;
    end
  end

  // Register the center with its s0
  hpf_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (source_valid && source_first && advance),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    center_rec <= source_rec;
    center_range <= {1'b0, source_rec.offset} + {{(OFFSET_W - PEAK_W + 1){1'b0}}, source_rec.peak};
    center_first_r <= center_frame_first;
    center_row_last_r <= center_row_last;
    center_frame_last_r <= center_frame_last;
    center_threshold <= frame_threshold;
  end

  // Compare the source with the center, taking s0 as its own reference
  assign shift = source_first ? '0 : $signed({1'b0, select_peak}) - $signed({1'b0, center_rec.peak});
  assign source_range = {1'b0, select_offset} + {{(OFFSET_W - PEAK_W + 1){1'b0}}, select_peak};
  assign distance = $signed({1'b0, source_range}) - $signed({1'b0, center_range});
  assign gate = source_first || (source_in_frame && shift >= -6'sd15 && shift <= 6'sd15 && distance >= -14'sd15 && distance <= 14'sd15);

  // Look up the weight
  assign class_index = source_first ? '0 : {1'b0, select_class} - {1'b0, center_rec.hclass};

  hpf_weight_table u_weight_table (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .stall      (stall),
    .scan_en    (scan_en),
    .cfg_weight (cfg_weight),
    .load       (weight_load),
    .index      (class_index),
    .weight     (table_weight)
  );

  assign effective_weight = gate ? table_weight : '0;

  // Decode the shift into one-hot steps, all zero when gated
  assign shift_size = shift[PEAK_W] ? 4'(-shift) : 4'(shift);

  always_comb begin
    coarse_select = '0;
    fine_select = '0;
    if (gate) begin
      if (shift[PEAK_W]) begin
        coarse_select[CENTER_STEP - int'(shift_size[3:2])] = 1'b1;
        fine_select[CENTER_STEP - int'(shift_size[1:0])] = 1'b1;
      end else begin
        coarse_select[CENTER_STEP + int'(shift_size[3:2])] = 1'b1;
        fine_select[CENTER_STEP + int'(shift_size[1:0])] = 1'b1;
      end
    end
  end

  // Gate the narrow pipeline registers with the source step
  hpf_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Control stage
  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_valid <= 1'b0;
      control_first <= 1'b0;
      control_last <= 1'b0;
      bcast_shift <= '0;
      control_weight <= '0;
    end else begin
      control_valid <= source_valid;
      control_first <= source_valid && source_first;
      control_last <= source_valid && source_prv;
      bcast_shift <= source_valid ? {fine_select, coarse_select} : '0;
      control_weight <= source_valid ? effective_weight : '0;
    end
  end

  // Load only sources that can carry weight
  hpf_clock_gate u_control_bins_gate (
    .clk         (clk),
    .enable      (source_valid && source_in_frame && advance),
    .test_enable (scan_en),
    .gated_clk   (control_bins_clk)
  );

  always_ff @(posedge control_bins_clk) begin
    control_bins <= select_hist;
  end

  // Shift A: steps of four bins
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      shift_a_next[bin] = '0;
      for (int step = 0; step < STEPS; step++) begin
        if (bin + 4 * (step - CENTER_STEP) >= 0 && bin + 4 * (step - CENTER_STEP) < BINS) begin
          shift_a_next[bin] = shift_a_next[bin] | (control_bins[bin + 4 * (step - CENTER_STEP)] & {COUNT_W{bcast_shift[step]}});
        end
      end
    end
  end

  // Count sources with nonzero weight behind the lookup
  assign count_next = (control_first ? 4'd0 : nonzero_count) + {3'd0, control_weight != '0};

  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      nonzero_count <= '0;
    end else if (control_valid) begin
      nonzero_count <= count_next;
    end
  end

  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_a_valid <= 1'b0;
      shift_a_first <= 1'b0;
      shift_a_last <= 1'b0;
      bcast_shift_b <= '0;
      shift_a_weight <= '0;
    end else begin
      shift_a_valid <= control_valid;
      shift_a_first <= control_first;
      shift_a_last <= control_last;
      bcast_shift_b <= bcast_shift[2*STEPS-1:STEPS];
      shift_a_weight <= control_weight;
    end
  end

  hpf_clock_gate u_shift_a_gate (
    .clk         (clk),
    .enable      (control_valid && advance),
    .test_enable (scan_en),
    .gated_clk   (shift_a_clk)
  );

  always_ff @(posedge shift_a_clk) begin
    shift_a_bins <= shift_a_next;
  end

  // Shift B: steps of one bin
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      shift_b_next[bin] = '0;
      for (int step = 0; step < STEPS; step++) begin
        if (bin + step - CENTER_STEP >= 0 && bin + step - CENTER_STEP < BINS) begin
          shift_b_next[bin] = shift_b_next[bin] | (shift_a_bins[bin + step - CENTER_STEP] & {COUNT_W{bcast_shift_b[step]}});
        end
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gather_valid <= 1'b0;
      gather_first <= 1'b0;
      gather_last <= 1'b0;
      bcast_weight <= '0;
    end else begin
      gather_valid <= shift_a_valid;
      gather_first <= shift_a_first;
      gather_last <= shift_a_last;
      bcast_weight <= shift_a_weight;
    end
  end

  hpf_clock_gate u_shift_b_gate (
    .clk         (clk),
    .enable      (shift_a_valid && advance),
    .test_enable (scan_en),
    .gated_clk   (shift_b_clk)
  );

  always_ff @(posedge shift_b_clk) begin
    gather_bins <= shift_b_next;
  end

  // Hand the center data over with the last source
  hpf_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (control_last && advance),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    gather_meta.offset <= center_rec.offset;
    gather_meta.hclass <= center_rec.hclass;
    gather_meta.saturated <= center_rec.saturated;
    gather_meta.frame_first <= center_first_r;
    gather_meta.row_last <= center_row_last_r;
    gather_meta.frame_last <= center_frame_last_r;
    gather_meta.threshold <= center_threshold;
    gather_meta.nonzero_count <= count_next;
  end

  // Previous-frame source sees no clock edge while stalled or between source steps
  assert property (@(posedge prv_clk) disable iff (!core_rst_n || scan_en) advance);

endmodule
