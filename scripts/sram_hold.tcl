set started [clock seconds]
set top monazite_dem

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# SETTINGS
foreach name {SRAM_HOLD_CORNER SRAM_HOLD_DEF SRAM_HOLD_NETLIST SRAM_HOLD_SPEF SRAM_HOLD_SDC SRAM_HOLD_DUMP
              SRAM_HOLD_PERIOD_NS SRAM_HOLD_SETUP_UNCERTAINTY_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input: $name is not set"
  }
}
set corner $::env(SRAM_HOLD_CORNER)
set dump_file $::env(SRAM_HOLD_DUMP)

# VIEWS
# The path record's views. The SRAM macros have no fast view at -40 C, so their -55 C view stands in.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $macros {
  lappend lef_files $sram_dir/lef/$macro.lef
}
array set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corner_views($corner)]} {
  fail "input: corner $corner is neither slow nor fast"
}
lassign $corner_views($corner) cell_view macro_view
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$cell_view.lib]
foreach macro $macros {
  lappend liberty_files $sram_dir/lib/${macro}_$macro_view.lib
}

set inputs [list def $::env(SRAM_HOLD_DEF) netlist $::env(SRAM_HOLD_NETLIST) spef $::env(SRAM_HOLD_SPEF) \
  sdc $::env(SRAM_HOLD_SDC)]
set checked $inputs
foreach file [concat $lef_files $liberty_files] {
  lappend checked view $file
}
set missing 0
foreach {kind file} $checked {
  if {![file readable $file]} {
    puts "FAIL input: $kind $file is missing"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(SRAM_HOLD_NETLIST)
link_design $top
suppress_message ODB 247
suppress_message ODB 248
read_def -incremental $::env(SRAM_HOLD_DEF)
set block [ord::get_db_block]
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail "input: [llength $unplaced] instances of the netlist have no place in the DEF, such as [lindex $unplaced 0]"
}

# PARASITICS AND CONSTRAINTS
# Read as the path record reads them: the parasitics go in before the constraints and once more afterwards.
read_spef $::env(SRAM_HOLD_SPEF)
set ::CORE_PERIOD_NS $::env(SRAM_HOLD_PERIOD_NS)
set ::CORE_SETUP_UNCERTAINTY_NS $::env(SRAM_HOLD_SETUP_UNCERTAINTY_NS)
set ::clock_tree_built 1
if {[catch {source $::env(SRAM_HOLD_SDC)} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SRAM_HOLD_SPEF)

set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $::CORE_PERIOD_NS) > 1e-4} {
  fail "constraints: clk has a period of $clock_period ns, not the $::CORE_PERIOD_NS ns asked for"
}

# A driver without parasitics fails the run unless its net has no load, as at the unused AHB inputs.
proc loads {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    if {$pin eq ""} {
      return -1
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  foreach other [$net getBTerms] {
    incr count [expr {[$other getIoType] eq "OUTPUT"}]
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\s*(.*)Found (\d+) partially unannotated drivers\.\s*(.*)$} \
        $annotation -> unannotated bare partial partly]} {
  fail "parasitics: unreadable annotation report: $annotation"
}
set bare [concat $bare $partly]
if {[llength $bare] != $unannotated + $partial} {
  fail "parasitics: the annotation report counts [expr {$unannotated + $partial}] drivers and lists [llength $bare]"
}
set loaded {}
foreach name $bare {
  if {[loads $name] != 0} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "parasitics: [llength $loaded] drivers with loads lack parasitics in $::env(SRAM_HOLD_SPEF), such as [lindex $loaded 0]"
}

# DUMP
set dump [open $dump_file.new w]
proc emit {args} {
  puts $::dump [join $args \t]
}
foreach {kind file} $inputs {
  emit fact $kind $file
}
emit fact corner $corner
emit fact cell_view $cell_view
emit fact macro_view $macro_view
emit fact period_ns $::CORE_PERIOD_NS

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc hold_cell {name master} {
  expr {[string match sg13g2_dlygate* $master] || [string match hold* $name]}
}

# SRAM INPUTS
# The figures are read from the full report of each input's worst hold path, since the path objects give
# neither the library hold time nor the reconvergence credit. A field that is not found is written as "-".
set untimed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [sta::is_clock $pin]} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
      incr untimed
      continue
    }
    # The path object is gone once report_checks has searched again, so it is read first.
    set start_pin [get_property $path startpoint]
    if {[$start_pin is_top_level_port]} {
      set start [get_full_name $start_pin]
      set start_clock ""
    } else {
      set start [get_full_name [$start_pin instance]]
      set start_clock [clock_pin [$start_pin instance]]
    }
    set launch_late -
    if {$start_clock ne ""} {
      set launch_late [format %.4f [get_property $start_clock arrival_max_rise]]
    }
    sta::redirect_string_begin
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 4
    set text [sta::redirect_string_end]

    lassign [split [regsub {data arrival time} $text \x01] \x01] data capture
    foreach field {launch arrival pin_slew clock clock_slew uncertainty credit library_hold slack} {
      set $field -
    }
    set cells {}
    foreach line [split $data \n] {
      if {![regexp {^\s*([-0-9. ]+?)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> numbers name master]} {
        continue
      }
      set numbers [regexp -all -inline {\S+} $numbers]
      set time [lindex $numbers end]
      if {$name eq "$start/CLK"} {
        set launch $time
      }
      set cell [regsub {/[^/]+$} $name ""]
      if {[llength $numbers] == 4 && [hold_cell $cell $master]} {
        lappend cells "$cell:$master:[lindex $numbers end-1]"
      }
      set arrival $time
      set pin_slew [lindex $numbers end-2]
    }
    foreach line [split $capture \n] {
      if {[regexp {^\s*([-0-9. ]+?)\s+[\^v]\s+\S+/A_CLK\s} $line -> numbers]} {
        set numbers [regexp -all -inline {\S+} $numbers]
        set clock [lindex $numbers end]
        set clock_slew [lindex $numbers end-2]
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
        set uncertainty $value
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
        set credit $value
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> value]} {
        set library_hold $value
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
        set slack $value
      }
    }
    emit input $macro [[$iterm getMTerm] getName] [string map {\\ ""} $start] $launch $launch_late $clock \
      $clock_slew $pin_slew $library_hold $uncertainty $credit $arrival $slack \
      [expr {[llength $cells] ? [string map {\\ ""} [join $cells ,]] : "-"}]
  }
}
emit fact untimed_inputs $untimed
emit fact seconds [expr {[clock seconds] - $started}]
emit end_of_dump
close $dump
file rename -force $dump_file.new $dump_file
