source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/cts/$top\_cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL ROUTE
# Metal2 to Metal5 give up 30% of their tracks in the router's estimate, so that the
# detailed router finds room on tracks that follow the cells' grid.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas
check_placement -verbose

# FILL
# Fill cells only: the kit's decap cells break rule M1.b. They go in before detailed
# routing, where they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins 0

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route/drc.rpt
check_antennas

write_stage route
write_verilog $build_dir/route/$top\_route.v

# REPORTS
utl::teeFileBegin $build_dir/route/route.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
utl::teeFileEnd
