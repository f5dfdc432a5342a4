# Synthesis of dolerite_dpd to the ASAP7 slow corner, run as: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set top dolerite_dpd
file mkdir $out_dir

set_thread_count 8

# Libraries
# The first library sets the units and LVT comes first, so flops and clock buffers start out in LVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech build/stack/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells that the layout cannot take
# Every flop must have a scan twin with the same clock edge and no asynchronous pins, which leaves DFFHQN,
# and flops stay in LVT. Clock gates are not inferred, so only the instantiated ones see scan_en.
# FAx1 is barred because the router lands vias 18 nm from the V1 inside its pins, which breaks the
# deck's 23 nm corner rule V1.S.2 that the technology LEF does not carry.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
    FAx1_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers and hierarchy
# Registers keep the names and polarity of the RTL, so that the equivalence check and sign-off's own
# comparison can pair them, and each unit stays a module of its own, so its cells can be counted.
set_reset_inputs {core_rst_n obs_rst_n apb_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set declared {}
foreach file $rtl_files {
    set channel [open $file r]
    foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] {
        lappend declared $name
    }
    close $channel
}
set units {}
foreach unit {
    fwd_path tap_tables ref_capture obs_front obs_fifo obs_capture
    align gain residual update adapt_ctrl apb_regs cfg_sync
} {
    if {$unit in $declared} { lappend units $unit }
}
set_keep_hierarchy $units

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff sdc/func.sdc

synthesize -effort medium -stages $out_dir/1_synth_stages

# Results
report_results > $out_dir/1_synth_results.txt
report_checks -path_count 20 > $out_dir/1_synth_paths.txt
report_cell_usage > $out_dir/1_synth_cells.txt
write_netlist $out_dir/1_synth.v

# Cells of each unit, by the instances of the top module
set channel [open $out_dir/1_synth.v r]
set netlist [read $channel]
close $channel
set counts [dict create]
set module ""
foreach line [split $netlist "\n"] {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} continue
    if {[regexp {^  (\S+)\s+(?:#\(.*\)\s+)?(\S+)\s*\($} $line -> cell instance]} {
        dict lappend counts $module [list $cell [string trimleft $instance "\\"]]
    }
}
set report [open $out_dir/1_synth_units.txt w]
puts $report [format "%-22s %-14s %8s %7s" instance module cells macros]
set total 0
set top_cells 0
foreach entry [dict get $counts $top] {
    lassign $entry cell instance
    if {[dict exists $counts $cell]} {
        set cells 0
        set macros 0
        foreach inner [dict get $counts $cell] {
            if {[string match fake* [lindex $inner 0]]} { incr macros } else { incr cells }
        }
        puts $report [format "%-22s %-14s %8d %7d" $instance $cell $cells $macros]
        incr total $cells
    } else {
        incr top_cells
    }
}
incr total $top_cells
puts $report [format "%-22s %-14s %8d" (top) $top $top_cells]
puts $report [format "%-22s %-14s %8d" total "" $total]
close $report
