source [file join [file dirname [info script]] budgets.sdc]

# SCAN CONTROLS
# The layout flow leaves scan_en and scan_mode free, unlike functional mode, so that the shift paths into the scan
# flops' SCD pins are timed and get hold repair. Both take the scan budget of the core clock.
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# CORE RESET
# rst_n asserts at any time, so its delay is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Scan mode hands rst_n to the flops past the synchronizer, and the tester releases it against the clock, so its removal
# is timed from a zero input delay as in shift.
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
