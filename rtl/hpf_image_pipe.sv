// Image bus stages

module hpf_image_pipe (
  input  logic         clk,
  input  logic         img_in_valid,
  input  logic [127:0] img_in_data,
  output logic         img_out_valid,
  output logic [127:0] img_out_data
);

  logic         stage_valid;
  logic [127:0] stage_data;

  // Leave both stages without reset and enable, so that every beat leaves exactly two cycles after it
  // arrived, also through a core reset.
  always_ff @(posedge clk) begin
    stage_valid <= img_in_valid;
    stage_data <= img_in_data;
    img_out_valid <= stage_valid;
    img_out_data <= stage_data;
  end

endmodule
