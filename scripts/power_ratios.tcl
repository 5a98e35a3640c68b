set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# Every result line starts with RESULT, so the caller reads them from the log.
proc result {args} {
  puts "RESULT [join $args]"
}

# VIEWS AT THE TYPICAL CORNER
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
  lappend liberty_files $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
foreach liberty $liberty_files {
  read_liberty $liberty
  result liberty $liberty
}

# DESIGN
if {[info exists ::env(POWER_DEF)]} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

# GATED FLOPS
# A flop is gated when its clock pin traces back through buffers and inverters alone to the
# output of an integrated clock gate.
proc gated_driver {net} {
  global gated_nets clock_gate_cells
  if {[info exists gated_nets($net)]} {
    return $gated_nets($net)
  }
  set gated_nets($net) 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet */$master]
    if {[lsearch -exact $clock_gate_cells $master] >= 0} {
      set gated_nets($net) 1
    } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer]
                                    || [get_property $library_cell is_inverter])} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set gated_nets($net) [gated_driver [get_nets -of_objects $input]]
    }
  }
  return $gated_nets($net)
}

set flops 0
set gated 0
set ungated_file [open $out_dir/ungated_flops.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells */[get_property $cell ref_name]] is_memory]} {
    continue
  }
  incr flops
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [gated_driver $net]} {
    incr gated
  } else {
    puts $ungated_file [get_full_name $cell]
  }
}
close $ungated_file
result gated $gated flops $flops
if {[info exists ::env(POWER_GATED_ONLY)]} {
  exit
}

# CONNECTIONS
# Signal pins of every cell and port, for attributing unnamed cells to the units they feed.
set connection_file [open $out_dir/connections.tsv w]
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    puts $connection_file "port\t[$port getName]\t[$port getIoType]\t[$net getName]"
  }
}
foreach instance [[ord::get_db_block] getInsts] {
  set line [list cell [$instance getName] [[$instance getMaster] getName]]
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend line "[[$terminal getMTerm] getName] [$terminal getIoType] [$net getName]"
    }
  }
  puts $connection_file [join $line \t]
}
close $connection_file
result connections $out_dir/connections.tsv

# CONSTRAINTS AND PARASITICS
# The constraints take the core period from a Tcl variable.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set ::CORE_PERIOD_NS $::env(CORE_PERIOD_NS)
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
result clock_period [get_property [get_clocks clk] period]
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out_dir/route.spef
  read_spef $out_dir/route.spef
}

# CELL CLASSES
# Clock gates by master, flops and latches by their sequential function, clock tree for a
# buffer or inverter that drives a clock net, logic for the rest. The SRAMs stay apart. A cell
# without a Liberty view draws nothing and gets no class.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set master_classes [dict create]
set class_file [open $out_dir/cell_classes.tsv w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![dict exists $master_classes $master]} {
    set library_cell [get_lib_cells -quiet */$master]
    if {$library_cell eq ""} {
      set class none
    } elseif {[get_property $library_cell is_memory]} {
      set class macro
    } elseif {[lsearch -exact $clock_gate_cells $master] >= 0} {
      set class "clock gates"
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set class buffer
    } else {
      set class logic
    }
    dict set master_classes $master $class
  }
  set class [dict get $master_classes $master]
  if {$class eq "none"} {
    continue
  } elseif {$class ne "macro" && $class ne "clock gates" && [dict exists $registers $name]} {
    set class flops
  } elseif {$class eq "buffer"} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set class [expr {[llength [get_property $output clocks]] ? "clock tree" : "logic"}]
  }
  puts $class_file "$name\t$master\t$class"
}
close $class_file
result classes $out_dir/cell_classes.tsv

# POWER OF EACH RUN
# Activity read for one run stays on the pins until it is taken off, so each run starts clean.
set all_pins [get_pins -hierarchical *]
foreach {run saif} $::env(POWER_RUNS) {
  foreach pin $all_pins {
    sta::unset_power_pin_activity $pin
  }
  utl::teeFileBegin $out_dir/$run.annotation.rpt
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  utl::teeFileEnd
  report_power > $out_dir/$run.power.rpt
  report_power -format json -digits 4 > $out_dir/$run.power.json
  report_power -instances [get_cells *] -format json -digits 4 > $out_dir/$run.instances.json
  result power $run $out_dir/$run.power.json $out_dir/$run.annotation.rpt $out_dir/$run.instances.json

  set clock_pin_file [open $out_dir/$run.clock_pins.tsv w]
  foreach pin [all_registers -clock_pins] {
    puts $clock_pin_file "[get_full_name $pin]\t[join [get_property $pin activity] \t]"
  }
  close $clock_pin_file
  result clock_pins $run $out_dir/$run.clock_pins.tsv
}

# CLOCK ARRIVAL AT THE CLOCK GATES
# Arrivals at the typical corner with propagated clocks, from the timing that the power reports
# have just updated.
set arrival_file [open $out_dir/clock_gate_arrivals.tsv w]
foreach master $clock_gate_cells {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set arrivals {}
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      lappend arrivals [get_property $pin $property]
    }
    puts $arrival_file "[get_full_name $pin]\t[join $arrivals \t]"
  }
}
close $arrival_file
result arrivals $out_dir/clock_gate_arrivals.tsv
