# Timing-driven global placement with the chains in place
source flow/settings.tcl
set block [open_stage 4_2_scan_stitch]
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/4_3_place_global.rpt
report_design_area >> $report_dir/4_3_place_global.rpt

save_stage 4_3_place_global 1
