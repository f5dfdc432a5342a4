# Scan shift mode constraints for dolerite_dpd (ps, fF)

# Clocks
# The tester drives every clock port from one 100 MHz shift clock, so the three clocks share a waveform here.
foreach clock {core_clk obs_clk apb_clk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test
# scan_en is held high while shifting, so every scan flop takes its scan input and every clock gate is open.
# The value 1 is set on the flops' SE pins, not on the port. On the port it would reach the clock gates'
# SE pins too, and while SE or ENA is 1 the gate's Liberty model keeps only its falling arc from CLK to
# GCLK, so OpenSTA would pass no rising edge and leave every register behind a gate, with the scan ports'
# links to them, untimed. A constant 0 on the gates' SE pins would time them but contradicts the 1 that
# the scan enable tree drives to the same nets. With the gates' SE left free the timer takes their
# unconditional arcs, the delay of the open gate, and times scan_en to the gates' SE pins like any input.
set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
if {[llength $scan_enable_pins]} {
    set_case_analysis 1 $scan_enable_pins
}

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

# Scan ports
# A chain may belong to any clock, and all of them follow the shift clock, so the scan ports count from core_clk.
set core_outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 3000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 3000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# scan_en reaches the clock gates' SE pins as a timed input, at the same 30% of the shift period
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Functional ports, at the same 30% of the shift period
set tx_inputs [get_ports {tx_in_tdata[*] tx_in_tvalid frame_strobe}]
set_input_delay {*}$core_outside -max 3000 $tx_inputs
set_input_delay {*}$core_outside -min 0 $tx_inputs
set tx_outputs [get_ports {tx_out_tdata[*] tx_out_tvalid}]
set_output_delay {*}$core_outside -max 3000 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

set obs_outside [at_mean_arrival obs_clk]
set obs_inputs [get_ports {obs_tdata[*] obs_tvalid}]
set_input_delay {*}$obs_outside -max 3000 $obs_inputs
set_input_delay {*}$obs_outside -min 0 $obs_inputs

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings
source sdc/crossings.sdc
