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

  logic                                 multiply_clk;
  logic [COUNT_W-1:0]                   selected;
  logic [COUNT_W-1:0]                   masked;
  logic [PRODUCT_W-1:0]                 product;
  logic                                 product_half;
  logic [SOURCE_CYCLES-1:0][SUM_W-1:0]  total;
  logic [SUM_W-1:0]                     addend;
  logic [SUM_W-1:0]                     accumulated;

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

  // Zero the bin behind a zero weight, so that an unknown bin gives a zero product in simulation too.
  assign masked = (weight != '0) ? selected : '0;

  // multiply
  always_ff @(posedge multiply_clk) begin
    product <= PRODUCT_W'(masked) * PRODUCT_W'(weight);
    product_half <= half;
  end

  // share one adder between the halves
  if (SOURCE_CYCLES == 2) begin : g_addend
    assign addend = product_half ? total[1] : total[0];
  end else begin : g_addend_single
    assign addend = total[0];
  end

  assign accumulated = addend + SUM_W'(product);

  // accumulate each half, first source loads
  for (genvar h = 0; h < SOURCE_CYCLES; h++) begin : g_accumulator
    logic accumulate_clk;

    hpf_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      if (load) begin
        total[h] <= SUM_W'(product);
      end else begin
        total[h] <= accumulated;
      end
    end

    assign sum[h] = total[h];
  end

endmodule
