# Legal placement
source flow/settings.tcl
set block [open_stage 4_3_place_global]
load_timing

foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
improve_placement
check_placement -verbose

save_stage 5_place_detail 1
