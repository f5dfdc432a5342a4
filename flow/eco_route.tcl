# Routing of a metal-only ECO's changed nets, with every other net held as special wiring
source flow/settings.tcl
set scratch_def [setting ECO_SCRATCH_DEF $flow_dir/eco_scratch.def]
set changed_file [setting ECO_CHANGED_NETS $flow_dir/eco_changed_nets.txt]
set routed_def [setting ECO_ROUTED_DEF $flow_dir/eco_scratch_routed.def]
set eco_top_layer [setting ECO_TOP_LAYER M4]
file delete $routed_def

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $scratch_def
set_thread_count $thread_count
set block [ord::get_db_block]

# Nets to route
# The router takes every regular net that it finds, so the scratch DEF must leave exactly the
# changed nets regular, and none of them may have wiring yet.
set changed_channel [open $changed_file]
set changed [lsort [lsearch -all -inline -not [split [read $changed_channel] "\n"] ""]]
close $changed_channel
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend regular [$net getName]
  }
}
set regular [lsort $regular]
if {$regular ne $changed} {
  set extra [lmap name $regular { if {$name in $changed} continue; set name }]
  set missing [lmap name $changed { if {$name in $regular} continue; set name }]
  error "eco_route: the regular nets of $scratch_def are not the changed nets of $changed_file\
    ([llength $extra] more, such as [lrange $extra 0 4]; [llength $missing] missing, such as [lrange $missing 0 4])"
}
foreach name $changed {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    error "eco_route: changed net $name already has wiring"
  }
}
puts "eco_route: [llength $changed] changed nets to route on $min_routing_layer to $eco_top_layer"

# Global and detailed route
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_routing_layer-$eco_top_layer
global_route -congestion_report_file $report_dir/eco_route_congestion.rpt -verbose
set drc_report $report_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $eco_top_layer -verbose 1

# Leftover violations
# Held wires are fixed, and those of non-default rule nets stand wider than drawn to keep their
# spacing, so the router also reports faults between held wires alone. Only a fault that touches
# a changed net stops the step.
set changed_names [dict create]
foreach name $changed {
  dict set changed_names $name 1
}
set drc_channel [open $drc_report]
set drc_text [read $drc_channel]
close $drc_channel
set eco_violations 0
foreach sources [regexp -all -inline -line {^\s*srcs:.*$} $drc_text] {
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $changed_names [string range $source 4 end]]} {
      incr eco_violations
      puts "eco_route: on a changed net, [string trim $sources]"
      break
    }
  }
}
puts "eco_route: [regexp -all -line {^violation type:} $drc_text] violations reported,\
  $eco_violations of them on changed nets"
if {$eco_violations > 0} {
  error "eco_route: $eco_violations violations on changed nets, see $drc_report"
}
foreach name $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    error "eco_route: changed net $name has no wiring after routing"
  }
}

write_def $routed_def
