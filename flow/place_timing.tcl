# Timing-driven global placement with the chains in place
source flow/settings.tcl
set block [open_stage 4_2_scan_stitch]
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Left to itself the timing-driven placement keeps its own buffers, mostly inverter pairs on flop
# outputs, about 6,000 in release 2.0 where the repair stage alone needed about 2,600.
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  {*}[expr {$place_keep_buffers ? {} : {-keep_resize_below_overflow 0}}]

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/4_3_place_global.rpt
report_design_area >> $report_dir/4_3_place_global.rpt

save_stage 4_3_place_global 1
