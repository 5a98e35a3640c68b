# SHIFT CLOCKS
# The tester drives both clocks from one source in shift, so paths between them are timed as synchronous.
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift selects the scan inputs of every chain.
set_case_analysis 1 [get_ports scan_en]
# Scan mode takes the release synchronizer out, so the tester holds rst_n at the flops.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so the helper adds a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set port_budget [expr {0.25 * $shift_period}]

# CORE PORTS
set core_in [get_ports -filter "direction == input" {smp_* frm_* trk_* scan_in* rst_n}]
set core_out [get_ports -filter "direction == output" {smp_* frm_* trk_* scan_out*}]
set_input_delay {*}$core -max $port_budget $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $port_budget $core_out
set_output_delay {*}$core -min 0.0 $core_out

# FABRIC PORTS
set fabric_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max $port_budget $fabric_in
set_input_delay {*}$fabric -min 0.0 $fabric_in
set_output_delay {*}$fabric -max $port_budget $fabric_out
set_output_delay {*}$fabric -min 0.0 $fabric_out
