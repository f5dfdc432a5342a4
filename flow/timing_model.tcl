# Liberty view of the finished block at one corner
# Each corner gets a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the chip level.
source flow/settings.tcl
source flow/corners.tcl
set corner [setting VIEW_CORNER SS]
set view_dir $flow_dir/views
file mkdir $view_dir

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $flow_dir/[setting FINAL_STAGE 9_eco].odb
set_thread_count $thread_count

# Port drivers stay out of the model, which would otherwise count the slow library's
# driving cell into every arc.
set sdc_channel [open $sdc_file]
set constraints [read $sdc_channel]
close $sdc_channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set model_sdc $view_dir/model_$corner.sdc
set sdc_channel [open $model_sdc w]
puts $sdc_channel $constraints
close $sdc_channel

set ::clock_tree_built 1
read_sdc $model_sdc
source $layer_rc_tcl
read_spef $view_dir/$design_name.spef

write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib
