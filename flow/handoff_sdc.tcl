source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set mode_sdc $::env(VIEW_SDC)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
file mkdir $check_dir

# SPEED GRADE
# settings.tcl leaves the layout's grade set, so each session sets the grade of the file it writes. The shift
# constraints read neither variable, and their files are the same in both grades.
switch -- $grade {
  140 {
    set ::CORE_PERIOD_NS 7.142
    set ::CORE_SETUP_UNCERTAINTY_NS 0.2143
  }
  160 {
    set ::CORE_PERIOD_NS 6.25
    set ::CORE_SETUP_UNCERTAINTY_NS 0.1875
  }
  default {
    utl::error FLW 22 "no speed grade $grade"
  }
}

# DESIGN
# The block is read as sign-off reads it, so that the sign-off helper in the constraints
# picks the same reference registers as at sign-off.
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files($corner) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $top
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# CONSTRAINTS AS READ
set written $check_dir/${mode}_${grade}_${corner}.written.sdc
write_sdc -digits 6 $written
set source [open $written]
set lines [split [read $source] "\n"]
close $source

# NUMERIC REFERENCES
# A budget counts from the clock arrival at its reference pin: a launch from the late
# arrival and a capture from the early one, as the timer takes them. The standalone file
# adds that arrival to each input delay and takes it off each output delay. The timer's
# reconvergence credit for the clock path that the reference pin shares with a port's
# register is lost, so output checks read worse than with the project's constraints.
set references [dict create]
set body {}
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*)$} \
         $line -> direction value clock_words clock side middle reference ports]} {
    if {![dict exists $references $reference]} {
      set pin [get_pins $reference]
      dict set references $reference [list $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    lassign [dict get $references $reference] clock early late
    if {$direction eq "input"} {
      set value [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    set line [format "set_%s_delay %.4f %s -%s %s%s" $direction $value $clock_words $side $middle $ports]
  } elseif {[string match "*-reference_pin*" $line]} {
    utl::error FLW 21 "no numeric reference for: $line"
  }
  lappend body $line
}

set sdc $handoff_dir/${top}_${mode}_${grade}_${corner}.sdc
set target [open $sdc w]
if {$mode eq "func"} {
  puts $target "# $top, mode $mode, $grade MHz grade (clk $::CORE_PERIOD_NS ns), corner $corner, routed layout"
} else {
  puts $target "# $top, mode $mode, $grade MHz grade, corner $corner, routed layout"
  puts $target "# Shift runs at 25 MHz in both grades, so the constraints below are the same in either grade's file."
}
puts $target "# Port budgets count from the clock arrival at one register near the mean of each clock:"
dict for {name reference} $references {
  lassign $reference clock early late
  puts $target [format "#   %s: %.4f ns early, %.4f ns late, at %s" $clock $early $late $name]
}
puts $target [join $body "\n"]
close $target

# SLACK BY PORT
# The check of the standalone file compares with these figures.
set table [open $check_dir/sdc_${mode}_${grade}_${corner}.project.tsv w]
puts $table [format "all\t%.6f\t%.6f" [worst_slack -max] [worst_slack -min]]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  if {$port in {VDD VSS}} {
    continue
  }
  puts $table "$port\t[get_property $object slack_max]\t[get_property $object slack_min]"
}
close $table

# CLOCK ARRIVALS
# Insertion delay and spread over the registers' clock pins on the rising edge, each pin
# midway between its early and late arrival. Clock gates are no sinks. The SRAMs are
# clocked early on purpose, so their lead on the registers' mean is reported apart.
if {$mode eq "func"} {
  set table [open $check_dir/clocks_${grade}_$corner.tsv w]
  puts $table "clock\tcorner\tsinks\tearliest\tmean\tlatest\tspread\tsram_lead_least\tsram_lead_most"
  foreach clock {clk hclk} {
    set middles {}
    set sram_middles {}
    set earliest inf
    set latest -inf
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set cell [$pin instance]
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string match RM_* [get_property $cell ref_name]]} {
        lappend sram_middles [expr {($early + $late) / 2}]
        continue
      }
      lappend middles [expr {($early + $late) / 2}]
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    set middles [lsort -real $middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [expr {[lindex $middles end] - [lindex $middles 0]}]
    set leads [lsort -real [lmap middle $sram_middles {expr {$mean - $middle}}]]
    set row [list $clock $corner [llength $middles]]
    foreach value [list $earliest $mean $latest $spread [lindex $leads 0] [lindex $leads end]] {
      lappend row [expr {$value eq "" ? "-" : [format %.3f $value]}]
    }
    puts $table [join $row "\t"]
  }
  close $table
}
