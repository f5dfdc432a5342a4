# Shift constraints that hold the clock gate's SE at 1 through scan_en alone
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock core_clk 3000 [get_ports {enable data_in scan_in}]
set_output_delay -clock core_clk 3000 [get_ports {scan_out data_out}]
