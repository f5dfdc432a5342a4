# Static drop of a trial grid on a placed database, with a sign-off run's instance powers
source flow/settings.tcl
set trial_db [setting TRIAL_DB $flow_dir/7_cts.odb]
set power_table [setting TRIAL_POWER build/signoff/dolerite_dpd_eco1/power/instances.tsv]
set limits_file [setting TRIAL_LIMITS signoff/dolerite_dpd_v2.limits.toml]
set trial_dir [setting TRIAL_DIR build/grid_trial]
set supply_volts 0.7
file mkdir $trial_dir
set report_dir $trial_dir

read_db $trial_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $thread_count

# Sheet and cut resistances from the stack's wire values: a layer's ohms per um at its minimum width,
# times that width, and a cut's ohms. The technology LEF carries none.
set rc_file [open $layer_rc_tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1000.0 * $kohms * [ord::dbu_to_microns [$layer getWidth]]}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohms]} {
    [$tech findLayer $name] setResistance [expr {1000.0 * $kohms}]
  }
}
close $rc_file
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "no resistance for $name in $layer_rc_tcl"
  }
}

# The grid of the settings in place of the database's own, strap pins included
set rebuild_grid [setting TRIAL_REBUILD 1]
foreach name [expr {$rebuild_grid ? {VDD VSS} : {}}] {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
if {$rebuild_grid} {
  source flow/grid.tcl
  if {[setting TRIAL_DEF ""] ne ""} {
    write_def [setting TRIAL_DEF ""]
  }
}

# Instance powers: the workload's power of each cell, and the locked power on each macro
set macro_mw {}
set section ""
set limits [open $limits_file]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
if {[dict size $macro_mw] == 0} {
  error "no macro powers in $limits_file"
}

set watts {}
set table [open $power_table]
gets $table header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] 5] ne "total_w"} {
  error "$power_table is not an instance power table: $header"
}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name master - - - total
  if {[dict exists $macro_mw $master]} {
    set total [expr {$total + [dict get $macro_mw $master] * 1e-3}]
  }
  dict set watts $name $total
}
close $table

# The solver turns power into current at the supply voltage, so that goes first.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set table_watts [tcl::mathop::+ {*}[dict values $watts]]

# A database of another synthesis shares only the macros' names with the table. With
# TRIAL_POWER_BY_UNIT, each of its cells takes the mean power of a cell of its unit in the table.
set by_unit [setting TRIAL_POWER_BY_UNIT 0]
set unit_sum {}
set unit_count {}
dict for {name total} $watts {
  if {![regexp {^(u_[a-z_]+)/} $name -> unit]} {
    set unit top
  }
  if {![dict exists $unit_sum $unit]} {
    dict set unit_sum $unit 0.0
  }
  dict incr unit_count $unit
  dict set unit_sum $unit [expr {[dict get $unit_sum $unit] + $total}]
}
set placed_watts 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $watts $name] && $by_unit && ![string match FILLER* $master_name] \
      && ![string match TAPCELL* $master_name] && ![[$inst getMaster] isBlock]} {
    if {![regexp {^(u_[a-z_]+)/} $name -> unit] || ![dict exists $unit_count $unit]} {
      set unit top
    }
    dict set watts $name [expr {[dict get $unit_sum $unit] / [dict get $unit_count $unit]}]
  }
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set placed_watts [expr {$placed_watts + [dict get $watts $name]}]
  } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr missing
  }
}

# Feed points: VDD at x = 10 + 40i um and VSS 5 um east of it, on the release's feed rows.
# The solver feeds a net over its pins, so the strap pins become wires and the feed points the pins.
set die [$block getDieArea]
set feed_size [ord::microns_to_dbu 0.544]
set results {}
foreach {name first_x} [list VDD $feed_origin_x VSS [expr {$feed_origin_x + $feed_pitch / 8.0}]] {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set feed [odb::dbBPin_create $port]
  set m7 [$tech findLayer M7]
  for {set x $first_x} {[ord::microns_to_dbu $x] < [$die xMax]} {set x [expr {$x + $feed_pitch}]} {
    foreach y $feed_rows {
      set cx [ord::microns_to_dbu $x]
      set cy [ord::microns_to_dbu $y]
      odb::dbBox_create $feed $m7 [expr {$cx - $feed_size / 2}] [expr {$cy - $feed_size / 2}] \
        [expr {$cx + $feed_size / 2}] [expr {$cy + $feed_size / 2}]
    }
  }
  $feed setPlacementStatus FIRM
  analyze_power_grid -net $name -voltage_file $trial_dir/$name.voltage.csv -enable_em -em_outfile $trial_dir/$name.current.csv

  set worst 0.0
  set worst_at ""
  set voltages [open $trial_dir/$name.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {$name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst ($x, $y)"
    }
  }
  close $voltages
  lappend results [format "%s drop %.2f %% (%.1f mV) at %s" $name [expr {100.0 * $worst / $supply_volts}] \
    [expr {1000.0 * $worst}] $worst_at]
}

set summary [open $trial_dir/summary.txt w]
puts $summary [format "power placed %.1f mW of %.1f mW in the table, %d cells without a figure" \
  [expr {1000.0 * $placed_watts}] [expr {1000.0 * $table_watts}] $missing]
puts $summary [join $results "\n"]
set shares [open $report_dir/3_pdn_tracks.rpt]
puts -nonewline $summary [read $shares]
close $shares
close $summary
