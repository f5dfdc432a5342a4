# Power grid from the M1 rails to the M7 feed straps, on the open block
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. Each pair of straps holds VDD and then VSS, so the VSS strap of a
# layer sits half a pitch after its VDD strap.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set m5_pitch 2.16
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset 0.54

# M6 straps are 0.416 um wide, the next width the PDK allows above 0.288. The tap tables
# draw about 7 mW each at the east end of the forward column, and the narrower straps left
# 3.08% of static drop there against the limit of 3%. The grid then takes about 24% of the
# M6 tracks, within the quarter allowed.
set m6_pitch 4.32
set m6_width 0.416
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset 0.81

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

# Macros take the M5 straps on their own M4 stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Track share of the grid on each upper layer
set tech [ord::get_db_tech]
set share_report [open $report_dir/3_pdn_tracks.rpt w]
set core [$block getCoreArea]
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set spacing [$layer getSpacing]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set span [expr {$vertical ? [$core dy] : [$core dx]}]
  set track_count [expr {($vertical ? [$core dx] : [$core dy]) / double($pitch)}]
  set used 0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set across [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set along [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set tracks [expr {ceil(double($across + $spacing) / $pitch)}]
        set used [expr {$used + $tracks * $along}]
      }
    }
  }
  puts $share_report [format "%s  %5.1f %% of tracks" $layer_name [expr {100.0 * $used / ($track_count * $span)}]]
}
close $share_report
