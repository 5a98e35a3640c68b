source [file join [file dirname [info script]] settings.tcl]
read_settings place repair route

read_db $build_dir/cts/$top\_cts.odb
read_corners $repair_corners
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
propagate_clocks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A floorplan trial (make groute) ends after the repair on global routes, before any
# detailed routing, with its layout and reports in a folder of its own.
set global_only [expr {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)}]
set route_dir $build_dir/[expr {$global_only ? "groute" : "route"}]
if {[info exists ::env(ROUTE_DIR)]} {
  set route_dir $::env(ROUTE_DIR)
}

# GLOBAL ROUTE
# Metal2 to Metal5 give up 30% of their tracks in the router's estimate, so that the
# detailed router finds room on tracks that follow the cells' grid. The router writes its
# congestion report only where edges overflow, so an earlier run's report is removed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file delete -force $route_dir/congestion.rpt
global_route -verbose -congestion_report_file $route_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_antennas $antenna_diode
check_placement -verbose
global_connect
check_supply_pins 0

# SRAM PINS
# A slew or capacitance violation at an SRAM pin stops the stage after the repair on global
# routes, since the detailed route only lengthens such a wire and sign-off holds the pin to
# the macro's own limit. The bad-input target lowers the design's slew limit first.
proc check_sram_pins {} {
  if {[info exists ::env(SRAM_PIN_SLEW_NS)]} {
    set_max_transition $::env(SRAM_PIN_SLEW_NS) [current_design]
  }
  set block [ord::get_db_block]
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  set sram_pins {}
  foreach line [split $violators "\n"] {
    if {![regexp {^((\S+)/\S+)\s.*VIOLATED} $line -> pin name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend sram_pins $pin
    }
  }
  if {[llength $sram_pins]} {
    utl::error FLW 88 "[llength $sram_pins] slew or capacitance violations at SRAM pins on global routes,\
      such as [lindex $sram_pins 0]"
  }
}

if {$global_only} {
  utl::teeFileBegin $route_dir/groute.rpt
  report_slack $repair_corners
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner [lindex $repair_corners 0] -group_path_count 20 -format end
  report_checks -path_delay min -corner [lindex $repair_corners end] -group_path_count 20 -format end
  report_checks -path_delay max -corner [lindex $repair_corners 0] -fields {slew cap fanout} -digits 3
  utl::teeFileEnd
  check_sram_pins
  write_stage groute
  exit
}
check_sram_pins

# DETAILED ROUTE
# Diodes that the detailed routes still need cost another route each time, so the rounds
# are bounded.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route/drc.rpt
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas $antenna_diode
  check_placement -verbose
  global_connect
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/route/drc.rpt
  set antenna_nets [check_antennas]
}

write_stage route
write_verilog $build_dir/route/$top\_route.v

# REPORTS
utl::teeFileBegin $build_dir/route/route.rpt
extract_parasitics -ext_model_file $extraction_rules
report_slack $repair_corners
report_design_area
puts "antenna nets $antenna_nets"
utl::teeFileEnd
