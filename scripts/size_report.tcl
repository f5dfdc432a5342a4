#!/usr/bin/env tclsh
# Cells per top-level unit, as synthesized and as placed, and the cells that the flow added

set units_file build/flow/1_synth_units.txt
set def_file build/flow/final.def
set report_file ""
set spares_file ""
set used_file ""
foreach {option value} $argv {
    switch -- $option {
        -units  { set units_file $value }
        -def    { set def_file $value }
        -out    { set report_file $value }
        -spares { set spares_file $value }
        -used   { set used_file $value }
        default { puts stderr "size_report: unknown option $option"; exit 2 }
    }
}

proc fail {message} {
    puts stderr "size_report: $message"
    exit 1
}

foreach file_name [concat $units_file $def_file $spares_file $used_file] {
    if {![file readable $file_name]} { fail "cannot read $file_name" }
}

# Spares that an ECO has taken: every spare name in the ECO's map report. They stay in the cell
# counts and leave the spares within reach.
set used_spares [dict create]
if {$used_file ne ""} {
    set channel [open $used_file]
    foreach line [split [read $channel] \n] {
        # Gate lines name the spare; net lines name nets, tie nets among them
        if {[string index $line 0] eq "#" || [lindex $line 0] eq "net"} { continue }
        foreach word $line {
            if {[regexp {^spare_x[0-9]+_y[0-9]+[b-h]?_[a-z0-9]+_[0-9]+$} $word]} { dict set used_spares $word 1 }
        }
    }
    close $channel
    if {[dict size $used_spares] == 0} { fail "$used_file names no spare cell" }
}
set used_found [dict create]
if {$spares_file ne ""} {
    source $spares_file
    foreach name {spare_types spare_reach spare_margin} {
        if {![info exists $name]} { fail "$spares_file sets no $name" }
    }
}

# Synthesis counts by unit, macros apart
set synthesized [dict create]
set synthesized_macros [dict create]
set channel [open $units_file r]
set line_number 0
set total ""
while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {$line_number == 1} {
        if {$words ne {instance module cells macros}} { fail "$units_file: unexpected header: $line" }
    } elseif {[llength $words] == 0} {
        continue
    } elseif {[lindex $words 0] eq "total" && [llength $words] == 2 && [string is integer -strict [lindex $words 1]]} {
        set total [lindex $words 1]
    } elseif {[llength $words] in {3 4} && [string is integer -strict [lindex $words 2]]
              && ([llength $words] == 3 || [string is integer -strict [lindex $words 3]])} {
        lassign $words unit module cells macros
        dict set synthesized $unit $cells
        dict set synthesized_macros $unit [expr {$macros eq "" ? 0 : $macros}]
    } else {
        fail "$units_file line $line_number: unparsed: $line"
    }
}
close $channel
if {$total eq ""} { fail "$units_file has no total" }
if {[tcl::mathop::+ {*}[dict values $synthesized]] != $total} {
    fail "$units_file: the units add up to [tcl::mathop::+ {*}[dict values $synthesized]], not the total $total"
}

# Kinds of cell by name and master, in the order they are tried: label, name pattern, masters,
# stage. The names are the ones that each stage gives, from its own script (scan enable tree,
# memory clock leaves, clock leaves) or from the router's commands (the rest).
set kinds [dict create \
    macro       {{memory macros}        {}                                 {fakeram_* fakeregfile_*}  {}} \
    spare       {{spare cells}          {^spare_x[0-9]+_y[0-9]+[b-h]?_[a-z0-9]+_[0-9]+$} {*}                 {global placement}} \
    fill        {{fill}                 {}                                 {FILLER*}                  {routing, ECO}} \
    decap       {{decaps}               {}                                 {DECAP*}                   {}} \
    tap         {{taps and endcaps}     {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} {*}                        {floorplan}} \
    antenna     {{antenna diodes}       {^ANTENNA_}                        {*}                        {routing}} \
    scan        {{scan enable tree}     {^scan_enable_(root|middle_[0-9]+|leaf_[0-9]+)$} {*}          {scan stitching}} \
    clock_tree  {{clock tree buffers}   {^clkbuf_}                         {*}                        {clock tree}} \
    macro_clock {{memory clock buffers} {^macro_clock_[0-9]+$}             {*}                        {clock tree}} \
    clock_leaf  {{clock leaf buffers}   {^clock_leaf_[0-9]+$}              {*}                        {clock tree}} \
    hold        {{hold buffers}         {^hold[0-9]+$}                     {*}                        {clock tree, ECO}} \
    port        {{port buffers}         {^(input|output)[0-9]+$}           {*}                        {ECO}} \
    repair      {{repair buffers}       {^(rebuffer|load_slew|max_cap)[0-9]+$} {*}                    {placement, repair, clock tree, ECO}} \
    remap       {{restructured gates}   {^remap[0-9]+$}                    {*}                        {repair, ECO}} \
    synthesized {{synthesized cells}    {^_[0-9]+_$|\$_[A-Z0-9]+(_[A-Z0-9]+)*_$|\.u_icg$} {*}         {synthesis}} \
    tie         {{tie cells}            {_[0-9]+$}                         {TIEHI* TIELO*}            {repair}} \
    clock_gate  {{clock gates}          {}                                 {ICG*}                     {}} \
]
set added_kinds {scan clock_tree macro_clock clock_leaf hold port repair remap tie clock_gate}
set physical_kinds {tap fill decap antenna}

proc kind_of {leaf master} {
    dict for {kind entry} $::kinds {
        lassign $entry label pattern masters
        if {$pattern ne "" && ![regexp $pattern $leaf]} { continue }
        foreach master_pattern $masters {
            if {[string match $master_pattern $master]} { return $kind }
        }
    }
    return unexplained
}

proc label {kind} { return [lindex [dict get $::kinds $kind] 0] }
proc stage {kind} { return [lindex [dict get $::kinds $kind] 3] }

# Placed instances from the DEF's COMPONENTS section
set counts [dict create]
set masters [dict create]
set unexplained [dict create]
set known [dict create]
set declared ""
set read_count 0
set unit_tiles [dict create]
set spare_cells [dict create]
set spare_counts [dict create]
set placing ""
set dbu_per_micron 1000.0
set channel [open $def_file r]
fconfigure $channel -buffersize 1048576 -translation lf -encoding iso8859-1
set line_number 0
set state before
while {[gets $channel line] >= 0} {
    incr line_number
    if {$state eq "before"} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> dbu_per_micron
        if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} { set state inside }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set state after
        break
    }
    # Plain string commands here, because a regexp on each of a million lines takes a minute
    set words [lsearch -all -inline -not -exact [split [string trim $line] " \t"] {}]
    if {[lindex $words 0] eq "-" && [llength $words] >= 3} {
        incr read_count
        lassign $words dash name master
        set unit (top)
        set leaf $name
        set slash [string first / $name]
        while {$slash > 0 && [string index $name $slash-1] eq "\\"} {
            set slash [string first / $name $slash+1]
        }
        if {$slash > 0} {
            set unit [string map {\\ {}} [string range $name 0 $slash-1]]
            set leaf [string range $name $slash+1 end]
        }
        # Fill is nine tenths of the rows, so it skips the name patterns, and the rest are
        # classed once for each shape of name.
        if {[string match FILLER* $master]} {
            set kind fill
        } else {
            set shape [string map {0 N 1 N 2 N 3 N 4 N 5 N 6 N 7 N 8 N 9 N} $leaf]
            if {![dict exists $known $shape $master]} {
                dict set known $shape $master [kind_of $leaf $master]
            }
            set kind [dict get $known $shape $master]
        }
        dict incr counts [list $unit $kind]
        dict incr masters [list $kind $master]
        if {$kind eq "spare"} {
            regexp {^(spare_x[0-9]+_y[0-9]+[b-h]?)_([a-z0-9]+)_[0-9]+$} $leaf -> spare_group spare_type
            if {[dict exists $used_spares $leaf]} {
                dict incr used_found $spare_type
            } else {
                dict incr spare_counts [list $spare_group $spare_type]
            }
        }
        if {$kind eq "unexplained"} {
            dict incr unexplained "[expr {$unit eq "(top)" ? "" : "$unit/"}]$shape ($master)"
        }
        set placing ""
        if {$spares_file ne "" && ($kind eq "spare" || ($unit ne "(top)" && $kind ni {fill tap decap antenna macro}))} {
            set placing [list $unit $kind $leaf]
        }
    } elseif {[string index [string trimleft $line] 0] ne "+" && [string trim $line] ne ""} {
        fail "$def_file line $line_number: unparsed component line: $line"
    }

    # Positions for the spare reach, in um: the cells of each unit by one-um tile, and each spare
    # by its group
    if {$placing ne ""} {
        set at [lsearch -exact $words PLACED]
        if {$at < 0} { set at [lsearch -exact $words FIXED] }
        if {$at >= 0} {
            lassign [lrange $words $at+2 $at+3] x y
            if {![string is integer -strict $x] || ![string is integer -strict $y]} {
                fail "$def_file line $line_number: unparsed position: $line"
            }
            set x [expr {$x / $dbu_per_micron}]
            set y [expr {$y / $dbu_per_micron}]
            lassign $placing unit kind leaf
            if {$kind eq "spare"} {
                regexp {^(spare_x[0-9]+_y[0-9]+[b-h]?)_([a-z0-9]+)_[0-9]+$} $leaf -> group type
                dict lappend spare_cells $group [list $type $x $y]
            } else {
                dict set unit_tiles "[expr {int(floor($x))}] [expr {int(floor($y))}]" $unit 1
            }
            set placing ""
        }
    }
}
close $channel
if {$state ne "after"} { fail "$def_file has no complete COMPONENTS section" }
if {$read_count != $declared} { fail "$def_file declares $declared components, $read_count were read" }

proc count {unit kind} {
    if {[dict exists $::counts [list $unit $kind]]} { return [dict get $::counts [list $unit $kind]] }
    return 0
}

proc kind_total {kind} {
    set sum 0
    dict for {key value} $::counts {
        if {[lindex $key 1] eq $kind} { incr sum $value }
    }
    return $sum
}

proc main_masters {kind} {
    set found {}
    dict for {key value} $::masters {
        lassign $key found_kind master
        if {$found_kind eq $kind} { lappend found [list [string map {_ASAP7_75t_ _} $master] $value] }
    }
    set found [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $found]] 0 2]
    return [join [lmap entry $found { join $entry " " }] ", "]
}

proc group {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,} grouped
    return $grouped
}

# Units: synthesis order, then any that synthesis did not name
set units [dict keys $synthesized]
if {"(top)" ni $units} { lappend units (top) }
dict for {key value} $counts {
    set unit [lindex $key 0]
    if {$unit ni $units} { lappend units $unit }
}

set lines [list "Cell count of $def_file against $units_file" ""]
lappend lines "Cells by unit (macros apart; kept cells carry their synthesized names)"
set row "%-15s %11s %8s %8s %7s %7s %8s %6s"
lappend lines [format $row unit synthesized removed kept added other placed macros]
set sums [dict create synthesized 0 removed 0 kept 0 added 0 other 0 placed 0 macros 0]
set problems {}
foreach unit $units {
    set kept [count $unit synthesized]
    set added 0
    foreach kind $added_kinds { incr added [count $unit $kind] }
    set other [count $unit unexplained]
    set macros [count $unit macro]
    set placed [expr {$kept + $added + $other}]
    if {[dict exists $synthesized $unit]} {
        set made [dict get $synthesized $unit]
        set removed [expr {$made - $kept}]
        if {$removed < 0} { lappend problems "$unit has $kept cells with synthesized names, synthesis made $made" }
        if {$macros != [dict get $synthesized_macros $unit]} {
            lappend problems "$unit has $macros macros placed, synthesis made [dict get $synthesized_macros $unit]"
        }
    } else {
        set made -
        set removed -
        if {$kept || $macros} {
            lappend problems "$unit is no unit of synthesis but holds $kept cells with synthesized names and $macros macros"
        }
    }
    lappend lines [format $row $unit [group $made] [group $removed] [group $kept] [group $added] [group $other] \
        [group $placed] $macros]
    foreach key {synthesized removed kept added other placed macros} value [list $made $removed $kept $added $other $placed $macros] {
        if {$value ne "-"} { dict incr sums $key $value }
    }
}
lappend lines [format $row total {*}[lmap key {synthesized removed kept added other placed macros} { group [dict get $sums $key] }]]
lappend lines "removed: synthesized cells no longer in the layout (buffers and gates that repair took out or restructured,"
lappend lines "  and the old scan_out drivers that scan stitching took out)"
lappend lines "added: cells of the flow named inside the unit (for the top, named outside every unit)"
lappend lines "other: cells whose names no stage explains, listed below"
if {[dict get $sums synthesized] != $total} {
    lappend problems "the units of synthesis found in the layout hold [dict get $sums synthesized] cells, synthesis made $total"
}

# Cells added by the flow
lappend lines "" "Cells added by the flow"
set row "%-22s %-36s %7s %8s %7s  %s"
lappend lines [format $row kind stage top "in units" total "main masters"]
set added_total 0
foreach kind $added_kinds {
    set top [count (top) $kind]
    set all [kind_total $kind]
    incr added_total $all
    lappend lines [format $row [label $kind] [stage $kind] [group $top] [group [expr {$all - $top}]] [group $all] \
        [main_masters $kind]]
}
lappend lines [format $row total "" "" "" [group $added_total] ""]
set synthesized_gates 0
dict for {key value} $masters {
    lassign $key kind master
    if {$kind eq "synthesized" && [string match ICG* $master]} { incr synthesized_gates $value }
}
lappend lines "Clock gates from synthesis (the RTL wrappers), counted as kept cells: $synthesized_gates"

# Physical cells
lappend lines "" "Physical cells"
set row "%-22s %-36s %7s  %s"
foreach kind $physical_kinds {
    lappend lines [format $row [label $kind] [stage $kind] [group [kind_total $kind]] [main_masters $kind]]
}

# Spare cells, apart from the units
lappend lines "" "Spare cells (groups for metal-only ECOs, named outside every unit)"
set spare_groups [lsort -unique [lmap key [dict keys $spare_counts] { lindex $key 0 }]]
set spare_kinds [lsort -unique [lmap key [dict keys $spare_counts] { lindex $key 1 }]]
if {[info exists spare_types]} {
    set ordered [concat [lmap {type master needed count} $spare_types { set type }] tielo tiehi]
    set spare_kinds [concat [lmap type $ordered { expr {$type in $spare_kinds ? $type : [continue]} }] \
        [lmap type $spare_kinds { expr {$type in $ordered ? [continue] : $type} }]]
}
if {[llength $spare_groups] == 0} {
    lappend lines "none"
} else {
    set row "%-8s %9s %7s"
    lappend lines [format $row type "per group" total]
    foreach type $spare_kinds {
        set numbers [lmap group $spare_groups {
            expr {[dict exists $spare_counts [list $group $type]] ? [dict get $spare_counts [list $group $type]] : 0}
        }]
        set low [tcl::mathfunc::min {*}$numbers]
        set high [tcl::mathfunc::max {*}$numbers]
        lappend lines [format $row $type [expr {$low == $high ? $low : "$low-$high"}] [group [tcl::mathop::+ {*}$numbers]]]
    }
    lappend lines [format $row total "" [group [kind_total spare]]]
    lappend lines "groups: [llength $spare_groups]"
}

# Spares within reach of each unit: a group counts for a unit when its centre lies within the
# reach of the centre of a one-um tile that holds a cell of the unit
if {$spares_file ne ""} {
    set reached [dict create]
    dict for {group cells} $spare_cells {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]] / [llength $cells]}]
        set found [dict create]
        for {set tile_x [expr {int(floor($centre_x - $spare_reach))}]} {$tile_x <= $centre_x + $spare_reach} {incr tile_x} {
            for {set tile_y [expr {int(floor($centre_y - $spare_reach))}]} {$tile_y <= $centre_y + $spare_reach} {incr tile_y} {
                if {hypot($tile_x + 0.5 - $centre_x, $tile_y + 0.5 - $centre_y) > $spare_reach} { continue }
                if {[dict exists $unit_tiles "$tile_x $tile_y"]} {
                    foreach unit [dict keys [dict get $unit_tiles "$tile_x $tile_y"]] { dict set found $unit 1 }
                }
            }
        }
        foreach unit [dict keys $found] { dict lappend reached $unit $group }
    }

    set needed_types [lmap {type master needed count} $spare_types { expr {$needed > 0 ? $type : [continue]} }]
    if {$used_file ne ""} {
        if {[tcl::mathop::+ {*}[dict values $used_found]] != [dict size $used_spares]} {
            fail "$used_file names [dict size $used_spares] spares, $def_file places [tcl::mathop::+ {*}[dict values $used_found]] of them"
        }
        lappend lines "" "Spares used by the ECO of $used_file: [join [lmap {type n} $used_found { string cat $n " " $type }] {, }]"
        lappend lines "" "Free spares within $spare_reach um of each unit, against $spare_margin x the ECOs' remap count"
    } else {
        lappend lines "" "Spares within $spare_reach um of each unit, against $spare_margin x the ECOs' remap count"
    }
    set row "%-15s %6s[string repeat { %6s} [llength $needed_types]]"
    lappend lines [format $row unit groups {*}$needed_types]
    lappend lines [format $row needed "" {*}[lmap {type master needed count} $spare_types {
        expr {$needed > 0 ? [format %g [expr {$spare_margin * $needed}]] : [continue]}
    }]]
    foreach unit $units {
        if {$unit eq "(top)"} { continue }
        set groups [expr {[dict exists $reached $unit] ? [dict get $reached $unit] : {}}]
        set held {}
        foreach {type master needed count} $spare_types {
            if {$needed == 0} { continue }
            set have 0
            foreach spare_group $groups {
                if {[dict exists $spare_counts [list $spare_group $type]]} {
                    incr have [dict get $spare_counts [list $spare_group $type]]
                }
            }
            lappend held $have
            set required [expr {$spare_margin * $needed}]
            if {$have < $required} {
                lappend problems "$unit has $have $type spares within $spare_reach um, $spare_margin x $needed = [format %g $required] needed"
            }
        }
        lappend lines [format $row $unit [llength $groups] {*}$held]
    }
}

# Cells that no stage explains
lappend lines "" "Unexplained cells"
if {[dict size $unexplained]} {
    set shapes [lsort -stride 2 -index 1 -integer -decreasing $unexplained]
    foreach {shape number} [lrange $shapes 0 39] {
        lappend lines [format "%7s  %s" [group $number] $shape]
    }
    if {[llength $shapes] > 40} {
        lappend lines "and [expr {[llength $shapes] / 2 - 20}] more shapes of name"
    }
} else {
    lappend lines "none"
}

# Totals
set cells [dict get $sums placed]
set macros [kind_total macro]
set physical 0
foreach kind $physical_kinds { incr physical [kind_total $kind] }
set spares [kind_total spare]
lappend lines "" "Totals"
set row "%-44s %9s"
lappend lines [format $row "cells (kept, added and unexplained)" [group $cells]]
set synthesized_macro_total [tcl::mathop::+ {*}[dict values $synthesized_macros]]
lappend lines [format $row "memory macros (synthesis: $synthesized_macro_total)" [group $macros]]
lappend lines [format $row "physical cells" [group $physical]]
lappend lines [format $row "spare cells" [group $spares]]
set components [expr {$cells + $macros + $physical + $spares}]
lappend lines [format $row "components (the DEF declares [group $declared])" [group $components]]
if {$components != $declared} {
    lappend problems "cells, macros, physical and spare cells add up to $components, not $declared"
}
if {$macros != $synthesized_macro_total} {
    lappend problems "$macros macros are placed, synthesis made $synthesized_macro_total"
}

set lines [lmap line $lines { string trimright $line }]
puts [join $lines \n]
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
}
if {[llength $problems]} {
    fail [join $problems "; "]
}
