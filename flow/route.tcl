# Global and detailed routing on M2 to M7, antennas and fill
source flow/settings.tcl
source flow/corners.tcl
set block [open_stage_corners 7_cts]
set ::clock_tree_built 1
load_timing

# Global route
# A quarter of each layer is held back for the router's own detours, as the platform does.
# Without -allow_congestion global routing stops on overflow, so a congested layout never reaches
# detailed routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $report_dir/8_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slacks $report_dir/8_route_global_slack.rpt

# Antennas
repair_antennas
check_antennas -report_file $report_dir/8_route_antenna_global.rpt

# Fill
# Fill goes in ahead of detailed routing, so that the router sees the final rows.
fill_rows

# Detailed route
detailed_route -output_drc $report_dir/8_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/8_route_antenna.rpt

save_stage 8_route 1

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/8_route.spef
read_spef $flow_dir/8_route.spef
report_clock_slacks $report_dir/8_route_slack.rpt
