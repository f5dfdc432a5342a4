# First global placement, which the scan chains are stitched from
source flow/settings.tcl
set block [open_stage 3_pdn]
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -density $place_density -skip_routability

save_stage 4_1_place_global
