// Weighted-accumulate lane

module hpf_lane
  import hpf_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                multiply_enable,
  input  logic                accumulate_enable,
  input  logic                load,
  input  logic [COUNT_W-1:0]  bin,
  input  logic [WEIGHT_W-1:0] weight,
  output logic [SUM_W-1:0]    sum
);

  logic                 multiply_clk;
  logic                 accumulate_clk;
  logic [PRODUCT_W-1:0] partial [WEIGHT_W];
  logic [PRODUCT_W-1:0] product;

  // gate each stage with its enable
  hpf_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  hpf_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Mask each partial product with its weight bit rather than using a multiply operator, so that an
  // unknown bin behind a zero weight gives a zero product in simulation too.
  always_comb begin
    for (int k = 0; k < WEIGHT_W; k++) begin
      partial[k] = weight[k] ? PRODUCT_W'(bin) << k : '0;
    end
  end

  // multiply
  always_ff @(posedge multiply_clk) begin
    product <= partial[0] + partial[1] + partial[2] + partial[3] + partial[4];
  end

  // accumulate, first source loads
  always_ff @(posedge accumulate_clk) begin
    if (load) begin
      sum <= SUM_W'(product);
    end else begin
      sum <= sum + SUM_W'(product);
    end
  end

endmodule
