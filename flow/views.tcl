# Abstract, netlist, parasitics and constraints of the finished block
source flow/settings.tcl
set block [open_stage [setting FINAL_STAGE 9_eco]]
set ::clock_tree_built 1
load_timing

set view_dir $flow_dir/views
file mkdir $view_dir

# The stack ends at M7, so the abstract can hold nothing above it
write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

# The chip places the block in R0 or MY, both of which keep north facing the transmit front
# end, so the abstract allows the mirror about the y axis.
set lef_channel [open $view_dir/$design_name.lef]
set lef_text [read $lef_channel]
close $lef_channel
if {![regsub -line {^(\s*)(SIZE .*;)$} $lef_text "\\1\\2\n\\1SYMMETRY Y ;" lef_text]} {
  error "no SIZE line in the abstract"
}
set lef_channel [open $view_dir/$design_name.lef w]
puts -nonewline $lef_channel $lef_text
close $lef_channel

write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$design_name.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/$design_name.spef

write_sdc $view_dir/$design_name.sdc
