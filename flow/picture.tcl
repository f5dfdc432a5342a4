# Layout picture of a stage's DEF
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# About 2,000 pixels across the strip
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2000.0}]
# Cells and macros over the rails, with the straps and signal layers hidden
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M2 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  $::env(LAYOUT_PNG)
