# Scan chains by location, and the scan enable tree
source flow/settings.tcl
set block [open_stage 4_1_place_global]
set db [ord::get_db]

# Clock domain of a flop: the clock port behind its clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate in front of a flop, or its clock port if none
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [clock_port $net]
}

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  lassign [centre $inst] x y
  dict lappend domains $domain [list $inst $x $y [clock_gate [[$inst findITerm CLK] getNet]]]
}

# Chains per domain: each domain gets the least it needs, and the spare chains go where
# the chains are longest.
set chain_counts {}
set needed 0
dict for {domain flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($scan_chain_length)))}]
  dict set chain_counts $domain $count
  incr needed $count
}
if {$needed > $scan_chain_count} {
  error "$needed chains needed, $scan_chain_count allowed"
}
for {set spare [expr {$scan_chain_count - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0.0
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $chain_counts $domain])}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
}

# A synchronizer's first stage may go metastable, and a chain must not end on a port's own
# net, so the last flop of a chain is taken from elsewhere. It is also a flop that a reset
# synchronizer clears, so that scan_out is known after reset in the functional mode. A data
# flop there would leave scan_out unknown until the first shift. Synthesis also names a flop
# with a functional synchronous clear $_SDFF* (u_ref_capture/snap_address is cleared by
# ctrl_snap_we), so the D pin is traced instead: through buffers and inverters and at most
# one other gate, which must take the output of a reset synchronizer. A reset that reaches
# D only through a write enable (a FIFO entry) does not clear the flop.
proc cleared_by_reset {inst} {
  set pending [list [list [[$inst findITerm D] getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gates
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict size $seen] > 64} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        if {[string match {*_reset_sync.rst_n_out*} [$driver getName]]} {
          return 1
        }
        continue
      }
      set next $gates
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        if {$gates >= 1} {
          continue
        }
        set next 1
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [list [$input getNet] $next]
        }
      }
    }
  }
  return 0
}

# A spare flop has no reset and a later ECO gives it a functional D, so it never ends a chain.
proc can_end_chain {inst need_reset} {
  set name [$inst getName]
  if {[regexp {(^|[./])stage1($|[$\[])} $name] || [regexp {^spare_x\d+_y\d+[b-h]?_} $name]} {
    return 0
  }
  if {$need_reset && ![cleared_by_reset $inst]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

# Each domain is cut into vertical strips of equal flop count. A chain runs down the west
# half of its strip and back up the east half, so it starts and ends near the north pins.
# With chain_order gate_runs the flops of each clock gate form one such run within the strip,
# the largest first. Neighbours behind different gates hang on trees that are balanced apart
# and share only the root, so their hold checks carry the skew between the trees, and most of
# release 2.0's scan hold buffers stood on such links.
set chains {}
dict for {domain flops} $domains {
  set count [dict get $chain_counts $domain]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set orders {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    if {$chain_order eq "strips"} {
      set half [expr {[llength $members] / 2}]
      set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
      set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
      lappend orders [lmap flop [concat $down $up] { lindex $flop 0 }]
      continue
    }
    set middle [lindex [lsort -integer -index 1 $members] [expr {[llength $members] / 2}] 1]
    set runs {}
    foreach flop $members {
      dict lappend runs [lindex $flop 3] $flop
    }
    set order {}
    set sizes [lmap gate [dict keys $runs] { list [llength [dict get $runs $gate]] $gate }]
    foreach entry [lsort -integer -decreasing -index 0 $sizes] {
      set west {}
      set east {}
      foreach flop [dict get $runs [lindex $entry 1]] {
        if {[lindex $flop 1] < $middle} {
          lappend west $flop
        } else {
          lappend east $flop
        }
      }
      lappend order {*}[lsort -integer -decreasing -index 2 $west] {*}[lsort -integer -increasing -index 2 $east]
    }
    lappend orders [lmap flop $order { lindex $flop 0 }]
  }

  # A strip without a flop that has a reset takes the nearest one from a strip that has
  # two or more, and ends on it. The end already chosen for an earlier strip stays there.
  for {set strip 0} {$strip < $count} {incr strip} {
    set order [lindex $orders $strip]
    set index -1
    for {set candidate [expr {[llength $order] - 1}]} {$candidate >= 0} {incr candidate -1} {
      if {[can_end_chain [lindex $order $candidate] 1]} {
        set index $candidate
        break
      }
    }
    if {$index < 0} {
      lassign [centre [lindex $order end]] end_x end_y
      set best ""
      for {set other 0} {$other < $count} {incr other} {
        set other_order [lindex $orders $other]
        set eligible [lsearch -all -inline -exact [lmap flop $other_order { can_end_chain $flop 1 }] 1]
        if {$other == $strip || [llength $eligible] < 2} {
          continue
        }
        foreach flop $other_order {
          if {($other < $strip && $flop eq [lindex $other_order end]) || ![can_end_chain $flop 1]} {
            continue
          }
          lassign [centre $flop] x y
          set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other $flop]
          }
        }
      }
      if {$best ne ""} {
        lassign $best distance other flop
        set other_order [lindex $orders $other]
        set position [lsearch -exact $other_order $flop]
        lset orders $other [lreplace $other_order $position $position]
        lappend order $flop
        set index [expr {[llength $order] - 1}]
        puts "scan: chain $strip of domain $domain ends on [$flop getName], taken from chain $other"
      }
    }
    if {$index < 0} {
      puts "scan: no flop with a reset can end chain $strip of domain $domain"
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[can_end_chain [lindex $order $index] 0]} {
          break
        }
      }
    }
    if {$index < 0} {
      error "no flop of domain $domain can end a chain"
    }
    lset orders $strip [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  foreach order $orders {
    set position [expr {([lindex [centre [lindex $order 0]] 0] + [lindex [centre [lindex $order end]] 0]) / 2}]
    lappend chains [list $position $domain $order]
  }
}

# Chains take the scan ports in order from west to east, as the floorplan placed them
proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst chain index} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_chain_${chain}_$index]
    $output connect $net
  }
  return $net
}

set chain_report [open $report_dir/4_2_scan_chains.rpt w]
set chain 0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry position domain order
  [[lindex $order 0] findITerm SI] connect [port_net "scan_in\[$chain\]"]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [output_net $previous $chain $index]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [output_net [lindex $order end] $chain end]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set tie_loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr tie_loads
      }
    }
    if {$tie_loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_report [format "chain %2d  %-8s %4d flops  %s .. %s" $chain $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $chain_report

# Scan enable tree: leaf buffers over clusters of SE pins in four bands, a middle level
# over the leaves, and one root buffer next to the port.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_fanout 32
set middle_fanout 16
set band_count 4

proc add_buffer {driver_net loads name} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc cluster {loads fanout} {
  set die [$::block getDieArea]
  set band_height [expr {[$die dy] / $::band_count + 1}]
  set bands {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    dict lappend bands [expr {$y / $band_height}] [list $iterm $x]
  }
  set groups {}
  dict for {band members} $bands {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      lappend groups [lmap member [lrange $members $first [expr {$first + $fanout - 1}]] { lindex $member 0 }]
    }
  }
  return $groups
}

set scan_enable [[$block findBTerm scan_en] getNet]
set pins {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend pins $iterm
  }
}
set root [add_buffer $scan_enable $pins scan_enable_root]
set root_net [[$root findITerm Y] getNet]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [expr {[$port_box yMin] - 2000}]

set leaves {}
set index 0
foreach group [cluster $pins $leaf_fanout] {
  set leaf [add_buffer $root_net $group scan_enable_leaf_$index]
  lappend leaves [$leaf findITerm A]
  incr index
}
set index 0
foreach group [cluster $leaves $middle_fanout] {
  add_buffer $root_net $group scan_enable_middle_$index
  incr index
}
puts "scan enable: [llength $pins] pins, [llength $leaves] leaf buffers, $index middle buffers"
global_connect

save_stage 4_2_scan_stitch 1
