# Netlist of the routed database that ECO 1 starts from
source flow/settings.tcl
read_db [setting ECO_START build/flow/9_eco.odb]
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/eco1_start.v
