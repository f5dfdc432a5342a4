# Spare cell groups for metal-only ECOs
source $spare_types_file
set db [ord::get_db]

# The groups are placed at legal sites and set FIRM, so the timing-driven placement, legalization
# and every later repair work around them and a group never leaves its grid point. Left to
# legalization, a group would be spread over the rows that its neighbours leave free.

# Grid over the core
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $spare_pitch))}]
set grid_rows [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set site [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]

# Cells of one group, widest first, dealt to the group's rows so the rows end about even.
# Each row starts with the tie cell that holds its inputs.
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set members {}
foreach {type master_name needed count} $spare_types {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list $type $index $master [$master getWidth]]
  }
}
set members [lsort -integer -decreasing -index 3 $members]
set group_rows {}
set row_widths {}
for {set row 0} {$row < $spare_group_rows} {incr row} {
  lappend group_rows [list [list tielo [expr {$row + 1}] $tie_low [$tie_low getWidth]]]
  lappend row_widths [$tie_low getWidth]
}
# The group's TIEHI drives nothing yet. It gives an ECO a constant one, for an OAI22 used as
# a NOR2 for example.
lset group_rows 0 end+1 [list tiehi 1 $tie_high [$tie_high getWidth]]
lset row_widths 0 [expr {[lindex $row_widths 0] + [$tie_high getWidth]}]
foreach member $members {
  set narrowest 0
  for {set row 1} {$row < $spare_group_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} {
      set narrowest $row
    }
  }
  lset group_rows $narrowest end+1 $member
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $member 3]}]
}

# Taps lie inside the rows at fixed places, so a group steps over them. The footprint leaves room
# for two of them and a site of clearance on each side.
set tap_width [[$db findMaster $tap_master] getWidth]
set group_width [expr {[tcl::mathfunc::max {*}$row_widths] + 2 * $tap_width + 2 * $site}]
set group_height [expr {$spare_group_rows * $row_dbu}]

# Row segments and taps by row
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Macros with their halos, and the groups already placed with a clearance of one um
set clearance [ord::microns_to_dbu 1.0]
set obstacles {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Room for a group with its lower left corner at x, y
proc footprint_free {x y} {
  global group_width group_height core_x0 core_y0 core_x1 core_y1 obstacles segments row_dbu spare_group_rows
  set right [expr {$x + $group_width}]
  set top [expr {$y + $group_height}]
  if {$x < $core_x0 || $y < $core_y0 || $right > $core_x1 || $top > $core_y1} {
    return 0
  }
  foreach box $obstacles {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $left < $right && $y < $box_top && $bottom < $top} {
      return 0
    }
  }
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    set row_y [expr {$y + $row * $row_dbu}]
    set covered 0
    if {[dict exists $segments $row_y]} {
      foreach segment [dict get $segments $row_y] {
        lassign $segment left segment_right
        if {$left <= $x && $right <= $segment_right} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Offsets from a grid point, nearest first, in steps of ten sites and one row, up to where the
# group would reach into the next grid cell
set steps_x [expr {int(($pitch_x - $group_width) / 2 / (10 * $site))}]
set steps_y [expr {int(($pitch_y - $group_height) / 2 / $row_dbu)}]
set offsets {}
for {set step_x -$steps_x} {$step_x <= $steps_x} {incr step_x} {
  for {set step_y -$steps_y} {$step_y <= $steps_y} {incr step_y} {
    set dx [expr {$step_x * 10 * $site}]
    set dy [expr {$step_y * $row_dbu}]
    lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# The spare flops take core_clk's net, so the clock tree builder clocks them from the nearest
# leaf, and scan_en's net, on which scan stitching finds them like every other scan flop
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Cells of a group row by row from one site in, stepping over taps, with gate inputs and the
# flops' D tied low and outputs open
proc place_group {group group_x group_y} {
  global block group_rows spare_group_rows row_dbu segments taps site obstacles clearance group_width group_height
  global clock_net scan_enable cells area row_height
  lappend obstacles [list [expr {$group_x - $clearance}] [expr {$group_y - $clearance}] \
    [expr {$group_x + $group_width + $clearance}] [expr {$group_y + $group_height + $clearance}]]
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    set row_y [expr {$group_y + $row * $row_dbu}]
    set orient [lindex [lindex [dict get $segments $row_y] 0] 2]
    set row_taps [expr {[dict exists $taps $row_y] ? [dict get $taps $row_y] : {}}]
    set x [expr {$group_x + $site}]
    set tie_net ""
    foreach member [lindex $group_rows $row] {
      lassign $member type index master width
      foreach tap $row_taps {
        lassign $tap tap_left tap_right
        if {$x < $tap_right && $tap_left < $x + $width} {
          set x $tap_right
        }
      }
      set inst [odb::dbInst_create $block $master ${group}_${type}_$index]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr cells
      set area [expr {$area + [ord::dbu_to_microns $width] * $row_height}]

      if {$type eq "tielo"} {
        set tie_net [odb::dbNet_create $block ${group}_tie_[expr {$row + 1}]]
        [$inst findITerm L] connect $tie_net
      } elseif {$type eq "sdfh"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        continue
      } elseif {$type ne "tiehi"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      # Repair and buffering leave the gates and ties alone. A flop keeps no dont_touch, which
      # would stop the clock tree builder.
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
  }
}

# First free footprint among the offsets from a lower left corner
proc free_place {base_x base_y offsets} {
  foreach offset $offsets {
    lassign $offset distance dx dy
    if {[footprint_free [expr {$base_x + $dx}] [expr {$base_y + $dy}]]} {
      return [list [expr {$base_x + $dx}] [expr {$base_y + $dy}]]
    }
  }
  return {}
}

set report [open $report_dir/4_1_spares.rpt w]
puts $report [format "%-14s %9s %9s %9s %9s" group "grid x" "grid y" "x" "y"]
set groups 0
set cells 0
set area 0.0
set skipped {}
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set group [format "spare_x%02d_y%d" $column $grid_row]
    set centre_x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {$core_y0 + ($grid_row + 0.5) * $pitch_y}]
    set base_x [expr {$core_x0 + $site * round(($centre_x - $group_width / 2.0 - $core_x0) / $site)}]
    set base_y [expr {$core_y0 + $row_dbu * round(($centre_y - $group_height / 2.0 - $core_y0) / $row_dbu)}]
    set place [free_place $base_x $base_y $offsets]
    if {$place eq {}} {
      lappend skipped $group
      continue
    }
    lassign $place group_x group_y
    place_group $group $group_x $group_y
    lappend centres [list [expr {$group_x + $group_width / 2}] [expr {$group_y + $group_height / 2}]]
    incr groups
    puts $report [format "%-14s %9.2f %9.2f %9.2f %9.2f" $group [ord::dbu_to_microns [expr {round($centre_x)}]] \
      [ord::dbu_to_microns [expr {round($centre_y)}]] [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y]]
  }
}

# A unit that reaches fewer groups than its share of ECO 1's count needs gets one more, at the
# free place nearest the middle of its cells, named after its grid cell with a letter. Near a macro at the core's edge the grid leaves a
# unit with only three groups in reach, where four hold the count with its margin.
set needed_groups 0
foreach {type master_name needed count} $spare_types {
  if {$needed > 0} {
    set needed_groups [expr {max($needed_groups, int(ceil($spare_margin * $needed / double($count))))}]
  }
}
set unit_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(u_[a-z_]+)/} [$inst getName] -> unit]} {
    continue
  }
  set box [$inst getBBox]
  set tile [list [expr {([$box xMin] + [$box xMax]) / 2000}] [expr {([$box yMin] + [$box yMax]) / 2000}]]
  dict set unit_tiles $unit $tile 1
}
set reach [ord::microns_to_dbu $spare_reach]
set tile_size [ord::microns_to_dbu 1.0]
set offsets_wide {}
for {set step_x -40} {$step_x <= 40} {incr step_x} {
  for {set step_y -40} {$step_y <= 40} {incr step_y} {
    set dx [expr {$step_x * 10 * $site}]
    set dy [expr {$step_y * $row_dbu}]
    lappend offsets_wide [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
  }
}
set offsets_wide [lsort -integer -index 0 $offsets_wide]
dict for {unit tiles} $unit_tiles {
  set in_reach 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    foreach tile [dict keys $tiles] {
      lassign $tile tile_x tile_y
      if {hypot(($tile_x + 0.5) * $tile_size - $centre_x, ($tile_y + 0.5) * $tile_size - $centre_y) <= $reach} {
        incr in_reach
        break
      }
    }
  }
  while {$in_reach < $needed_groups} {
    set sum_x 0
    set sum_y 0
    foreach tile [dict keys $tiles] {
      lassign $tile tile_x tile_y
      incr sum_x $tile_x
      incr sum_y $tile_y
    }
    set middle_x [expr {($sum_x / double([dict size $tiles]) + 0.5) * $tile_size}]
    set middle_y [expr {($sum_y / double([dict size $tiles]) + 0.5) * $tile_size}]
    set base_x [expr {$core_x0 + $site * round(($middle_x - $group_width / 2.0 - $core_x0) / $site)}]
    set base_y [expr {$core_y0 + $row_dbu * round(($middle_y - $group_height / 2.0 - $core_y0) / $row_dbu)}]
    set place [free_place $base_x $base_y $offsets_wide]
    if {$place eq {}} {
      error "no free place for another spare group near $unit"
    }
    lassign $place group_x group_y
    set column [expr {int(($group_x + $group_width / 2 - $core_x0) / $pitch_x)}]
    set grid_row [expr {int(($group_y + $group_height / 2 - $core_y0) / $pitch_y)}]
    foreach letter {b c d e f g h} {
      set group [format "spare_x%02d_y%d%s" $column $grid_row $letter]
      if {[$block findInst ${group}_tielo_1] eq "NULL"} {
        break
      }
    }
    place_group $group $group_x $group_y
    lappend centres [list [expr {$group_x + $group_width / 2}] [expr {$group_y + $group_height / 2}]]
    incr groups
    incr in_reach
    puts $report [format "%-14s %9s %9s %9.2f %9.2f  for %s" $group - - [ord::dbu_to_microns $group_x] \
      [ord::dbu_to_microns $group_y] $unit]
  }
}
global_connect

set per_group [expr {$cells / max($groups, 1)}]
puts $report ""
puts $report "groups: $groups of [expr {$columns * $grid_rows}] grid points, pitch [format %.2f [ord::dbu_to_microns [expr {round($pitch_x)}]]] x [format %.2f [ord::dbu_to_microns [expr {round($pitch_y)}]]] um"
puts $report "no free rows near: [expr {[llength $skipped] ? [join $skipped {, }] : {none}}]"
puts $report "cells per group: $per_group ([join [lmap {type master needed count} $spare_types { string cat $count " " $type }] {, }], $spare_group_rows tie cells low and one high)"
puts $report "spare cells: $cells, [format %.1f $area] um2, group footprint [format %.2f [ord::dbu_to_microns $group_width]] x [format %.2f [ord::dbu_to_microns $group_height]] um"
close $report
puts "spares: $groups groups of $per_group cells, $cells cells, [format %.1f $area] um2"
if {$groups == 0} {
  error "no spare group found free rows"
}
