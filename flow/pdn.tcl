# Power grid from the M1 rails to the M7 feed straps
source flow/settings.tcl
set block [open_stage 2_2_scan_replace]

source flow/grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn 1
