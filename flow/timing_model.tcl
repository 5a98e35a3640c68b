source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/final/views
read_corners [list $corner]
read_db $build_dir/final/$top.odb

# CONSTRAINTS
# The model is written from copies of the constraints without set_driving_cell, which would
# add the port driver's delay to every arc of the model.
set sdc_copy $view_dir/sdc_$corner
file mkdir $sdc_copy
foreach sdc [glob -directory [file dirname $sdc_file] *.sdc] {
  set source [open $sdc]
  set text [read $source]
  close $source
  regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
  set target [open $sdc_copy/[file tail $sdc] w]
  puts -nonewline $target $text
  close $target
}
set ::clock_tree_built 1
read_constraints $sdc_copy/[file tail $sdc_file]
set_propagated_clock [all_clocks]
read_scaled_spef $build_dir/final/$top.spef $corner

write_timing_model -library_name $top\_$corner -cell_name $top $view_dir/$top\_$corner.lib
