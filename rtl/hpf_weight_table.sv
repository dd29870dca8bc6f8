// Working weight table

module hpf_weight_table
  import hpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      stall,
  input  logic                      scan_en,
  input  logic [BINS*WEIGHT_W-1:0]  cfg_weight,
  input  logic                      load,
  input  logic [4:0]                index,
  output logic [WEIGHT_W-1:0]       weight
);

  logic                table_clk;
  logic [WEIGHT_W-1:0] entry [BINS];

  // load only in cycles without stall
  hpf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load && !stall),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Reset to the WEIGHTj reset value, so that the table matches the registers after a core reset.
  always_ff @(posedge table_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int e = 0; e < BINS; e++) begin
        entry[e] <= WEIGHT_W'(16);
      end
    end else begin
      for (int e = 0; e < BINS; e++) begin
        entry[e] <= cfg_weight[e*WEIGHT_W +: WEIGHT_W];
      end
    end
  end

  // look up
  assign weight = entry[index];

endmodule
