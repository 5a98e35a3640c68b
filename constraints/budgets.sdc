# CORE CLOCK
# The core period is a variable, so that the crossing, reset and scan bounds below follow it. A speed grade sets
# the Tcl variables CORE_PERIOD_NS and CORE_SETUP_UNCERTAINTY_NS (3% of the period) before these constraints are
# read; without them they give the 140 MHz grade. The environment is not read, so that a grade's checks never
# change the layout flow's constraints.
set core_period 7.142
set core_setup_uncertainty 0.2143
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
}
if {[info exists ::CORE_SETUP_UNCERTAINTY_NS]} {
  set core_setup_uncertainty $::CORE_SETUP_UNCERTAINTY_NS
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 14.285 [get_ports hclk]
set_clock_uncertainty -setup 0.4286 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so the helper adds a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# SAMPLES
set samples_in [get_ports -filter "direction == input" smp_*]
set samples_out [get_ports -filter "direction == output" smp_*]
set_input_delay {*}$core -max 3.6 $samples_in
set_input_delay {*}$core -min 0.0 $samples_in
set_output_delay {*}$core -max 3.6 $samples_out
set_output_delay {*}$core -min 0.0 $samples_out

# FRAMES AND PHASE TRACKS
set streams_in [get_ports -filter "direction == input" {frm_* trk_*}]
set streams_out [get_ports -filter "direction == output" {frm_* trk_*}]
set_input_delay {*}$core -max 2.9 $streams_in
set_input_delay {*}$core -min 0.0 $streams_in
set_output_delay {*}$core -max 2.9 $streams_out
set_output_delay {*}$core -min 0.0 $streams_out

# AHB-LITE
set ahb_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 6.4 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 6.4 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# SCAN
set scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# CLOCK CROSSINGS
# Crossings from clk to hclk pass synchronizers or words held under a synchronized request, so their delay is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# Crossings from hclk to clk are bounded in the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation exists from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
