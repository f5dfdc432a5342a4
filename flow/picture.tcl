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
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -resolution $resolution $::env(LAYOUT_PNG)
