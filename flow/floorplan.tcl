# Outline, macros, pins and taps
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [slow_libraries] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_name
set block [ord::get_db_block]

# The outline is fixed in rows and sites. The synthesized cells and macros must fill the core
# to the starting utilization, and the die must keep its aspect ratio and area, or the stage stops.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Sizes in database units, so that rows and sites divide them exactly
set row_dbu [ord::microns_to_dbu $row_height]
set site_dbu [ord::microns_to_dbu $site_width]
set margin_dbu [ord::microns_to_dbu $core_margin]
set core_width [ord::dbu_to_microns [expr {$core_sites * $site_dbu}]]
set core_height [ord::dbu_to_microns [expr {$core_rows * $row_dbu}]]
set die_width [ord::dbu_to_microns [expr {$core_sites * $site_dbu + 2 * $margin_dbu}]]
set die_height [ord::dbu_to_microns [expr {$core_rows * $row_dbu + 2 * $margin_dbu}]]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_ratio [expr {$die_width / $die_height}]
if {abs($utilization - $core_utilization) > $core_utilization_band + 1e-9} {
  error [format "utilization at the floorplan is %.4f, outside %.3f +- %.3f" $utilization $core_utilization $core_utilization_band]
}
if {abs($die_ratio - $die_aspect) > $die_aspect_band + 1e-9} {
  error [format "die aspect is %.4f, outside %.2f +- %.2f" $die_ratio $die_aspect $die_aspect_band]
}
if {$die_width * $die_height > $die_area_max} {
  error [format "die area is %.1f um2, above %.1f" [expr {$die_width * $die_height}] $die_area_max]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_tcl

set outline_report [open $report_dir/2_1_outline.rpt w]
puts $outline_report [format "cell area      %10.1f um2" $cell_area]
puts $outline_report [format "macro area     %10.1f um2" $macro_area]
puts $outline_report [format "core           %10.2f x %.2f um" $core_width $core_height]
puts $outline_report [format "die            %10.2f x %.2f um" $die_width $die_height]
puts $outline_report [format "rows x sites   %10d x %d" $core_rows $core_sites]
puts $outline_report [format "die aspect     %10.4f" $die_ratio]
puts $outline_report [format "die area       %10.1f um2" [expr {$die_width * $die_height}]]
puts $outline_report [format "utilization    %10.4f" $utilization]
close $outline_report

# Regions along the strip, scaled from a 392 um core, or where the release puts them
set west_end [expr {$core_margin + $core_width * 90.0 / 392.0}]
set east_start [expr {$core_margin + $core_width * 282.0 / 392.0}]
if {$region_bounds ne ""} {
  lassign $region_bounds west_end east_start
}
set middle_y [expr {$core_margin + $core_height / 2.0}]

# A macro in a generate loop carries its index before the instance name
# (g_accumulate[1].u_acc_ram), so the index is moved behind the name before matching.
proc macro_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    regsub -all {\\?\[(\d+)\\?\][./](u_\w+)} [$inst getName] {.\2_\1} name
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro query $pattern matched [llength $found] instances"
  }
  return [lindex $found 0]
}

# The macro placer moves a macro up onto the 0.048 um grid of its M4 pins, which would push a
# bank under the north edge 36 nm out of the core, so y is rounded down to that grid first.
proc put_macro {pattern x y orient} {
  set x [expr {$::site_width * floor($x / $::site_width + 1e-6)}]
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  set name [macro_named $pattern]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[$::block findInst $name] getBBox]
  set core [$::block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  return $name
}

# Accumulators flush with the west edge, secant state behind a pin channel.
# Stacked macros step by whole outline steps, because the macro placer moves each one
# up onto the row and track grid and would otherwise overlap its neighbour.
set acc_height 28.0
set acc_width 8.36
set stack_pitch [expr {$outline_step * ceil($acc_height / $outline_step)}]
for {set tap 0} {$tap < 3} {incr tap} {
  put_macro *u_acc_ram_$tap* $core_margin [expr {$core_margin + $tap * $stack_pitch}] MY
}
set secant_x [expr {$core_margin + $acc_width + $pin_channel}]
put_macro *u_secant_ram* $secant_x [expr {$core_top - 42.0}] MY

# Reference banks in pairs along the north edge, pins facing the pair's channel. Pairs
# abut back to back, so any room left over widens the channels.
set bank_width 16.72
set bank_height 84.0
set pair_pitch [expr {($east_start - $west_end) / 4.0}]
set bank_channel [expr {$pair_pitch - 2 * $bank_width}]
set left_x $west_end
for {set pair 0} {$pair < 4} {incr pair} {
  set right_x [expr {$left_x + $bank_width + $bank_channel}]
  put_macro *u_ref_ram_[expr {2 * $pair}]* $left_x [expr {$core_top - $bank_height}] MY
  set right_bank [put_macro *u_ref_ram_[expr {2 * $pair + 1}]* $right_x [expr {$core_top - $bank_height}] R0]
  set bank_end [ord::dbu_to_microns [[[$block findInst $right_bank] getBBox] xMax]]
  # Wide M4 in the macro obstructions needs 72 nm of spacing, so the next pair starts at least
  # 0.1 um clear of this one before rounding to the site grid.
  set left_x [expr {$site_width * ceil(($bank_end + 0.1) / $site_width - 1e-6)}]
}

# Tap tables at mid-height on both sides of the forward column
set column_x [expr {$east_start + 4.0 + $acc_width}]
set column_width 40.0
# Release 1.0 stacks the west pair about the middle. The second layout centres each table on a
# feed row instead, and between the fed VDD and VSS straps of the nearest feed pair, since the
# three draw about 7 mW each.
set tap_x [list [expr {$east_start + 4.0}] [expr {$east_start + 4.0}] [expr {$column_x + $column_width}]]
set pair_offset [expr {$feed_origin_x + $feed_pitch / 16.0}]
if {$tap_centres eq "middle"} {
  set tap_y [list [expr {$middle_y - $stack_pitch}] $middle_y [expr {$middle_y - $acc_height / 2.0}]]
} else {
  set tap_y [lmap centre $tap_centres { expr {$centre - $acc_height / 2.0} }]
  set tap_x [lmap x $tap_x {
    set pair [expr {round(($x + $acc_width / 2.0 - $pair_offset) / $feed_pitch)}]
    expr {$pair_offset + $pair * $feed_pitch - $acc_width / 2.0}
  }]
}
put_macro *u_tap_ram_0* [lindex $tap_x 0] [lindex $tap_y 0] MY
put_macro *u_tap_ram_1* [lindex $tap_x 1] [lindex $tap_y 1] MY
put_macro *u_tap_ram_2* [lindex $tap_x 2] [lindex $tap_y 2] R0

# Observation banks in the south-east corner, side by side about the pin channel, or stacked on
# the last fed strap pair with their pins facing east
set obs_x [expr {$core_right - 2 * $bank_width - $pin_channel}]
if {$obs_pair_x ne ""} {
  set obs_x [expr {$obs_pair_x - $bank_width / 2.0}]
}
if {$obs_banks eq "side"} {
  put_macro *u_obs_ram_0* $obs_x $core_margin MY
  put_macro *u_obs_ram_1* [expr {$core_right - $bank_width}] $core_margin R0
} else {
  set obs_height 42.0
  set obs_upper [expr {$obs_lower eq "u_obs_ram_0" ? "u_obs_ram_1" : "u_obs_ram_0"}]
  put_macro *$obs_lower* $obs_x $core_margin MY
  put_macro *$obs_upper* $obs_x [expr {$obs_upper_centre - $obs_height / 2.0}] MY
}

# Halos and keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# The band under the banks carries the reference buses to align, so its cell density is held
# down during global placement. Legalization would read this blockage as hard, so the detailed
# placement stage removes it.
set band_density [setting BAND_DENSITY 60]
create_blockage -region [list $west_end $core_margin $east_start [expr {$core_top - $bank_height}]] \
  -max_density $band_density

# Pins on the long edges only
set pin_layer_v M5
set pin_layer_h M4
set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == $scan_chain_count / 2 - 1} {
    lappend scan_ports scan_en
  }
}
set scan_pitch [expr {$core_width / [llength $scan_ports]}]
set index 0
foreach port $scan_ports {
  set x [expr {$core_margin + ($index + 0.5) * $scan_pitch}]
  place_pin -pin_name $port -layer $pin_layer_v -location [list $x $die_height] -force_to_die_boundary
  incr index
}

# Each interface in its region: in the pin placer's own order (release 1.0), or with every bus in
# index order (flow/pins.tcl)
if {$pin_plan eq "ordered"} {
  source flow/pins.tcl
} else {
  set middle_x [expr {$die_width / 2.0}]
  set_io_pin_constraint -region top:0-$west_end \
    -pin_names {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_prdata[*] apb_pready apb_pslverr irq apb_clk apb_rst_n}
  set_io_pin_constraint -region top:[expr {$middle_x - 8}]-[expr {$middle_x + 8}] -pin_names {core_clk core_rst_n}
  set_io_pin_constraint -region top:$column_x-[expr {$column_x + $column_width}] \
    -pin_names {tx_in_tdata[*] tx_in_tvalid frame_strobe}
  set_io_pin_constraint -region bottom:$column_x-[expr {$column_x + $column_width}] \
    -pin_names {tx_out_tdata[*] tx_out_tvalid}
  set_io_pin_constraint -region bottom:[expr {$column_x + $column_width}]-$die_width \
    -pin_names {obs_tdata[*] obs_tvalid obs_clk obs_rst_n}
  place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -exclude left:* -exclude right:*
}

# Taps and well ties
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $flow_dir/2_1_floorplan.odb
write_def $flow_dir/2_1_floorplan.def
