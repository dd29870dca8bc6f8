# hpf shift mode at slow_1p08V_125C, written by scripts/handoff/write_sdc.tcl for make handoff
# Generated from constraints/hpf_shift.sdc on the routed block. Each port budget counts from the clock arrival
# at the reference register that sign-off picks: the late arrival in each -max figure, the early
# arrival in each -min figure.
# core_clk: reference u_ingest.g_prv_bank[6].prv_bank[26]_reg/CLK, early 1.6532 ns, late 1.8273 ns
# hclk: reference u_ahb_regs.hrdata[26]_reg/CLK, early 0.4997 ns, late 0.5523 ns

set_units -time ns -capacitance pF
create_clock -name core_clk -period 40.0 [get_ports {clk}]
create_clock -name hclk -period 40.0 [get_ports {hclk}]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 1 [get_ports {scan_mode}]
set_case_analysis 1 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.0 [current_design]
set_input_delay -clock core_clk -max 11.8273 [get_ports {{scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} {scan_in[15]}}]
set_input_delay -clock core_clk -min 1.6532 [get_ports {{scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} {scan_in[15]}}]
set_output_delay -clock core_clk -max 8.1727 [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} {scan_out[13]} {scan_out[14]} {scan_out[15]}}]
set_output_delay -clock core_clk -min -1.6532 [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} {scan_out[13]} {scan_out[14]} {scan_out[15]}}]
set_input_delay -clock hclk -max 10.5523 [get_ports {scan_in[16]}]
set_input_delay -clock hclk -min 0.4997 [get_ports {scan_in[16]}]
set_output_delay -clock hclk -max 9.4477 [get_ports {scan_out[16]}]
set_output_delay -clock hclk -min -0.4997 [get_ports {scan_out[16]}]
set_input_delay -clock core_clk -max 11.8273 [get_ports {sen_valid sen_data* sen_offset* sen_sof sen_frame*}]
set_input_delay -clock core_clk -min 1.6532 [get_ports {sen_valid sen_data* sen_offset* sen_sof sen_frame*}]
set_input_delay -clock core_clk -max 11.8273 [get_ports {prv_valid prv_data* prv_offset* prv_sof prv_frame* res_ready}]
set_input_delay -clock core_clk -min 1.6532 [get_ports {prv_valid prv_data* prv_offset* prv_sof prv_frame* res_ready}]
set_input_delay -clock core_clk -max 11.8273 [get_ports {img_in_valid img_in_data*}]
set_input_delay -clock core_clk -min 1.6532 [get_ports {img_in_valid img_in_data*}]
set_output_delay -clock core_clk -max 8.1727 [get_ports {sen_ready prv_ready res_valid res_data* img_out_valid img_out_data*}]
set_output_delay -clock core_clk -min -1.6532 [get_ports {sen_ready prv_ready res_valid res_data* img_out_valid img_out_data*}]
set_input_delay -clock hclk -max 10.5523 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay -clock hclk -min 0.4997 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_output_delay -clock hclk -max 9.4477 [get_ports {hreadyout hresp hrdata*}]
set_output_delay -clock hclk -min -0.4997 [get_ports {hreadyout hresp hrdata*}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {hclk}]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks {hclk}] -to [get_clocks {core_clk}]
set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {hclk}]
set_false_path -hold -from [get_clocks {hclk}] -to [get_clocks {core_clk}]
set_propagated_clock [all_clocks]
