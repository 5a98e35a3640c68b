lassign $argv out file_list sdc threads states
source [file join [file dirname [info script]] synth_setup.tcl]

# DESIGN
# Every module keeps its border for the count, while logic is still optimised across the borders.
set_keep_hierarchy -all -across
read_rtl -top $top -parameter NUM_STATES=$states {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
