# Pins of release 2.0: every bus in index order, bit 0 at the west end
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_v]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_pitch
set top_dbu [[$block getDieArea] yMax]

# Two tracks from centre to centre at least, the spacing that the pin placer kept in release 1.0
set pin_gap [expr {2 * $track_pitch}]

# Ports of a bus, bit 0 first
proc bus_ports {bus} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    error "no port of the bus $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Each port is given an equal share of the range, west to east in list order, and goes on the M5
# track nearest the middle of its share that keeps clear of every pin already on the edge. The scan
# ports are spread over the whole top edge before this runs, so a pin may step a track or two aside.
proc place_in_range {edge x_from x_to ports} {
  set edge_y [expr {$edge eq "top" ? $::top_dbu : 0}]
  set taken {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bterm getBBox]
    if {($edge eq "top" && [$box yMax] == $edge_y) || ($edge eq "bottom" && [$box yMin] == $edge_y)} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set from [ord::microns_to_dbu $x_from]
  set to [ord::microns_to_dbu $x_to]
  set share [expr {double($to - $from) / [llength $ports]}]
  set previous [expr {$from - 1}]
  set index 0
  foreach port $ports {
    if {[$::block findBTerm $port] eq "NULL"} {
      error "no port $port"
    }
    set middle [expr {$from + ($index + 0.5) * $share}]
    set nearest [expr {round(($middle - $::track_origin) / double($::track_pitch))}]
    set x {}
    foreach step {0 1 -1 2 -2 3 -3} {
      set candidate [expr {$::track_origin + ($nearest + $step) * $::track_pitch}]
      if {$candidate < $from || $candidate > $to} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($candidate - $other) < $::pin_gap} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set x $candidate
        break
      }
    }
    if {$x eq {}} {
      error "no free $::pin_layer_v track for $port near [ord::dbu_to_microns [expr {round($middle)}]] um on the $edge edge"
    }
    if {$x <= $previous} {
      error "$port would stand west of the port before it, the range is too narrow for [llength $ports] pins"
    }
    place_pin -pin_name $port -layer $::pin_layer_v -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $edge_y]] \
      -force_to_die_boundary
    lappend taken $x
    set previous $x
    incr index
  }
}

# Control interface
# The register block is placed near the middle of the strip, so the interface takes the east end
# of its region, as the pin placer chose for release 1.0.
set control_span 24.0
set control_ports [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_ports apb_paddr] \
  [bus_ports apb_pwdata] [bus_ports apb_pstrb] [bus_ports apb_prdata] apb_pready apb_pslverr irq]
place_in_range top [expr {$west_end - $control_span}] $west_end $control_ports

# Core clock and reset
set middle_x [expr {$die_width / 2.0}]
place_in_range top [expr {$middle_x - 8}] [expr {$middle_x + 8}] {core_clk core_rst_n}

# Transmit input and output over the forward column
set column_end [expr {$column_x + $column_width}]
place_in_range top $column_x $column_end [concat tx_in_tvalid [bus_ports tx_in_tdata] frame_strobe]
place_in_range bottom $column_x $column_end [concat tx_out_tvalid [bus_ports tx_out_tdata]]

# Observation input east of the observation banks' pins, clear of their halos: in the channel
# between the banks when they stand side by side, or up to the core's east end when stacked
set obs_west [[$block findInst [macro_named *u_obs_ram_0*]] getBBox]
set obs_east [[$block findInst [macro_named *u_obs_ram_1*]] getBBox]
set channel_from [expr {[ord::dbu_to_microns [$obs_west xMax]] + $macro_halo}]
if {[$obs_east xMin] > [$obs_west xMax]} {
  set channel_to [expr {[ord::dbu_to_microns [$obs_east xMin]] - $macro_halo}]
} else {
  set channel_to $core_right
}
place_in_range bottom $channel_from $channel_to [concat obs_clk obs_rst_n obs_tvalid [bus_ports obs_tdata]]

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is in no interface of the pin plan"
  }
}
