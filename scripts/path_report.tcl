# Worst paths, port budgets and crossing bounds of the routed layout, one mode at one corner
source flow/settings.tcl
source flow/corners.tcl
set corner [setting PATH_CORNER SS]
set mode [setting PATH_MODE func]
set sdc_file [setting SDC_FILE sdc/$mode.sdc]
set layout [setting LAYOUT_DB $flow_dir/9_eco.odb]
set spef_file [setting LAYOUT_SPEF $flow_dir/9_eco.spef]
set report_file [setting PATH_REPORT ""]
set path_count [setting PATH_COUNT 10]
set path_checks [setting PATH_CHECKS [dict get {SS max TT {max min} FF min} $corner]]
# An ECO's list of changed nets, one a line: the worst setup and hold path through each
set nets_file [setting PATH_NETS ""]

set inputs [list layout $layout SPEF $spef_file constraints $sdc_file]
if {$nets_file ne ""} {
  lappend inputs "net list" $nets_file
}
foreach {what file_name} $inputs {
  if {![file readable $file_name]} {
    error "path_report: no $what at $file_name"
  }
}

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
set_thread_count $thread_count

# Parasitics before and after the constraints, as sign-off reads them. The port budgets then count
# from registers picked on extracted clock arrivals, and the loads that the constraints set reach
# the nets' reduced models, which the timer keeps from the first arrival asked for.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
source $layer_rc_tcl
read_spef $spef_file

# Unit of an instance: the first level of its name, or the top for cells that the flow added there
proc unit_of {instance} {
  if {[regexp {^([^/]+)/} $instance -> unit]} {
    return $unit
  }
  return (top)
}

proc is_macro {instance} {
  set inst [$::block findInst $instance]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Paths of a report_checks text, one dict each. A register's clock-to-output counts as cell delay,
# a port's input delay and driver as its launch. Every line must be understood.
proc read_paths {text} {
  set number {(-?[0-9.]+)}
  set paths {}
  set state outside
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start pins {}]
      set state header
      continue
    }
    switch $state {
      header {
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
          dict set path end $end
        } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
          dict set path group $group
        } elseif {[regexp {^Path Type: (max|min)$} $line]} {
        } elseif {[regexp {^\s+\(.*\)$} $line]} {
        } elseif {[regexp {^\s*Delay\s+Time\s+Description$} $line]} {
          set state data
        } else {
          error "path_report: unparsed line in a path header: $line"
        }
      }
      data {
        if {[regexp "^\\s*$number\\s+$number\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\\S+)\\)$" $line -> delay time edge pin cell]} {
          dict lappend path pins [list $pin $cell $delay $time]
        } elseif {[regexp "^\\s*$number\\s+data arrival time$" $line -> arrival]} {
          dict set path arrival $arrival
          set state required
        } elseif {[regexp {^-+$} $line]
                  || [regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)$" $line]
                  || [regexp "^\\s*$number\\s+$number\\s+clock network delay \\((propagated|ideal)\\)$" $line]
                  || [regexp "^\\s*$number\\s+$number\\s+clock source latency$" $line]
                  || [regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+input external delay$" $line]} {
        } else {
          error "path_report: unparsed line in a data path: $line"
        }
      }
      required {
        if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
          dict set path slack $slack
          lappend paths [summarize $path]
          set state outside
        }
      }
      outside {
        error "path_report: unparsed line between paths: $line"
      }
    }
  }
  if {$state ne "outside"} {
    error "path_report: the path report ends inside a path"
  }
  return $paths
}

proc summarize {path} {
  set start [dict get $path start]
  set pins [dict get $path pins]
  set launch_index -1
  for {set index 0} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins $index] pin cell
    if {$pin eq $start || ($cell ni {in out} && [instance_of $pin] eq $start && [pin_is_output $pin])} {
      set launch_index $index
      break
    }
  }
  if {$launch_index < 0} {
    error "path_report: no launch pin of $start in its path to [dict get $path end]"
  }
  lassign [lindex $pins $launch_index] pin cell delay time
  set cell_delay 0.0
  if {$cell in {in out}} {
    set launch $time
  } else {
    set launch [expr {$time - $delay}]
    set cell_delay $delay
  }
  set wire_delay 0.0
  set depth 0
  set buffers 0
  foreach entry [lrange $pins $launch_index+1 end] {
    lassign $entry pin cell delay
    if {$cell ni {in out} && [pin_is_output $pin]} {
      set cell_delay [expr {$cell_delay + $delay}]
      incr depth
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
  }
  set arrival [dict get $path arrival]
  if {abs($launch + $cell_delay + $wire_delay - $arrival) > 0.01 * [llength $pins]} {
    error "path_report: the delays to [dict get $path end] add up to [expr {$launch + $cell_delay + $wire_delay}], not $arrival"
  }
  lassign [lindex $pins $launch_index] start_pin start_cell
  lassign [lindex $pins end] end_pin end_cell
  return [dict merge $path [dict create cell_delay $cell_delay wire_delay $wire_delay \
    depth $depth buffers $buffers start_pin $start_pin start_cell $start_cell end_pin $end_pin end_cell $end_cell]]
}

proc instance_of {pin} {
  return [string range $pin 0 [string last / $pin]-1]
}

proc pin_is_output {pin} {
  set iterm [$::block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "path_report: no pin $pin in the layout"
  }
  return [expr {[$iterm getIoType] eq "OUTPUT"}]
}

# Worst endpoints of one check, each endpoint once
proc worst_paths {delay count} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
      -fields {input_pins} -digits 3
  }
  set seen {}
  set found {}
  foreach path [read_paths $text] {
    if {[dict exists $seen [dict get $path end]]} {
      continue
    }
    dict set seen [dict get $path end] 1
    lappend found $path
  }
  if {![llength $found]} {
    error "path_report: no [check_name $delay] path in $::mode mode at $::corner"
  }
  return [lmap path $found { list [dict get $path slack] $path }]
}

proc pin_label {pin cell} {
  if {$cell in {in out}} {
    return "$pin (port)"
  }
  if {[is_macro [instance_of $pin]]} {
    return "$pin (macro $cell)"
  }
  return $pin
}

proc path_lines {title paths count} {
  set lines [list "" $title]
  lappend lines [format "%4s %9s  %-11s %5s %5s %9s %9s  %-15s %-15s" # slack group depth bufs cell wire \
    "start unit" "end unit"]
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    set path [lindex $entry 1]
    incr rank
    set start_pin [dict get $path start_pin]
    set end_pin [dict get $path end_pin]
    set start_unit [expr {[dict get $path start_cell] in {in out} ? "port" : [unit_of [instance_of $start_pin]]}]
    set end_unit [expr {[dict get $path end_cell] in {in out} ? "port" : [unit_of [instance_of $end_pin]]}]
    lappend lines [format "%4d %9.1f  %-11s %5d %5d %9.1f %9.1f  %-15s %-15s" $rank [dict get $path slack] \
      [dict get $path group] [dict get $path depth] [dict get $path buffers] [dict get $path cell_delay] \
      [dict get $path wire_delay] $start_unit $end_unit]
    lappend lines "       from [pin_label $start_pin [dict get $path start_cell]]"
    lappend lines "       to   [pin_label $end_pin [dict get $path end_cell]]"
  }
  return $lines
}

# Worst path of a query, as slack and the names of its ends
proc worst_of {delay args} {
  set found [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $found]} {
    return {}
  }
  set path [lindex $found 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc check_name {delay} {
  return [expr {$delay eq "max" ? "setup" : "hold"}]
}

set mode_title [dict get {func Functional shift "Scan shift"} $mode]
set lines [list "$mode_title mode ($sdc_file) at $corner"]
lappend lines "layout $layout, parasitics $spef_file"

# Summary of the session
foreach delay {max min} {
  set worst [worst_of $delay]
  if {![llength $worst]} {
    error "path_report: no [check_name $delay] path in $mode mode at $corner"
  }
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  lappend lines [format "worst %s slack %.1f ps, %d failing endpoints" [check_name $delay] [lindex $worst 0] \
    [llength $failing]]
}

# Worst endpoints
foreach delay $path_checks {
  set paths [worst_paths $delay $path_count]
  set lines [concat $lines [path_lines "Worst [check_name $delay] endpoints (ps; depth and buffers count the cells after the launch)" \
    $paths $path_count]]
}

# Paths through the changed nets of an ECO
if {$nets_file ne ""} {
  set channel [open $nets_file]
  set changed_nets [lsearch -all -inline -not [split [string trim [read $channel]] \n] ""]
  close $channel
  if {![llength $changed_nets]} {
    error "path_report: $nets_file names no net"
  }
  lappend lines "" "Worst paths through the changed nets of $nets_file (ps)"
  lappend lines [format "%-28s %-6s %9s  %s" net check slack "worst path"]
  foreach net_name $changed_nets {
    set net [get_nets -quiet $net_name]
    if {![llength $net]} {
      error "path_report: no net $net_name in the layout"
    }
    foreach delay {max min} {
      set worst [worst_of $delay -through $net]
      if {[llength $worst]} {
        lassign $worst slack start end
        lappend lines [format "%-28s %-6s %9.1f  %s > %s" $net_name [check_name $delay] $slack $start $end]
      } else {
        lappend lines [format "%-28s %-6s %9s  no timed path" $net_name [check_name $delay] -]
      }
    }
  }
}

# Port budgets by interface
set interfaces {
  tx_in         in   {tx_in_tdata[*] tx_in_tvalid}
  frame_strobe  in   {frame_strobe}
  tx_out        out  {tx_out_tdata[*] tx_out_tvalid}
  obs           in   {obs_tdata[*] obs_tvalid}
  "APB in"      in   {apb_psel}
  "APB in"      in   {apb_penable}
  "APB in"      in   {apb_pwrite}
  "APB in"      in   {apb_paddr[*]}
  "APB in"      in   {apb_pwdata[*]}
  "APB in"      in   {apb_pstrb[*]}
  "APB out"     out  {apb_prdata[*]}
  "APB out"     out  {apb_pready}
  "APB out"     out  {apb_pslverr}
  irq           out  {irq}
}
if {$mode eq "shift"} {
  lappend interfaces scan_in in {scan_in[*]} scan_out out {scan_out[*]}
}
lappend lines "" "Port budgets (ps)"
lappend lines [format "%-13s %-31s %-6s %9s  %s" interface ports check slack "worst path"]
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set shown_ports [join $patterns ", "]
  foreach delay {max min} {
    set worst [worst_of $delay $side $ports]
    if {![llength $worst]} {
      error "path_report: no [check_name $delay] path [expr {$direction eq "in" ? "from" : "to"}] $shown_ports"
    }
    lassign $worst slack start end
    lappend lines [format "%-13s %-31s %-6s %9.1f  %s > %s" $interface $shown_ports [check_name $delay] $slack $start $end]
    set interface ""
    set shown_ports ""
  }
}

# Crossing bounds
# The crossings file is read a second time with its exception commands replaced by recorders,
# so every bound is found with the objects that it was given, its line and the label above it.
namespace eval ::crossing_scan {
  variable exceptions {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
    proc $command {args} [format {
      variable exceptions
      lappend exceptions [list %s [dict get [info frame -1] line] $args]
    } $command]
  }
  source sdc/crossings.sdc
}
set channel [open sdc/crossings.sdc]
set crossing_text [split [read $channel] \n]
close $channel

proc label_above {line_number} {
  set label ""
  for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $::crossing_text $index]
    if {[regexp {^#\s*(.*)$} $text -> comment]} {
      set label $comment
    } elseif {$label ne ""} {
      break
    }
  }
  return $label
}

proc object_kind {object} {
  if {![catch {get_property $object period}]} {
    return clocks
  }
  if {![catch {get_property $object ref_name}]} {
    return cells
  }
  return [expr {[get_property $object is_port] ? "ports" : "pins"}]
}

proc describe {objects} {
  set kinds {}
  foreach object $objects {
    dict incr kinds [object_kind $object]
  }
  if {[dict keys $kinds] eq "clocks"} {
    return "[expr {[llength $objects] > 1 ? "clocks" : "clock"}] [join [lmap clock $objects { get_name $clock }] {, }]"
  }
  return [join [lmap {kind count} $kinds { string cat $count " " $kind }] ", "]
}

lappend lines "" "Crossing bounds in sdc/crossings.sdc (ps)"
set last_label ""
foreach exception $::crossing_scan::exceptions {
  lassign $exception command line_number arguments
  set options [dict create]
  set value ""
  set flags {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      dict set options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      set value $word
    }
  }
  if {![dict exists $options -from] || ![dict exists $options -to]} {
    error "path_report: line $line_number of sdc/crossings.sdc has no -from and -to"
  }
  set label [label_above $line_number]
  if {$label ne $last_label} {
    lappend lines $label
    set last_label $label
  }
  set span "from [describe [dict get $options -from]] to [describe [dict get $options -to]]"
  switch $command {
    set_max_delay - set_min_delay {
      set delay [expr {$command eq "set_max_delay" ? "max" : "min"}]
      set worst [worst_of $delay {*}$options]
      if {![llength $worst]} {
        error "path_report: no path under the $command of line $line_number in sdc/crossings.sdc"
      }
      lassign $worst slack start end
      lappend lines [format "  line %3d  %s %s %s" $line_number $command $value $span]
      lappend lines [format "            %s slack %.1f, %s > %s" [check_name $delay] $slack $start $end]
    }
    set_false_path {
      set check [expr {"-hold" in $flags ? "hold" : ("-setup" in $flags ? "setup" : "setup and hold")}]
      lappend lines [format "  line %3d  %s %s %s, %s not checked" $line_number $command [join $flags] $span $check]
    }
    default {
      error "path_report: $command on line $line_number of sdc/crossings.sdc is not reported"
    }
  }
}
if {![llength $::crossing_scan::exceptions]} {
  error "path_report: no bound found in sdc/crossings.sdc"
}

set lines [lmap line $lines { string trimright $line }]
puts [join $lines \n]
if {$report_file ne ""} {
  set report [open $report_file w]
  puts $report [join $lines \n]
  puts $report ""
  close $report
}
