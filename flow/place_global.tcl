# First global placement, which the scan chains are stitched from
source flow/settings.tcl
set block [open_stage 3_pdn]
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -density $place_density -skip_routability

# Spare cell groups for metal-only ECOs, on the rows that the first placement left
if {$spare_pitch > 0} {
  source flow/spares.tcl
}

save_stage 4_1_place_global
