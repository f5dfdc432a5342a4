# Power grid from the M1 rails to the M7 feed straps, on the open block
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. Each pair of straps holds VSS and then VDD, so the VDD strap of a
# layer sits half a pitch after its VSS strap.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# An M5 strap that straddles the end of a row beside a macro's halo keeps only about a third of
# its M2 vias there, and the cells at that row end then draw their current along the M1 and M2
# rails to the next strap of their net. With m5_offset "clear" the straps take the offset on the
# M5 tracks that straddles the fewest such row ends.
if {$m5_offset eq "clear"} {
  set core_box [$block getCoreArea]
  set core_x [ord::dbu_to_microns [$core_box xMin]]
  set row_ends {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
    set east [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    if {$west > $core_x + $site_width} {
      lappend row_ends [expr {$core_x + floor(($west - $core_x) / $site_width + 1e-6) * $site_width}]
    }
    if {$east < [ord::dbu_to_microns [$core_box xMax]] - $site_width} {
      lappend row_ends [expr {$core_x + ceil(($east - $core_x) / $site_width - 1e-6) * $site_width}]
    }
  }
  set m5_layer [[ord::get_db_tech] findLayer M5]
  set m5_tracks [$block findTrackGrid $m5_layer]
  set track_x0 [ord::dbu_to_microns [lindex [$m5_tracks getGridX] 0]]
  set track_step [ord::dbu_to_microns [expr {[lindex [$m5_tracks getGridX] 1] - [lindex [$m5_tracks getGridX] 0]}]]
  set core_width [ord::dbu_to_microns [$core_box dx]]
  set first [expr {$track_x0 + ceil(($core_x - $track_x0) / $track_step) * $track_step - $core_x}]
  set best_count -1
  for {set offset $first} {$offset < $first + $m5_pitch / 2.0 - 1e-6} {set offset [expr {$offset + $track_step}]} {
    set count 0
    for {set centre [expr {$core_x + $offset}]} {$centre < $core_x + $core_width} {set centre [expr {$centre + $m5_pitch / 2.0}]} {
      foreach row_end $row_ends {
        if {abs($centre - $row_end) < $m5_width / 2.0 + 0.05} {
          incr count
        }
      }
    }
    if {$best_count < 0 || $count < $best_count} {
      set best_count $count
      set best_offset $offset
    }
  }
  set m5_offset $best_offset
  puts "grid: M5 straps at offset [format %.3f $m5_offset] um straddle $best_count row ends beside macros"
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset

if {$m6_row_pairs == 0} {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset $m6_offset
} else {
  # M6 straps run in VSS and VDD pairs, one pair centred on each feed row, so that every feed
  # point reaches M6 within a few tenths of a micron. The pair's straps are ten M6 tracks apart,
  # the nearest that keeps the wide-metal spacing, and each pair is centred on a track so that
  # it takes as few tracks as its width allows.
  set pair_pitch 0.64
  set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set m6_track_ys [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
  for {set pair 0} {$pair < $m6_row_pairs} {incr pair} {
    set centre [ord::microns_to_dbu [expr {[lindex $feed_rows 0] + $pair * $feed_pitch / $m6_row_pairs}]]
    set centre [ord::dbu_to_microns [lindex $m6_track_ys [lsearch -integer -sorted -bisect $m6_track_ys $centre]]]
    set offset [expr {fmod($centre - $pair_pitch / 2.0 - $core_y, $feed_pitch)}]
    add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $feed_pitch \
      -spacing [expr {$pair_pitch - $m6_width}] -offset $offset
  }
}

# M7 straps lie on a fixed 10 um pitch from the die origin (VDD centred at 10 + 10k um,
# VSS at 15 + 10k um), so that every fourth strap of each net carries a feed point on the
# 40 um grid given to sign-off. At a 20 um pitch the static drop reached 3.4% at the tap
# tables in the forward column, whose multipliers switch in every cycle.
set m7_width 0.544
set m7_pitch [expr {$feed_pitch / 4.0}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_offset [expr {$feed_origin_x - $core_x}]
while {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
if {$m7_fed_straps == 1} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset -starts_with POWER
} else {
  # M7 is at most 0.544 um wide, so a fed strap is widened as a bundle of straps centred on the
  # feed point. The grid generator drops a strap nearer than 1.28 um to another of the same net.
  set bundle_pitch 1.28
  for {set strap 0} {$strap < $m7_fed_straps} {incr strap} {
    set shift [expr {($strap - ($m7_fed_straps - 1) / 2.0) * $bundle_pitch}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch \
      -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset [expr {$m7_offset + $shift}] -starts_with POWER
  }
  for {set phase 1} {$phase < 4} {incr phase} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch \
      -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset [expr {$m7_offset + $phase * $m7_pitch}] -starts_with POWER
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6 to M7 via arrays break the V6 spacing rule of the PDK, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# A tap table draws about 10 mA from 19 M4 stripes of each net, 8.2 um long and about 5 ohm/um,
# whose ends can lie 3.4 um from the nearest core strap. The tap tables therefore get M5 straps
# of their own, which reach every stripe near both of its ends. The grid generator gives an
# instance to the first grid that takes it, so this grid comes before the other macros'.
set macro_halos [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {$tap_m5_pitch > 0} {
  define_pdn_grid -name tap_tables -voltage_domains CORE -macro -instances {.*u_tap_ram_[0-9]\.u_macro$} \
    -orient {R0 MY} -halo $macro_halos
  add_pdn_stripe -grid tap_tables -layer M5 -width 0.216 -pitch $tap_m5_pitch \
    -spacing [expr {$tap_m5_pitch / 2.0 - 0.216}] -offset 0.3
  add_pdn_connect -grid tap_tables -layers {M4 M5}
  add_pdn_connect -grid tap_tables -layers {M5 M6}
}

# Other macros take the M5 straps of the core on their own M4 stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} \
  -halo $macro_halos
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Track share of the grid on each upper layer, measured as on the routed layout
source scripts/grid_share.tcl
