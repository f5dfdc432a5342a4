#!/usr/bin/env tclsh
# Seven-layer ASAP7 stack: the kit's technology, routing and extraction set-up without M8, M9, V7 and V8,
# and without V9 and Pad, which hang on M9

set platform [file join $::env(FLOW_HOME) platforms asap7]
set out build/stack
set inputs [dict create]
foreach {option value} $argv {
    switch -- $option {
        -platform { set platform $value }
        -out      { set out $value }
        -lef      { dict set inputs lef $value }
        -rules    { dict set inputs rules $value }
        -rc       { dict set inputs rc $value }
        -tracks   { dict set inputs tracks $value }
        default   { puts stderr "stack_setup: unknown option $option"; exit 2 }
    }
}
foreach {key name} {
    lef      lef/asap7_tech_1x_201209.lef
    rules    rcx_patterns.rules
    rc       setRC.tcl
    tracks   openRoad/make_tracks.tcl
    route    fastroute.tcl
} {
    if {![dict exists $inputs $key]} { dict set inputs $key [file join $platform $name] }
}

# V9 and the Pad layer above it only join M9 to the bump pad. Without M9 the cut layer keeps no via,
# which stops the router's checker (DRT-0233), so both go with M9.
set removed {M8 M9 V7 V8 V9 Pad}

proc fail {message} {
    puts stderr "stack_setup: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Top-level LEF statements "LAYER|VIA|VIARULE NAME ... END NAME", in file order. Property definitions and
# layer references inside vias end in a semicolon, so they open no statement.
proc lef_blocks {lines} {
    set blocks {}
    set start -1
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set words [regexp -all -inline {\S+} [lindex $lines $i]]
        set line [lindex $lines $i]
        if {$start < 0 && [lindex $words 0] in {LAYER VIA VIARULE} && [llength $words] >= 2 && [string first ";" $line] < 0} {
            set start $i
            set kind [lindex $words 0]
            set name [lindex $words 1]
            continue
        }
        if {$start >= 0 && [lindex $words 0] eq "END" && [lindex $words 1] eq $name} {
            lappend blocks [list $kind $name $start $i]
            set start -1
        }
    }
    if {$start >= 0} { fail "LEF statement $kind $name has no END" }
    return $blocks
}

proc block_names_layer {lines first last layers} {
    for {set i $first} {$i <= $last} {incr i} {
        set words [regexp -all -inline {\S+} [lindex $lines $i]]
        if {[lindex $words 0] eq "LAYER" && [lindex $words 1] in $layers} { return 1 }
    }
    return 0
}

# Technology LEF
set lef_path [dict get $inputs lef]
set lines [split [read_file $lef_path] "\n"]
set blocks [lef_blocks $lines]

set layers {}
foreach block $blocks {
    lassign $block kind name first last
    if {$kind ne "LAYER"} continue
    set type ""
    for {set i $first} {$i <= $last} {incr i} {
        if {[regexp {^\s*TYPE\s+(\S+)\s*;} [lindex $lines $i] -> type]} break
    }
    lappend layers $name $type
}
set order [dict keys $layers]
set expected {M7 ROUTING V7 CUT M8 ROUTING V8 CUT M9 ROUTING V9 CUT Pad ROUTING}
set at [lsearch -exact $order M7]
if {$at < 0} { fail "$lef_path: no layer M7" }
foreach {name type} $expected {
    if {[lindex $order $at] ne $name} {
        fail "$lef_path: expected layer $name after [lindex $order [expr {$at - 1}]], found '[lindex $order $at]'"
    }
    if {[dict get $layers $name] ne $type} {
        fail "$lef_path: layer $name is [dict get $layers $name], expected $type"
    }
    incr at
}

# Drop the four layers and every via or via rule that names one of them
set drop {}
foreach block $blocks {
    lassign $block kind name first last
    if {($kind eq "LAYER" && $name in $removed) || ($kind ne "LAYER" && [block_names_layer $lines $first $last $removed])} {
        lappend drop $first $last
    }
}
set kept {}
set dropped_lines 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set inside 0
    foreach {first last} $drop {
        if {$i >= $first && $i <= $last} { set inside 1; break }
    }
    if {$inside} { incr dropped_lines; continue }
    lappend kept [lindex $lines $i]
}
set lef_text [join $kept "\n"]
foreach name $removed {
    if {[regexp "\\m$name\\M" $lef_text]} { fail "$lef_path: $name is still named after removal" }
}

# Extraction rules: routing levels 8, 9 and 10 (Pad) go
set rules_path [dict get $inputs rules]
set rules [split [read_file $rules_path] "\n"]
if {![regexp -line {^LayerCount\s+(\d+)} [join $rules "\n"] -> count]} { fail "$rules_path: no LayerCount" }
set stack_levels [llength [lsearch -all -regexp $order {^M[0-9]+$|^Pad$}]]
if {$count != $stack_levels} {
    fail "$rules_path: LayerCount $count, but the LEF has $stack_levels routing layers"
}
foreach level {7 8 9 10} {
    if {[lsearch -regexp $rules "^Metal $level RESOVER"] < 0} { fail "$rules_path: no rules for routing level $level" }
}

proc level_map {level} {
    if {$level >= 8} { return "" }
    return $level
}

set result {}
set skip 0
foreach line $rules {
    if {[regexp {^LayerCount\s+(\d+)(.*)$} $line -> value rest]} {
        lappend result "LayerCount [expr {$value - 3}]$rest"
        continue
    }
    if {[regexp {^Metal\s} $line]} {
        set words [regexp -all -inline {\S+} $line]
        set levels [lsearch -all -inline -regexp [lrange $words 1 end] {^[0-9]+$}]
        set skip 0
        foreach level $levels {
            if {[level_map $level] eq ""} { set skip 1 }
        }
        if {$skip} continue
        set renamed {}
        foreach word $words {
            if {[string is digit -strict $word]} { set word [level_map $word] }
            lappend renamed $word
        }
        # Keep the original spacing after the last word
        regexp {(\s*)$} $line -> tail
        lappend result "[join $renamed { }]$tail"
        continue
    }
    if {[regexp {^END DensityModel} $line]} { set skip 0 }
    if {$skip} continue
    lappend result $line
}
set rules_text [join $result "\n"]
foreach {line level} [regexp -all -inline -line {^Metal (\d+) } $rules_text] {
    if {$level > $count - 3} { fail "$rules_path: level $level left above the new top" }
}

# Routing RC and tracks
set rc_path [dict get $inputs rc]
set rc {}
set found {}
foreach line [split [read_file $rc_path] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> name] && $name in $removed} {
        lappend found $name
        continue
    }
    lappend rc $line
}
foreach name {V7 V8} {
    if {$name ni $found} { fail "$rc_path: no set_layer_rc for $name" }
}

set tracks_path [dict get $inputs tracks]
set tracks {}
set found {}
foreach line [split [read_file $tracks_path] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> name] && $name in $removed} {
        lappend found $name
        continue
    }
    lappend tracks $line
}
foreach name {M8 M9 Pad} {
    if {$name ni $found} { fail "$tracks_path: no tracks for $name" }
}

# Global routing set-up names no layer, so it is copied as it is
set route_text [read_file [dict get $inputs route]]
if {[regexp {\m(M8|M9|V7|V8|V9|Pad)\M} $route_text]} { fail "[dict get $inputs route]: names a removed layer" }

# Write
file mkdir $out
write_file [file join $out [file tail $lef_path]] $lef_text
write_file [file join $out [file tail $rules_path]] $rules_text
write_file [file join $out [file tail $rc_path]] [join $rc "\n"]
write_file [file join $out [file tail $tracks_path]] [join $tracks "\n"]
write_file [file join $out [file tail [dict get $inputs route]]] $route_text
puts "stack_setup: wrote $out without $removed ($dropped_lines LEF lines removed)"
