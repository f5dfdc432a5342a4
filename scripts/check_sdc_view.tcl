# A hand-off SDC read in a fresh session on the hand-off netlist, Liberty and SPEF
source flow/settings.tcl
source flow/corners.tcl
set corner [setting VIEW_CORNER SS]
set top [setting VIEW_TOP $design_name]
set netlist_file [setting VIEW_NETLIST ""]
set view_sdc [setting VIEW_SDC ""]
set view_spef [setting VIEW_SPEF ""]
foreach path [list $netlist_file $view_sdc $view_spef] {
  if {$path eq "" || ![file readable $path]} {
    error "check_sdc_view: cannot read '$path'"
  }
}

# Netlist at one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top
set_thread_count $thread_count

# Files outside the hand-off
set failures {}
set channel [open $view_sdc]
foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} [read $channel]] {
  lappend failures "constraints: source $sourced needs a file outside the hand-off"
}
close $channel
set reads [list constraints [list read_sdc $view_sdc] parasitics [list read_spef $view_spef]]
if {[llength $failures]} {
  set reads {}
}

# Constraints and parasitics
# Every warning of these two reads counts, most of all an object that is not found.
foreach {step command} $reads {
  if {[catch {with_output_to_variable read_log $command} message]} {
    lappend failures "$step stopped: $message"
    continue
  }
  foreach warning [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $read_log] {
    if {[regexp {(\w+) '([^']+)' not found} $warning -> kind name]} {
      lappend failures "$step: no $kind matches $name"
    } else {
      lappend failures "$step: $warning"
    }
  }
}

# Unconstrained endpoints
# An endpoint that only a set_max_delay bounds is listed by the timer as well, so it counts as
# unconstrained only when no path to it is timed at all. The timer also lists inputs that drive
# nothing (the unused address and sample bits), which end no path.
set listed ""
if {[llength $reads]} {
  with_output_to_variable listed { check_setup -verbose -unconstrained_endpoints }
}
set unconstrained {}
set unloaded {}
foreach line [regexp -all -inline -line {^\s+\S+$} $listed] {
  set endpoint [string trim $line]
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
    if {$object ne "" && [get_property $object direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]]} {
      lappend unloaded $endpoint
      continue
    }
  }
  if {$object eq ""} {
    lappend failures "the listed endpoint $endpoint is neither a pin nor a port"
    continue
  }
  with_output_to_variable paths { report_checks -to $object -format end }
  if {[string match "*No paths found*" $paths]} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained]} {
  lappend failures "endpoints without a timed path ([llength $unconstrained]): [join [lrange [lsort $unconstrained] 0 9] {, }]"
}

if {[llength $unloaded]} {
  puts "check_sdc_view: inputs that drive nothing: [join [lsort $unloaded] {, }]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach failure $failures {
  puts "check_sdc_view: FAIL [file tail $view_sdc] at $corner: $failure"
}
if {[llength $failures]} {
  error "check_sdc_view: [file tail $view_sdc] refused"
}
puts "check_sdc_view: [file tail $view_sdc] at $corner matches every object of [file tail $netlist_file]\
  and leaves no endpoint unconstrained"
