# view_block constraints that still read a file of the repository
create_clock -name clk -period 1000 [get_ports clk]
source sdc/crossings.sdc
