// Weighted-accumulate lane

module hpf_lane
  import hpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 multiply_enable,
  input  logic [SOURCE_CYCLES-1:0]             accumulate_enable,
  input  logic                                 load,
  // half is unused with one cycle a source
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SOURCE_CYCLES-1:0][COUNT_W-1:0] bin,
  input  logic [WEIGHT_W-1:0]                  weight,
  output logic [SOURCE_CYCLES-1:0][SUM_W-1:0]  sum
);

  logic                 multiply_clk;
  logic [COUNT_W-1:0]   selected;
  logic [PRODUCT_W-1:0] partial [WEIGHT_W];
  logic [PRODUCT_W-1:0] product;

  // gate the multiply stage with its enable
  hpf_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // select the bin of this source cycle
  if (SOURCE_CYCLES == 2) begin : g_select
    assign selected = half ? bin[1] : bin[0];
  end else begin : g_single
    assign selected = bin[0];
  end

  // Mask each partial product with its weight bit rather than using a multiply operator, so that an
  // unknown bin behind a zero weight gives a zero product in simulation too.
  always_comb begin
    for (int k = 0; k < WEIGHT_W; k++) begin
      partial[k] = weight[k] ? PRODUCT_W'(selected) << k : '0;
    end
  end

  // multiply
  always_ff @(posedge multiply_clk) begin
    product <= partial[0] + partial[1] + partial[2] + partial[3] + partial[4];
  end

  // accumulate each half, first source loads
  for (genvar h = 0; h < SOURCE_CYCLES; h++) begin : g_accumulator
    logic             accumulate_clk;
    logic [SUM_W-1:0] total;

    hpf_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      if (load) begin
        total <= SUM_W'(product);
      end else begin
        total <= total + SUM_W'(product);
      end
    end

    assign sum[h] = total;
  end

endmodule
