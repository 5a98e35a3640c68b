# MODE
# Functional mode holds the scan muxes on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode sends rst_n through its release synchronizer.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] budgets.sdc]

# CORE RESET
# rst_n asserts at any time and is released through a two-flop synchronizer, so only its delay is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizer takes the release, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
