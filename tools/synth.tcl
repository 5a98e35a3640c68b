lassign $argv out file_list sdc threads
source [file join [file dirname [info script]] synth_setup.tcl]

# DESIGN
read_rtl -top $top {*}$sources
# The layout's speed grade sets the core period before the constraints are read.
source [file join [file dirname [info script]] .. flow grade.tcl]
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv
