# Routed length of the reference buses against their pins' half perimeter
source flow/settings.tcl
set layout_db [setting LAYOUT_DB $flow_dir/9_eco.odb]
set report_file [setting DETOUR_REPORT $report_dir/bus_detour.rpt]

read_db $layout_db
set block [ord::get_db_block]

# The reference banks' read data, from each macro output pin to its loads
set routed_total 0.0
set bound_total 0.0
set worst_ratio 0.0
set worst_net ""
set count 0
foreach inst [$block getInsts] {
  if {![string match *u_ref_ram_*.u_macro [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net [$net getName] of [$inst getName] has no routing in $layout_db"
    }
    set routed [ord::dbu_to_microns [$wire getLength]]
    set box [$net getTermBBox]
    set bound [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set routed_total [expr {$routed_total + $routed}]
    set bound_total [expr {$bound_total + $bound}]
    if {$bound > 0 && $routed / $bound > $worst_ratio} {
      set worst_ratio [expr {$routed / $bound}]
      set worst_net [$net getName]
    }
    incr count
  }
}
if {$count == 0} {
  error "no output net of a reference bank in $layout_db"
}

set report [open $report_file w]
puts $report [format "reference bank outputs: %d nets, routed %.0f um, half perimeter %.0f um, ratio %.3f" \
  $count $routed_total $bound_total [expr {$routed_total / $bound_total}]]
puts $report [format "worst net: %s, ratio %.2f" $worst_net $worst_ratio]
close $report
