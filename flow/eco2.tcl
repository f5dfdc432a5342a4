# ECO 2's gates on the nearest free spares of release 2.0's routed database, metal only
source flow/settings.tcl
source flow/spare_types.tcl
set start_db [setting ECO_START build/v2/flow/9_eco.odb]
set patch_tcl [setting ECO2_PATCH eco/03_discard_spares.tcl]
set upper_nets_file [setting ECO2_UPPER_NETS $flow_dir/upper_nets.txt]
set reach [setting ECO2_REACH $spare_reach]

if {[string match *.def $start_db]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $start_db
} else {
  read_db $start_db
}
set block [ord::get_db_block]

# Nets with wiring on V4 to M7, which a metal-only change below M5 may not reroute
set upper_nets [dict create]
set handle [open $upper_nets_file]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set upper_nets $name 1
  }
}
close $handle

proc eco_fail {message} {
  puts "eco2: FAIL $message"
  error "eco2: $message"
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "the layout has no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Patch entries
set roles [dict create]
set pins [dict create]
set gates {}
set rewires {}

proc eco_net {role name driver} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "the layout has no net $name ($role)"
  }
  lassign $driver inst_name pin
  set iterm [[inst_of $inst_name] findITerm $pin]
  if {[$iterm getNet] ne $net} {
    eco_fail "$name ($role) is not driven by $inst_name/$pin"
  }
  dict set ::roles $role $net
}

proc eco_pin {role inst_name pin net_name} {
  set iterm [[inst_of $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    eco_fail "$inst_name/$pin ($role) is not on $net_name"
  }
  dict set ::pins $role $iterm
}

proc eco_gate {name type near inputs output} {
  lappend ::gates [list $name $type $near $inputs $output]
}

proc eco_rewire {role ref} {
  lappend ::rewires [list $role $ref]
}

source $patch_tcl

# Spare masters by type
set masters [dict create]
foreach {type master_name needed count} $spare_types {
  dict set masters $type $master_name
}

# Free spares: every input still on its group's tie net, and an output that drives nothing
proc tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]}]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    switch [$mterm getIoType] {
      INPUT {
        if {[$mterm getName] in {CLK SE SI}} {
          continue
        }
        if {![tie_net $net]} {
          return 0
        }
      }
      OUTPUT {
        # A spare flop's QN drives its scan chain; a spare gate's output drives nothing
        if {$net ne "NULL" && [[$inst getMaster] getName] ne [dict get $::masters sdfh]} {
          foreach other [$net getITerms] {
            if {$other ne $iterm} {
              return 0
            }
          }
        }
      }
    }
  }
  return 1
}

# Nets that a spare's use would reroute: its tie nets, and a flop's QN net that gains loads
proc spare_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d+_y\d+[a-z]?)_([a-z0-9]+)_\d+$} [$inst getName] -> group type]} {
    dict lappend spares $type [list $inst $group]
  }
}

# Where a gate should go: the middle of the cells that it connects to
proc ref_points {ref} {
  lassign [split $ref :] kind name
  set points {}
  switch $kind {
    net {
      set net [dict get $::roles $name]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
    new - keep {
      if {[dict exists $::placed_refs $ref]} {
        lappend points [dict get $::placed_refs $ref]
      }
      foreach rewire $::rewires {
        lassign $rewire role target
        if {$target eq $ref} {
          lappend points [centre [[dict get $::pins $role] getInst]]
        }
      }
    }
  }
  return $points
}

# Two passes. The first places each gate by the layout's cells that it touches, or by the patch's
# gates placed before it where it touches none. The second places every gate again by the middle of
# all that it connects to, the patch's other gates at their first places included, so that gates
# which feed one another end up together.
proc gate_refs {gate} {
  lassign $gate name type near inputs output
  return [lmap {pin ref} [concat $inputs $output] { set ref }]
}

proc partner_points {gate} {
  set points {}
  foreach ref [gate_refs $gate] {
    if {[string match net:* $ref]} {
      continue
    }
    foreach other $::gates {
      if {[lindex $other 0] ne [lindex $gate 0] && $ref in [gate_refs $other] \
          && [dict exists $::gate_places [lindex $other 0]]} {
        lappend points [dict get $::gate_places [lindex $other 0]]
      }
    }
  }
  return $points
}

set gate_places [dict create]
foreach pass {1 2} {
  set chosen [dict create]
  set placed_refs [dict create]
  set map {}
  set next_places [dict create]
  foreach gate $gates {
    lassign $gate name type near inputs output
    if {![dict exists $masters $type]} {
      eco_fail "gate $name: no spare type $type"
    }
    set points {}
    foreach {pin ref} [concat $inputs $output] {
      if {[string match net:* $ref] || ![dict exists $placed_refs $ref]} {
        lappend points {*}[ref_points $ref]
      }
    }
    if {$pass == 2} {
      lappend points {*}[partner_points $gate]
    } elseif {$points eq {}} {
      foreach {pin ref} [concat $inputs $output] {
        lappend points {*}[ref_points $ref]
      }
    }
    if {$points eq {}} {
      eco_fail "gate $name: nothing placed to put it near"
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set anchor [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set best {}
    set best_distance {}
    if {[dict exists $spares $type]} {
      foreach candidate [dict get $spares $type] {
        lassign $candidate inst group
        if {[dict exists $chosen [$inst getName]] || ![spare_free $inst]} {
          continue
        }
        set held 0
        foreach net_name [spare_nets $inst] {
          if {[dict exists $upper_nets $net_name]} {
            set held 1
          }
        }
        if {$held} {
          continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - [lindex $anchor 0]) + abs($sy - [lindex $anchor 1])}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    set where [format "(%.2f, %.2f) um" [ord::dbu_to_microns [lindex $anchor 0]] [ord::dbu_to_microns [lindex $anchor 1]]]
    if {$best eq {} || [ord::dbu_to_microns $best_distance] > $reach} {
      eco_fail "gate $name near $near: no free $type spare within $reach um of $where"
    }
    lassign $best inst group
    dict set chosen [$inst getName] $name
    dict set placed_refs [lindex $output 1] [centre $inst]
    dict set next_places $name [centre $inst]
    lappend map [list $name $type [$inst getName] $group [ord::dbu_to_microns $best_distance] $where]
  }
  set gate_places $next_places
}

# Edits. Every net whose pins change is collected; its wiring is removed and routed again.
set changed [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}

proc ref_net {ref} {
  lassign [split $ref :] kind name
  switch $kind {
    net {
      return [dict get $::roles $name]
    }
    keep {
      return [dict get $::kept $ref]
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
  }
  eco_fail "unknown net reference $ref"
}

# Spares and their tie nets are dont_touch, so that no repair of the flow takes them. The flag
# is lifted for each edit and set again after it.
proc with_touch {objects body} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  with_touch [list [$iterm getInst] $old $net] {
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

set kept [dict create]
foreach entry $map gate $gates {
  lassign $entry name type spare_name
  lassign $gate - - - inputs output
  set inst [$block findInst $spare_name]
  lassign $output out_pin out_ref
  set out_iterm [$inst findITerm $out_pin]
  if {[string match keep:* $out_ref]} {
    dict set kept $out_ref [$out_iterm getNet]
  }
}
foreach entry $map gate $gates {
  lassign $entry name type spare_name
  lassign $gate - - - inputs output
  set inst [$block findInst $spare_name]
  foreach {pin ref} $inputs {
    move_pin [$inst findITerm $pin] [ref_net $ref]
  }
  lassign $output out_pin out_ref
  if {![string match keep:* $out_ref]} {
    set out_iterm [$inst findITerm $out_pin]
    set out_net [ref_net $out_ref]
    with_touch [list $inst [$out_iterm getNet]] {
      if {[$out_iterm getNet] ne "NULL"} {
        $out_iterm disconnect
      }
      $out_iterm connect $out_net
    }
    touch $out_net
  } else {
    touch [ref_net $out_ref]
  }
}
foreach rewire $rewires {
  lassign $rewire role ref
  move_pin [dict get $pins $role] [ref_net $ref]
}

# A changed net with wiring above M4 would change the held masks
foreach name [dict keys $changed] {
  if {[dict exists $upper_nets $name]} {
    eco_fail "net $name changes and has wiring on V4 to M7"
  }
}

foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Outputs
set out_def [setting ECO2_EDITED_DEF $flow_dir/10_eco2_edited.def]
write_def $out_def
write_verilog [setting ECO2_EDITED_NETLIST $flow_dir/10_eco2_edited.v]
set handle [open [setting ECO2_CHANGED $flow_dir/10_eco2_changed_nets.txt] w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
set report [open [setting ECO2_MAP $report_dir/10_eco2_map.rpt] w]
puts $report "# gate  type  spare  group  distance_um  anchor"
foreach entry $map {
  lassign $entry name type spare group distance where
  puts $report [format "%-16s %-6s %-24s %-14s %6.2f  %s" $name $type $spare $group $distance $where]
}
puts $report "# changed nets: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $report "net $name [llength [[dict get $changed $name] getITerms]] pins"
}
close $report
puts "eco2: [llength $map] gates on spares, [dict size $changed] nets to route"
