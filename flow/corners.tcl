# Corners and reports for the stages from the clock tree on

# Liberty of one corner. SIMPLE_RVT has two FF releases, and the older one matches the other corners.
proc corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# A checkpoint with SS for setup and hold and FF for hold
proc open_stage_corners {stage} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::flow_dir/$stage.odb
  set_thread_count $::thread_count
  return [ord::get_db_block]
}

# Worst slack and total negative slack of each clock at each corner
proc report_clock_slacks {file_name} {
  set report [open $file_name w]
  puts $report [format "%-8s %-6s %10s %10s %10s %10s" clock corner setup_wns setup_tns hold_wns hold_tns]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach corner {SS FF} {
      set row [list $clock $corner]
      foreach delay {max min} {
        set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
        set wns none
        if {[llength $worst]} {
          set wns [format %.1f [get_property [lindex $worst 0] slack]]
        }
        set failing [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
          -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        lappend row $wns [format %.1f $tns]
      }
      puts $report [format "%-8s %-6s %10s %10s %10s %10s" {*}$row]
    }
  }
  close $report
}

# Cell count and threshold voltage mix, fill and taps left out
proc report_cell_mix {file_name} {
  set counts {L 0 R 0 SL 0}
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set report [open $file_name w]
  puts $report [format "cells %d, cell area %.1f um2" $total $area]
  puts $report [format "LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  close $report
}

# Fill for every gap in the rows, with cells that carry only the supply rails
proc fill_rows {} {
  set fill_cells [lmap vt $::vt_tags { string cat FILLER_ASAP7_75t_ $vt }]
  lappend fill_cells {*}[lmap vt $::vt_tags { string cat FILLERxp5_ASAP7_75t_ $vt }]
  filler_placement $fill_cells
  global_connect
  check_placement
}
