source [file join [file dirname [info script]] settings.tcl]
read_settings finish

read_db $::env(FINISH_DB)
read_corners $repair_corners
set ::clock_tree_built 1
read_modes $repair_corners
propagate_clocks

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins 0

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
check_names
set final_dir $build_dir/final
set base $final_dir/$top
write_db $base.odb
write_def $base.def
write_verilog -remove_cells $filler_cells $base.v

# The GDS merge reads the cell views from this list, so that they come from the settings.
set views [open $final_dir/layout_views.txt w]
foreach lef $lef_files {
  puts $views "lef $lef"
}
foreach gds $gds_files {
  puts $views "gds $gds"
}
close $views

# EXTRACTION
set_via_resistances [lef_via_resistances]
extract_parasitics -ext_model_file $extraction_rules
write_spef $base.spef

foreach corner $repair_corners {
  read_scaled_spef $base.spef $corner
}

# REPORTS
utl::teeFileBegin $final_dir/final.rpt
report_slack $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
check_antennas
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_checks -path_delay min -to [get_pins [$inst getName]/A_*] -corner fast -format end
    report_checks -path_delay min -to [get_pins [$inst getName]/A_*] -corner slow -format end
  }
}
utl::teeFileEnd
