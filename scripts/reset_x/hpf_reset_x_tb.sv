// Four-state reset testbench
`timescale 1ns/1ps

module hpf_reset_x_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real FABRIC_HALF = 10.0;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic sen_valid = 1'b0;
  logic sen_ready;
  logic [63:0] sen_data = '0;
  logic [11:0] sen_offset = '0;
  logic sen_sof = 1'b0;
  logic [3:0] sen_frame = '0;
  logic prv_valid = 1'b0;
  logic prv_ready;
  logic [63:0] prv_data = '0;
  logic [11:0] prv_offset = '0;
  logic prv_sof = 1'b0;
  logic [3:0] prv_frame = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [47:0] res_data;
  logic img_in_valid = 1'b0;
  logic [127:0] img_in_data = '0;
  logic img_out_valid;
  logic [127:0] img_out_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  hpf dut (
    .clk, .rst_n, .hclk, .hresetn,
    .sen_valid, .sen_ready, .sen_data, .sen_offset, .sen_sof, .sen_frame,
    .prv_valid, .prv_ready, .prv_data, .prv_offset, .prv_sof, .prv_frame,
    .res_valid, .res_ready, .res_data,
    .img_in_valid, .img_in_data, .img_out_valid, .img_out_data,
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready, .hreadyout, .hresp, .hrdata,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  always #(CORE_HALF) clk = ~clk;
  always #(FABRIC_HALF) hclk = ~hclk;

  int unknown = 0;
  int checked = 0;

  task automatic check_outputs(string phase, int cycle);
    logic [22:0] controls;
    controls = {sen_ready, prv_ready, res_valid, hreadyout, hresp, img_out_valid, scan_out};
    checked++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10)
        $display("XCHECK unknown %s cycle %0d: sen_ready %b prv_ready %b res_valid %b hreadyout %b hresp %b img_out_valid %b scan_out %b",
                 phase, cycle, sen_ready, prv_ready, res_valid, hreadyout, hresp, img_out_valid, scan_out);
    end
  endtask

  initial begin
    // Hold both resets for 24 clk cycles (209 ns), beyond the 160 ns that rst_n needs
    $timeformat(-9, 1, " ns", 0);
    $display("XCHECK applying rst_n and hresetn");
    repeat (24) @(posedge clk);

    // Release hresetn just after an hclk edge, then rst_n
    @(posedge hclk);
    #1 hresetn = 1'b1;
    $display("XCHECK released hresetn at %t", $time);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    $display("XCHECK released rst_n at %t", $time);

    // Keep every input idle and watch the control outputs. Hold res_ready low for the first half, so that an
    // unknown res_valid cannot be cleared by a pop.
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs("idle", cycle);
      res_ready = cycle >= IDLE_CYCLES / 2;
      if (cycle % 100 == 99)
        $display("XCHECK %0d idle cycles, %0d with an unknown control output", cycle + 1, unknown);
    end

    $display("XCHECK %0d of %0d clk cycles after reset had an unknown control output", unknown, checked);
    $display("XCHECK DONE %0d", unknown);
    $finish;
  end

endmodule
