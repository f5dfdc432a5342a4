# Flow checks on the placed design for one mode (CHECK_MODE, SDC_FILE)
source flow/settings.tcl
set mode $::env(CHECK_MODE)
set block [open_stage 4_3_place_global]
set failures {}

# Constraints that match nothing
# Each query of the SDC must find something, so an empty one stops the read with its name.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
if {[catch {load_timing} message]} {
    lappend failures "constraint: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}

# Unconstrained endpoints
# They are counted in OpenSTA on the placed DEF. The router's own timer keeps a cell's unconditional
# arc where a conditional one applies, so it times the registers behind a clock gate whose SE is held
# at 1, which OpenSTA leaves untimed.
file mkdir $flow_dir/logs
set endpoint_log $flow_dir/logs/4_check_${mode}_endpoints.log
set endpoint_report ""
file delete $endpoint_log
catch {exec openroad -no_init -no_splash -exit scripts/flow_check_endpoints.tcl > $endpoint_log 2>@1}
if {[file exists $endpoint_log]} {
    set channel [open $endpoint_log]
    set endpoint_report [read $channel]
    close $channel
}
if {![regexp {flow check \(\w+\): (\d+) endpoints, (\d+) unconstrained} $endpoint_report -> endpoint_count unconstrained_count]} {
    lappend failures "endpoints: OpenSTA stopped without a count, see $endpoint_log"
} elseif {$endpoint_count == 0} {
    lappend failures "endpoints: OpenSTA found none"
} else {
    puts "flow check ($mode): $endpoint_count endpoints, $unconstrained_count unconstrained"
    if {$unconstrained_count > 0} {
        regexp -line {unconstrained (\S+)$} $endpoint_report -> example
        lappend failures "$unconstrained_count unconstrained endpoints, such as $example"
    }
}

# Macros
# Cells are not yet legal after global placement, so only the macros are held to their rows here.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
puts "flow check ($mode): [llength $macros] macros"

# Supplies
set supply_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
        dict set supply_pins $master_name {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict lappend supply_pins $master_name [$mterm getName]
            }
        }
    }
    foreach pin [dict get $supply_pins $master_name] {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/$pin is unconnected"
        }
    }
}
# The grid itself, straps and macro pins, must be in one piece on each net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

if {$mode eq "func"} {
    set physical {}
    foreach master [dict keys $supply_pins] {
        if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $flow_dir/4_3_place_global.v
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "flow check ($mode): $failure"
    }
    error "flow check ($mode): [llength $failures] failures"
}
puts "flow check ($mode): constraints, endpoints, macros and supplies are clean"
