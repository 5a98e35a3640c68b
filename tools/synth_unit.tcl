lassign $argv out file_list threads unit
set parameters [lrange $argv 4 end]
source [file join [file dirname [info script]] synth_setup.tcl]
set top $unit
set_reset_inputs rst_n

# DESIGN
set parameter_args {}
foreach parameter $parameters {
    lappend parameter_args -parameter $parameter
}
read_rtl -top $top {*}$parameter_args {*}$sources

# SYNTHESIS
# The unit has no constraints of its own, so it is built for area.
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v
report_results > $out/results.rpt
