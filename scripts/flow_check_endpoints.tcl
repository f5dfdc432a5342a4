# Unconstrained endpoints of the placed design in OpenSTA, for one mode (CHECK_MODE, SDC_FILE, PLACED_DEF)
source flow/settings.tcl
set mode $::env(CHECK_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [slow_libraries] {
  read_liberty $lib
}
read_def [setting PLACED_DEF $flow_dir/4_3_place_global.def]
set_thread_count $thread_count
read_sdc $sdc_file

# An endpoint is unconstrained when no path to it is timed, for setup or for hold. One that only a
# set_max_delay bounds has a setup slack, so it counts as constrained. Pins held constant, clock pins
# and outputs that drive nothing end no data path and are left out.
set count 0
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port]} {
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
  } elseif {![$pin is_load]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] ne "X" || [sta::is_clock $pin]} {
    continue
  }
  incr count
  if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
    lappend unconstrained [get_full_name $pin]
  }
}

puts "flow check ($mode): $count endpoints, [llength $unconstrained] unconstrained"
foreach name [lrange [lsort $unconstrained] 0 19] {
  puts "flow check ($mode): unconstrained $name"
}
if {$count == 0 || [llength $unconstrained]} {
  error "flow check ($mode): endpoints are unconstrained or none were found"
}
