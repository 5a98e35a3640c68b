source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set view $::env(COMPARE_VIEW)
set sdc $::env(COMPARE_SDC)
set result $::env(COMPARE_RESULT)
set ports $::env(COMPARE_PORTS)

# DESIGN
# The flat view is the routed block with its parasitics. The model view is the block's
# timing model in a wrapper that passes every port straight through, so the chip's side of
# each arc is the same in both. Both take the constraints' derates: the model's delay arcs
# and clock tree paths hold none, while its setup and hold arcs hold the block's own.
if {$view eq "flat"} {
  read_corners [list $corner]
  read_db $build_dir/final/$top.odb
  read_sdc $sdc
  read_spef $::env(COMPARE_SPEF)
} else {
  read_libraries $corner
  read_liberty $::env(COMPARE_MODEL)
  set source [open $::env(COMPARE_NETLIST)]
  regexp {module \S+ \((.*?)\);(.*?)\n\s*wire} [read $source] -> names declarations
  close $source
  set names [lmap name [split $names ","] {string trim $name}]
  set wrapper $::env(COMPARE_WRAPPER)
  set target [open $wrapper w]
  puts $target "module model_top ([join $names ", "]);"
  puts $target [string trimright $declarations]
  puts $target "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] ", "]);"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design model_top
  read_sdc $sdc
}

# ARCS AT THE PORTS
# Each figure is taken from the slack under the same constraints, so that it is the arc as
# the chip sees it: setup and hold at an input against clk at its pin, and the clock to
# output delays of an output.
set source [open $sdc]
set delays [dict create]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction value clock side name]} {
    dict set delays $name $side $value
    dict set delays $name clock $clock
  } elseif {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set clocks $clock period $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set clocks $clock $side $value
  }
}
close $source
set table [open $result w]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set clock [dict get $delays $name clock]
  set late [dict get $delays $name max]
  set early [dict get $delays $name min]
  set period [dict get $clocks $clock period]
  set setup_margin [dict get $clocks $clock setup]
  set hold_margin [dict get $clocks $clock hold]
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  if {$direction eq "input"} {
    set first [expr {$period - $setup_margin - $late - $setup_slack}]
    set second [expr {$early - $hold_margin - $hold_slack}]
    set kinds {setup hold}
  } else {
    set first [expr {$period - $setup_margin - $late - $setup_slack}]
    set second [expr {$hold_slack + $hold_margin - $early}]
    set kinds {clock_to_output_max clock_to_output_min}
  }
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%s\t%.4f\t%.4f" $name $clock [lindex $kinds 0] $first $setup_slack \
    [lindex $kinds 1] $second $hold_slack]
}

# CLOCK INSERTION
foreach clock {clk hclk} {
  utl::teeStringBegin
  report_clock_latency -clock $clock -include_internal_latency -digits 4
  set text [utl::teeStringEnd]
  if {[regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
    puts $table [format "%s\t%s\tinsertion_min\t%.4f\t-\tinsertion_max\t%.4f\t-" $clock $clock $early $late]
  }
}
close $table
