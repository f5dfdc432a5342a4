# view_block constraints with a renamed port and an output left without a budget
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 300 [get_ports {data_in[*] rst_n}]
set_input_delay -clock clk -max 300 [get_ports data_valid]
set_output_delay -clock clk -max 300 [get_ports {data_out[0]}]
set_false_path -from [get_ports {scan_en scan_in}]
