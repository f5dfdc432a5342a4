# Share of each upper layer's routing tracks that the power grid takes
set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "build/flow/9_eco.odb"}]
set report_file [expr {[info exists ::env(GRID_SHARE_REPORT)] ? $::env(GRID_SHARE_REPORT) : ""}]
set checked_layers {M4 M5 M6 M7}
set share_limit 25.0

# The grid stage sources this on its open block, and there a share over the limit is only reported
set grid_stage [expr {[ord::get_db_block] ne "NULL"}]
if {$grid_stage} {
  set layout "the grid stage"
  set report_file $report_dir/3_pdn_tracks.rpt
} elseif {[string match *.def $layout]} {
  read_lef $::env(TECH_LEF)
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
if {[$core dx] == 0} {
  set core [$block getDieArea]
}

# A track is lost to the grid wherever a wire of minimum width on it would come closer to a grid
# shape than the spacing that the technology asks beside that shape. The track grids are the
# layout's own.
proc grid_boxes {layer} {
  set boxes {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend boxes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Spacing between a wire of minimum width and a shape of the given width that runs beside it
# for the given length. The layer's spacing table looks up the wider of the two, so a wide strap
# keeps more tracks clear than the minimum spacing alone would.
proc wire_spacing {layer width length} {
  set width [expr {max($width, [$layer getWidth])}]
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing $width $length]
  } else {
    set spacing [$layer getSpacing]
  }
  if {$spacing <= 0} {
    error "grid_share: [$layer getName] has no spacing rule in the technology"
  }
  return $spacing
}

# Covered length of a list of intervals
proc covered_length {intervals} {
  set total 0
  set reach ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$reach eq "" || $low > $reach} {
      if {$reach ne ""} {
        incr total [expr {$reach - $start}]
      }
      set start $low
      set reach $high
    } elseif {$high > $reach} {
      set reach $high
    }
  }
  if {$reach ne ""} {
    incr total [expr {$reach - $start}]
  }
  return $total
}

set failed {}
set lines {}
set shape_count 0
foreach layer_name $checked_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "grid_share: $layer_name is not a routing layer of the technology"
  }
  if {[$layer getDirection] ni {HORIZONTAL VERTICAL} || [$layer getWidth] <= 0} {
    error "grid_share: $layer_name has no preferred direction or minimum width"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "grid_share: $layer_name has no tracks in $layout"
  }

  # Tracks across the core, and the span of each
  if {$vertical} {
    set tracks [$track_grid getGridX]
    set across_low [$core xMin]
    set across_high [$core xMax]
    set along_low [$core yMin]
    set along_high [$core yMax]
  } else {
    set tracks [$track_grid getGridY]
    set across_low [$core yMin]
    set across_high [$core yMax]
    set along_low [$core xMin]
    set along_high [$core xMax]
  }
  set tracks [lsort -integer -unique [lmap track $tracks {
    expr {$track >= $across_low && $track <= $across_high ? $track : [continue]}
  }]]
  if {[llength $tracks] == 0} {
    error "grid_share: $layer_name has no tracks in its own direction across the core of $layout"
  }

  # Lost stretches per track, each shape with the spacing that its width and run length need
  set lost {}
  set widest_spacing 0
  foreach box [grid_boxes $layer] {
    lassign $box x_low y_low x_high y_high
    if {$vertical} {
      lassign [list $x_low $x_high $y_low $y_high] low high start end
    } else {
      lassign [list $y_low $y_high $x_low $x_high] low high start end
    }
    set start [expr {max($start, $along_low)}]
    set end [expr {min($end, $along_high)}]
    if {$end <= $start} {
      continue
    }
    incr shape_count
    set shape_width [expr {min($x_high - $x_low, $y_high - $y_low)}]
    set spacing [wire_spacing $layer $shape_width [expr {$end - $start}]]
    set widest_spacing [expr {max($widest_spacing, $spacing)}]
    set keep_out [expr {$spacing + [$layer getWidth] / 2}]
    set first [expr {[lsearch -integer -sorted -bisect $tracks [expr {$low - $keep_out}]] + 1}]
    set last [lsearch -integer -sorted -bisect $tracks [expr {$high + $keep_out - 1}]]
    foreach track [lrange $tracks $first $last] {
      dict lappend lost $track [list $start $end]
    }
  }
  set lost_length 0
  dict for {track intervals} $lost {
    incr lost_length [covered_length $intervals]
  }
  set share [expr {100.0 * $lost_length / ([llength $tracks] * double($along_high - $along_low))}]
  set line [format "%s  %5d tracks  grid %5.1f %%  limit %.0f %%" $layer_name [llength $tracks] $share $share_limit]
  if {$widest_spacing > 0} {
    append line [format "  spacing up to %.3f um" [ord::dbu_to_microns $widest_spacing]]
  }
  puts "grid_share: $line"
  lappend lines $line
  if {$share > $share_limit} {
    lappend failed $layer_name
  }
}

if {$shape_count == 0} {
  error "grid_share: no supply shapes on [join $checked_layers {, }] in $layout"
}
if {$report_file ne ""} {
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
}
if {[llength $failed]} {
  set message "grid_share: the grid takes over $share_limit % of the tracks on [join $failed {, }]"
  if {!$grid_stage} {
    error $message
  }
  puts $message
}
