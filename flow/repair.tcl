# Design and timing repair at the slow corner
source flow/settings.tcl
set block [open_stage 5_place_detail]
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage 6_repair 1

# Timing by clock
set report [open $report_dir/6_repair.rpt w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set hold [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  puts $report [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  failing %5d  hold WNS %8.1f ps" $clock \
    [get_property [lindex $worst 0] slack] $total [llength $failing] [get_property [lindex $hold 0] slack]]
}

# Area and density
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $report [format "cells %d, cell area %.1f um2, utilization %.1f %%" $cell_count $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Threshold voltage mix, against the 32 % cap on SLVT
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set flavour_total [tcl::mathop::+ {*}[dict values $flavours]]
puts $report [format "LVT %.1f %%, RVT %.1f %%, SLVT %.1f %% of %d cells" \
  [expr {100.0 * [dict get $flavours L] / $flavour_total}] [expr {100.0 * [dict get $flavours R] / $flavour_total}] \
  [expr {100.0 * [dict get $flavours SL] / $flavour_total}] $flavour_total]

# Band under the reference banks: cell density, and wire demand (RUDY) against the
# track supply of M2 to M7 in tiles of 10 um
set banks {}
foreach inst [$block getInsts] {
  if {[string match *u_ref_ram_* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set band_left [tcl::mathfunc::min {*}[lmap box $banks { $box xMin }]]
set band_right [tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]
set band_bottom [$core yMin]
set band_top [tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]]
set band_area [expr {[ord::dbu_to_microns [expr {$band_right - $band_left}]] * [ord::dbu_to_microns [expr {$band_top - $band_bottom}]]}]
set band_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![[$inst getMaster] isBlock] && $x > $band_left && $x < $band_right && $y > $band_bottom && $y < $band_top} {
    set band_cells [expr {$band_cells + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
}
puts $report [format "band under the banks: %.1f um2 of cells in %.1f um2, density %.1f %%" \
  $band_cells $band_area [expr {100.0 * $band_cells / $band_area}]]

set tile [ord::microns_to_dbu 10.0]
set supply 0.0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set supply [expr {$supply + 1.0 / [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]}]
}
set demand {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [$iterm getAvgXY]
  }
  foreach bterm [$net getBTerms] {
    lappend points [lrange [$bterm getFirstPinLocation] 1 2]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points { lindex $point end-1 }]
  set ys [lmap point $points { lindex $point end }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$x1 < $band_left || $x0 > $band_right || $y1 < $band_bottom || $y0 > $band_top} {
    continue
  }
  set width [expr {max($x1 - $x0, $tile / 10)}]
  set height [expr {max($y1 - $y0, $tile / 10)}]
  set density [expr {($width + $height) / double($width * $height)}]
  for {set column [expr {max($x0, $band_left) / $tile}]} {$column <= min($x1, $band_right) / $tile} {incr column} {
    for {set row [expr {max($y0, $band_bottom) / $tile}]} {$row <= min($y1, $band_top) / $tile} {incr row} {
      set overlap_x [expr {min($x0 + $width, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      set overlap_y [expr {min($y0 + $height, ($row + 1) * $tile) - max($y0, $row * $tile)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set key "$column $row"
        if {![dict exists $demand $key]} {
          dict set demand $key 0.0
        }
        dict set demand $key [expr {[dict get $demand $key] + $density * $overlap_x * $overlap_y}]
      }
    }
  }
}
set ratios {}
dict for {key wire} $demand {
  lassign $key column row
  if {$column * $tile >= $band_left && ($column + 1) * $tile <= $band_right && $row * $tile >= $band_bottom && ($row + 1) * $tile <= $band_top} {
    lappend ratios [expr {$wire / double($tile * $tile) / ($supply * [ord::dbu_to_microns 1])}]
  }
}
if {[llength $ratios]} {
  puts $report [format "band wire demand over track supply (RUDY, 10 um tiles): mean %.2f, worst %.2f" \
    [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}] [tcl::mathfunc::max {*}$ratios]]
}
close $report

# APB port paths
report_checks -path_delay max -from [get_ports apb_p*] -format full_clock_expanded -digits 1 > $report_dir/6_repair_apb.rpt
report_checks -path_delay max -to [get_ports {apb_prdata* apb_pready apb_pslverr irq}] -format full_clock_expanded \
  -digits 1 >> $report_dir/6_repair_apb.rpt

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $report_dir/6_repair_paths.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report_dir/6_repair_paths.rpt
