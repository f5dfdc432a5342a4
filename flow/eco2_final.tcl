# ECO 2's layout as a database: the spliced DEF read back, extracted, and timed through the changed nets
source flow/settings.tcl
source flow/corners.tcl
set final_def [setting ECO2_FINAL_DEF $flow_dir/final.def]
set changed_file [setting ECO2_CHANGED $flow_dir/10_eco2_changed_nets.txt]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final_def
set_thread_count $thread_count
set block [ord::get_db_block]

# The DEF lists the supply pins first, where release 2.0's database has them last, and the
# abstract follows the database's order. They are made again, the same, at the end, so that the
# abstract stays release 2.0's byte for byte.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io_type [$bterm getIoType]
  set sig_type [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io_type
  $bterm setSigType $sig_type
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
  }
}

set ::clock_tree_built 1
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/10_eco2.spef
read_spef $flow_dir/10_eco2.spef
check_antennas -report_file $report_dir/10_eco2_antenna.rpt
save_stage 10_eco2

report_cell_mix $report_dir/10_eco2_cells.rpt
report_clock_slacks $report_dir/10_eco2_slack.rpt

# Worst setup and hold through each changed net, at each corner, in ps. The search returns one
# path for each path group, so the slacks are sorted and the least is taken.
set handle [open $changed_file]
set changed [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set report [open $report_dir/10_eco2_nets.rpt w]
puts $report [format "%-28s %-6s %10s %10s" net corner setup_ps hold_ps]
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco2_final: no net $name in the layout"
  }
  foreach corner {SS FF} {
    set row [list $name $corner]
    foreach delay {max min} {
      set paths [find_timing_paths -through $net -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {$paths eq ""} {
        lappend row untimed
      } else {
        set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
        lappend row [format "%.1f" [lindex $slacks 0]]
      }
    }
    puts $report [format "%-28s %-6s %10s %10s" {*}$row]
  }
}
close $report
foreach corner {SS FF} {
  foreach delay {max min} {
    report_checks -through [get_nets $changed] -scenes $corner -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 4 > $report_dir/10_eco2_paths_${corner}_$delay.rpt
  }
}
puts "eco2_final: [llength $changed] changed nets timed at SS and FF"
