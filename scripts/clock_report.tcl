# Insertion delay and skew of each clock at one corner, registers and memory clock pins alike
source flow/settings.tcl
source flow/corners.tcl
set corner [setting CLOCK_CORNER SS]
set layout [setting LAYOUT_DB $flow_dir/9_eco.odb]
set spef_file [setting LAYOUT_SPEF ""]
set report_file [setting CLOCK_REPORT ""]

# One corner a session, as sign-off times them
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {[string match *.def $layout]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source $layer_rc_tcl
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
}

# A sink hangs on a tree when a tree buffer drives its net, not a port or a clock gate
proc on_tree {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [string match BUF* [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

set lines [list [format "corner %s, %s" $corner $layout]]
lappend lines [format "%-8s %6s %6s %5s %9s %9s %9s %7s %9s %9s %5s" \
  clock sinks flops macro insert_min insert_avg insert_max skew macro_min macro_max bare]
set failed {}
set extreme_lines {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latencies {}
  set macro_latencies {}
  set extremes {}
  set bare 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set latency [expr {($early + $late) / 2.0}]
    lappend latencies $latency
    lappend extremes [list $latency [get_full_name $pin]]
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_latencies $latency
    }
    if {![on_tree $iterm]} {
      incr bare
    }
  }
  set count [llength $latencies]
  if {$count == 0} {
    continue
  }
  set minimum [tcl::mathfunc::min {*}$latencies]
  set maximum [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  set macro_count [llength $macro_latencies]
  set macro_range {- -}
  if {$macro_count} {
    set macro_range [list [format %.1f [tcl::mathfunc::min {*}$macro_latencies]] \
      [format %.1f [tcl::mathfunc::max {*}$macro_latencies]]]
  }
  lappend lines [format "%-8s %6d %6d %5d %9.1f %9.1f %9.1f %7.1f %9s %9s %5d" $clock_name $count \
    [expr {$count - $macro_count}] $macro_count $minimum $mean $maximum [expr {$maximum - $minimum}] \
    {*}$macro_range $bare]
  set extremes [lsort -real -index 0 $extremes]
  lappend extreme_lines "$clock_name earliest [lindex $extremes 0 1], latest [lindex $extremes end 1]"
  if {$bare} {
    lappend failed "$clock_name has $bare sinks without a tree"
  }
}

set lines [concat $lines $extreme_lines]
puts [join $lines \n]
if {$report_file ne ""} {
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
}
if {[llength $failed]} {
  error "clock_report: [join $failed {; }]"
}
