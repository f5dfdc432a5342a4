# Constraints of one mode for chip integration, with plain values in place of the helper and proc calls
source flow/settings.tcl
source flow/corners.tcl
set mode [setting SDC_MODE func]
set mode_sdc sdc/$mode.sdc
set spef_file [setting LAYOUT_SPEF $flow_dir/views/$design_name.spef]
set out_file $::env(HANDOFF_SDC)

# Routed block at SS and FF
# The parasitics go in before the constraints, so that the helper measures the clock arrivals with the
# wires. With both corners loaded it picks the register nearest the mean at each of them.
set block [open_stage_corners [setting FINAL_STAGE 9_eco]]
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $mode_sdc

proc fail {message} {
  error "handoff_sdc: $message"
}

proc read_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trimright $text "\n"] "\n"]
}

proc pin_list {pins {indent ""}} {
  if {![llength $pins]} {
    fail "an evaluated query found no pin"
  }
  foreach pin $pins {
    if {![string match *_p_Pin $pin]} {
      fail "an evaluated query gave $pin, which is no pin"
    }
  }
  set names [lsort [lmap pin $pins { get_full_name $pin }]]
  if {[llength $names] == 1} {
    return "\[get_pins {[lindex $names 0]}\]"
  }
  return "\[get_pins {\n$indent    [join $names "\n$indent    "]\n$indent}\]"
}

# Text of one constraint file, with sourced files of the repository inlined
set arrival_words [dict create]
set local_procs {}

proc rewrite {path} {
  global arrival_words local_procs
  set lines [read_lines $path]
  set result {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]

    # Sourced files
    # The helper of the sign-off installation is left out, because its calls are evaluated below. Files
    # of the repository are inlined.
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {![file readable $sourced]} {
        fail "$path sources $sourced, which cannot be read"
      }
      if {[file pathtype $sourced] eq "absolute"} {
        if {![regexp -line {^proc at_mean_arrival\s} [join [read_lines $sourced] "\n"]]} {
          fail "$path sources $sourced, which is outside the repository and is not the port-budget helper"
        }
        continue
      }
      lappend result {*}[rewrite $sourced]
      continue
    }

    # The block is routed, so its clocks are propagated
    if {[regexp {^(\s*)if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$} $line -> indent]} {
      for {incr index} {$index < [llength $lines]} {incr index} {
        set inner [lindex $lines $index]
        if {$inner eq "$indent\}"} {
          break
        }
        lappend result [regsub {^    } $inner ""]
      }
      continue
    }

    # Port budgets against the mean clock arrival
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      set words [at_mean_arrival $clock]
      if {[lrange $words 0 1] ne [list -clock $clock]} {
        fail "at_mean_arrival $clock gave '$words'"
      }
      set plain "-clock $clock"
      if {[llength $words] == 4 && [lindex $words 2] eq "-reference_pin"} {
        append plain " -reference_pin [pin_list [lindex $words 3]]"
        set means [lmap corner {SS FF} { format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner] }]
        lappend result "${indent}# $clock budgets count from the register nearest its mean arrival ([join $means {, }])"
      } elseif {[llength $words] != 2} {
        fail "at_mean_arrival $clock gave '$words'"
      }
      dict set arrival_words $name $plain
      continue
    }

    # Procs of the constraints are evaluated here and their calls replaced by what they found
    if {[regexp {^proc\s+(\w+)\s} $line -> proc_name]} {
      set body $line
      for {incr index} {$index < [llength $lines]} {incr index} {
        append body "\n" [lindex $lines $index]
        if {[lindex $lines $index] eq "\}"} {
          break
        }
      }
      uplevel #0 $body
      lappend local_procs $proc_name
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[(\w+)((?:\s+\w+)*)\]\s*$} $line -> indent name command arguments]
        && $command in $local_procs} {
      lappend result "${indent}set $name [pin_list [uplevel #0 [list $command {*}$arguments]] $indent]"
      continue
    }

    foreach {name words} $arrival_words {
      set line [string map [list "\{*\}\$$name" $words] $line]
    }
    lappend result $line
  }
  return $result
}

set lines [rewrite $mode_sdc]

# Nothing of the helper or the flow may remain
set text [join $lines "\n"]
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built clock_arrival /opt/ "\{*\}" "\nproc " "\nsource "} {
  if {[string first $word "\n$text"] >= 0} {
    fail "'[string trim $word]' is left in the constraints of $mode"
  }
}
foreach name [concat $local_procs [dict keys $arrival_words]] {
  if {[regexp "\\m$name\\M" $text]} {
    fail "$name is still named in the constraints of $mode"
  }
}

set channel [open $out_file w]
puts $channel "# Written by scripts/handoff_sdc.tcl from $mode_sdc on the routed block; the chip reads it as it is"
puts $channel $text
close $channel
puts "handoff_sdc: wrote $out_file, [llength [split $text "\n"]] lines, [dict size $arrival_words] port budgets on mean clock arrivals"
