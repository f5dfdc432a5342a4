# Every flop becomes its scan twin
source flow/settings.tcl
set block [open_stage 2_1_floorplan]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# A flop without a scan twin cannot join a chain, so the stage stops on it.
if {[llength $missing]} {
  error "flops without a scan twin: [lrange $missing 0 19]"
}
puts "scan flops: $swapped"

save_stage 2_2_scan_replace
