source [file join [file dirname [info script]] settings.tcl]
read_settings place scan

read_db $build_dir/pdn/$top\_pdn.odb
read_corners $repair_corners
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# FIRST GLOBAL PLACEMENT
# Not timing driven: the scan flops' data inputs are still open here, and the chains are
# stitched from these places.
global_placement -density $place_density {*}$place_options
write_stage gplace

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
check_endpoints

# SECOND GLOBAL PLACEMENT
global_placement -density $place_density -incremental -timing_driven {*}$place_options

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
global_connect

# SUPPLY PINS
check_supply_pins 0

write_stage place
write_verilog $build_dir/place/$top\_place.v

# REPORTS
utl::teeFileBegin $build_dir/place/place.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion estimate only: the guides are not kept.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt
utl::teeFileEnd
