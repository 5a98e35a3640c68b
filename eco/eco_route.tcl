source [file join [file dirname [info script]] .. flow settings.tcl]
read_settings place route

set eco_dir $::env(ECO_DIR)

read_db $eco_dir/eco_placed.odb
read_corners $repair_corners
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
propagate_clocks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# DETAILED ROUTE
# Only the nets without wires are routed anew; the router may still move neighbouring wires.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $eco_dir/drc.rpt
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas $antenna_diode
  check_placement -verbose
  global_connect
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/drc.rpt
  set antenna_nets [check_antennas]
}
puts "antenna nets $antenna_nets"

file mkdir $build_dir/route
write_db $build_dir/route/$top\_route.odb
write_def $build_dir/route/$top\_route.def
