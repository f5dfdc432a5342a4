# ECO 1 on release 1.0's routed database: the patched logic's new cells in free sites, nothing else moved
source flow/settings.tcl
source flow/corners.tcl
set start_db [setting ECO_START build/flow/9_eco.odb]
set edits_tcl [setting ECO_EDITS $flow_dir/eco1_edits.tcl]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $start_db
set_thread_count $thread_count
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set changes [open $report_dir/10_eco1_changes.rpt w]
global_route -start_incremental

# Edits from the patch
# Each new cell and net gets the name that the patch gives it, and an endpoint that changed is
# moved to its new driver. Nets taken from the layout must exist, or the patch is stale.
set new_insts {}
set touched [dict create]
set rewired {}

proc find_net {kind name} {
  if {$kind eq "new"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: the layout has no net $name"
  }
  return $net
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  lappend ::new_insts $inst
}

proc eco_connect {inst_name pin kind net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $inst_name has no pin $pin"
  }
  if {$kind eq "clock"} {
    lappend ::clock_pins $iterm
    return
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set ::touched [$old_net getName] 1
    $iterm disconnect
    lappend ::rewired "$inst_name/$pin"
  }
  set net [find_net $kind $net_name]
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set clock_pins {}
source $edits_tcl
puts $changes "added cells: [llength $new_insts]"
foreach inst $new_insts {
  puts $changes "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $changes "rewired endpoints: [llength $rewired]"
foreach pin $rewired {
  puts $changes "  rewired $pin"
}

# Dead logic
# Cells whose outputs lost every load to the edits are removed, and their inputs are looked at
# in turn, so the old cones go and nothing else does.
proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }
}

proc net_is_read {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_is_read $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set dead 1
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL" && [net_is_read [$output getNet]]} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial]} {
          dict set touched [$other_net getName] 1
          lappend next [$other_net getName]
        }
      }
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  set candidates [lsort -unique $next]
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
  }
}
puts $changes "removed cells: [llength $removed]"
foreach entry $removed {
  puts $changes "  removed $entry"
}

# Places of the new cells
# Each new cell starts at the centre of its loads and of the drivers of its inputs, in a few
# passes so that chains of new cells settle between their ends. Inputs on nets with more than
# twelve pins are left out, because a reset or enable spread over the block would pull the
# cell away from the registers that it serves.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set output [$iterm isOutputSignal]
      if {!$output && [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || (!$output && ![$other isOutputSignal])} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
          continue
        }
        lassign [inst_centre $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco1: [$inst getName] connects to no placed cell"
  }
}

# The new flop's clock comes from the leaf net of the nearest flop that the patch rewired
foreach iterm $clock_pins {
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  set best_distance 0
  foreach pin $rewired {
    set other [$block findInst [file dirname $pin]]
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [inst_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no clock net near [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict set touched [$best getName] 1
  puts $changes "clock of [[$iterm getInst] getName]: [$best getName]"
}

# Room for the new cells
# Fill within 2 um and one row of each new cell's start is taken out, every other cell is
# locked, and the legalizer then puts the new cells into the gaps.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set margin_x [expr {2 * [$block getDefUnits]}]
set freed {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_insts {
    lassign [inst_centre $new] x y
    if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x &&
        [$box yMax] > $y - $row_height && [$box yMin] < $y + $row_height} {
      lappend freed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement_status} $status {
  [$block findInst $name] setPlacementStatus $placement_status
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $changes "  placed [$inst getName] at [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
}

# Fill again
# Fill that a new cell does not cover goes back under its old name, and the last gaps get new fill.
set refilled 0
set lost {}
foreach entry $freed {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set fill_box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  set covered 0
  foreach new $new_insts {
    set box [$new getBBox]
    if {[$box xMax] > [lindex $fill_box 0] && [$box xMin] < [lindex $fill_box 2] &&
        [$box yMax] > [lindex $fill_box 1] && [$box yMin] < [lindex $fill_box 3]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend lost $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr refilled
}
puts $changes "fill under new cells: [llength $lost]"
foreach name $lost {
  puts $changes "  fill removed $name"
}
set fill_cells [lmap vt $vt_tags { string cat FILLER_ASAP7_75t_ $vt }]
lappend fill_cells {*}[lmap vt $vt_tags { string cat FILLERxp5_ASAP7_75t_ $vt }]
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement

# Routing of the touched nets
# Only nets whose pins changed lose their wires. The router then routes them and repairs what
# they disturb.
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts $changes "nets touched: [dict size $touched], wires removed: $rerouted"
close $changes
global_route -end_incremental
detailed_route -output_drc $report_dir/10_eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/10_eco1_antenna.rpt

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/10_eco1.spef
read_spef $flow_dir/10_eco1.spef

save_stage 10_eco1
write_def $flow_dir/final.def
report_cell_mix $report_dir/10_eco1_cells.rpt
report_clock_slacks $report_dir/10_eco1_slack.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $report_dir/10_eco1_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
