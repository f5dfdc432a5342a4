# Clock trees, with the memories hung on the register tree
source flow/settings.tcl
source flow/corners.tcl
set block [open_stage_corners 6_repair]
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Register clock pins, memories included, as timer pin and database pin
proc clock_sinks {} {
  lmap pin [all_registers -clock_pins] { list $pin [$::block findITerm [get_full_name $pin]] }
}

# Memory clock pins off the clock nets
# The tree builder would give the 17 macros a tree of their own, clocked well ahead of the registers
# that they talk to, so their pins are taken off before the trees are built and put back on leaves after.
set macro_clock_pins {}
foreach sink [clock_sinks] {
  set iterm [lindex $sink 1]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# Trees
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -buf_list [list $clock_buffer] -root_buf $clock_root_buffer -max_skew 30

# Memory clock pins onto their own tree
# A leaf is a net of the tree, reached from the old net through tree buffers only, that drives
# register clock pins. Clock gates end the walk, so a memory stays in its own gated domain.
# Each memory clock pin gets a leaf buffer of its own at the pin, fed from the net that feeds the
# nearest leaf buffer, so that it sees about the same insertion delay as the registers around it.
proc tree_leaves {net_name} {
  set leaves {}
  set queue [list [$::block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set feed [$block findNet $net_name]
  set best_distance inf
  foreach leaf [tree_leaves $net_name] {
    set leaf_buffer [driver $leaf]
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set feed [[$leaf_buffer findITerm A] getNet]
      set best_distance $distance
    }
  }
  $iterm connect $feed
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name macro_clock_$index -net_name macro_clock_net_$index
  incr index
}

# Clocks left without a tree
# The tree builder can leave a clock of ten or fewer sinks on its gate or port. Those sinks get a
# buffer of their own, so that every register clock pin hangs on a tree buffer.
proc bare_sinks {} {
  set found {}
  foreach sink [clock_sinks] {
    lassign $sink pin iterm
    set net [$iterm getNet]
    set driver_master ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_master [[[$other getInst] getMaster] getName]
      }
    }
    if {![string match BUF* $driver_master]} {
      dict lappend found [$net getName] $pin
    }
  }
  return $found
}

set index 0
dict for {net_name pins} [bare_sinks] {
  puts "no tree on $net_name: [llength $pins] sinks"
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
    -buffer_name clock_leaf_$index -net_name clock_leaf_net_$index
  incr index
}
if {[dict size [bare_sinks]]} {
  error "clock sinks still without a tree: [dict keys [bare_sinks]]"
}
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/7_cts_tree.rpt

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Setup at SS, hold at SS and FF
# HB delay cells are barred before the tree because they are slow, and freed here for hold.
set setup_margin 10
set hold_margin 15
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin {*}[expr {$hold_missed_only ? {-hold_missed_only} : {}}]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slacks $report_dir/7_cts_slack.rpt
report_cell_mix $report_dir/7_cts_cells.rpt

save_stage 7_cts
