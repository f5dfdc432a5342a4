# Last setup, hold and electrical repairs on the routed layout
source flow/settings.tcl
source flow/corners.tcl
set block [open_stage_corners 8_route]
set ::clock_tree_built 1

# Shift mode first, in a constraint set of its own, because the functional constraints
# drop the hold checks of the scan inputs, which reach the first flop of each chain
# straight from the port while the clock arrives 300 ps later.
read_sdc sdc/shift.sdc
source $::layer_rc_tcl
set_wire_rc -clock -layer $::clock_layer
set_dont_use $::dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/9_eco_before.spef
read_spef $flow_dir/9_eco_before.spef

# Cell, place and nets of every instance, to find what the repairs touch
proc layout_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

remove_fillers
set before [layout_state]

global_route -start_incremental

# Port buffers
# Every port that switches gets a buffer of its own next to its pin, so the board's driver
# and load never meet the block's logic. Clock ports keep their trees.
buffer_ports -inputs -outputs

# Shift-mode hold
# The margin is 10 ps because sign-off's own extraction read the fast corner's shift hold
# about 6 ps worse than this stage did, and a 5 ps margin left one scan input 1.2 ps short.
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 {*}[expr {$hold_missed_only ? {-hold_missed_only} : {}}]
set_dont_use {HB*_ASAP7_75t_*}

# Functional mode from here on
load_timing

# Repairs
# The fill comes out first, so that new and larger cells find room in the rows. Hold keeps 5 ps here
# against the 15 ps of the clock tree stage, because at 10 ps a routed layout took over a thousand
# buffers to lift 30 endpoints.
set setup_margin $eco_setup_margin
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*_ASAP7_75t_*}

# scan_en slews
# Case analysis holds scan_en at 0, so the repairs above do not see the slew of its buffer tree,
# yet setup repair adds loads to it. The case is lifted for this last electrical repair. A 10%
# slew margin covers the difference between this extraction and sign-off's, which left one
# clock gate's SE pin 2 ps over.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Nets of new, removed, resized or moved cells lose their wires and are routed again, and the
# routed block is extracted
proc route_changes {before} {
  set touched {}
  set after [layout_state]
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
      foreach net_name [lindex $entry 2] {
        dict set touched $net_name 1
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
      foreach net_name [lindex $entry 2] {
        dict set touched $net_name 1
      }
    }
  }
  set rerouted 0
  foreach net_name [dict keys $touched] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
  global_route -end_incremental

  fill_rows
  detailed_route -output_drc $::report_dir/9_eco_drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -verbose 1

  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::flow_dir/9_eco.spef
  read_spef $::flow_dir/9_eco.spef
}

# Slew and load misses with the routed wires, scan_en tree included
proc electrical_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

route_changes $before

# Electrical rounds on the routed wires
# Rerouting a touched net can add enough via resistance to break the slew limit: one scan_en
# leaf net went from 137 ps to 325 ps at SS with the same cells. Such nets are repaired on
# their extracted wires and routed again, for at most three rounds.
for {set round 1} {$round <= 3 && [electrical_misses] > 0} {incr round} {
  puts "eco: electrical round $round, [electrical_misses] misses"
  remove_fillers
  set before [layout_state]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement
  route_changes $before
}
check_antennas -report_file $report_dir/9_eco_antenna.rpt

save_stage 9_eco
write_def $flow_dir/final.def
report_cell_mix $report_dir/9_eco_cells.rpt
report_clock_slacks $report_dir/9_eco_slack.rpt

unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $report_dir/9_eco_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
