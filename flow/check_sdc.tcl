source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set sdc $::env(CHECK_SDC)
set netlist_file $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set result $::env(CHECK_RESULT)
set expected_period $::env(CHECK_PERIOD_NS)

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files($corner) {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top
read_spef $spef

# CONSTRAINTS
# The file is read with nothing of the repository around it, and any warning or error while
# it is read fails the check.
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 30 "$sdc: $message"
}
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
if {[llength $complaints]} {
  utl::error FLW 31 "$sdc: [llength $complaints] warnings while reading, first: [lindex $complaints 0]"
}

# CORE CLOCK PERIOD
# The file must give clk the period of its grade, or the shift period in shift mode.
set period [get_property [get_clocks clk] period]
if {abs($period - $expected_period) > 0.0005} {
  utl::error FLW 33 "$sdc: clk period $period ns, but $expected_period ns is required"
}
puts [format "clk period %.4f ns, required %s ns" $period $expected_period]

# An input that the block never reads is no endpoint that a constraint could reach.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::teeStringEnd]
if {[regexp {There (?:is|are) \d+ unconstrained endpoints?\.\n((?:  \S+\n?)+)} $text -> names]} {
  set unconstrained {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    if {$port eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    utl::error FLW 32 "$sdc: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
  }
}

# SLACK BY PORT
set table [open $result w]
puts $table [format "all\t%.6f\t%.6f" [worst_slack -max] [worst_slack -min]]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  if {$port in {VDD VSS}} {
    continue
  }
  puts $table "$port\t[get_property $object slack_max]\t[get_property $object slack_min]"
}
close $table
