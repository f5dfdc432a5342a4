# Functional mode constraints for dolerite_dpd (ps, fF)

# Clocks
create_clock -name core_clk -period 904.224 [get_ports core_clk]
set_clock_uncertainty -setup 27.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name obs_clk -period 5425.347 [get_ports obs_clk]
set_clock_uncertainty -setup 162.8 [get_clocks obs_clk]
set_clock_uncertainty -hold 8 [get_clocks obs_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test
# scan_en is held low in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Transmit input and output
set core_outside [at_mean_arrival core_clk]
set tx_inputs [get_ports {tx_in_tdata[*] tx_in_tvalid frame_strobe}]
set_input_delay {*}$core_outside -max 360 $tx_inputs
set_input_delay {*}$core_outside -min 0 $tx_inputs
set tx_outputs [get_ports {tx_out_tdata[*] tx_out_tvalid}]
set_output_delay {*}$core_outside -max 410 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# Observation input
set obs_outside [at_mean_arrival obs_clk]
set obs_inputs [get_ports {obs_tdata[*] obs_tvalid}]
set_input_delay {*}$obs_outside -max 2700 $obs_inputs
set_input_delay {*}$obs_outside -min 0 $obs_inputs

# APB and interrupt
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$apb_outside -max 5500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# While scan_en is held 0 the chains carry no functional data, so the scan ports get no budget here.
# Their paths are still bounded by one shift period. Their hold checks are dropped, because no flop then
# takes its SI input and the tester samples scan_out only while shifting. The shift mode checks the hold
# of every link from scan_in and to scan_out.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings
source sdc/crossings.sdc
