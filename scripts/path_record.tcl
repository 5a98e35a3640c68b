set started [clock seconds]
set top monazite_dem

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# SETTINGS
foreach name {PATHS_CORNER PATHS_DEF PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_DUMP PATHS_PERIOD_NS
              PATHS_SETUP_UNCERTAINTY_NS PATHS_MARGIN_NS PATHS_WORST_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input: $name is not set"
  }
}
set corner $::env(PATHS_CORNER)
set dump_file $::env(PATHS_DUMP)
set margin $::env(PATHS_MARGIN_NS)
set worst_count $::env(PATHS_WORST_COUNT)

# VIEWS
# The same files as the flow's settings. The SRAM macros have no fast view at -40 C, so their -55 C view stands in.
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

set inputs [list def $::env(PATHS_DEF) netlist $::env(PATHS_NETLIST) spef $::env(PATHS_SPEF) sdc $::env(PATHS_SDC)]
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
# Connectivity comes from the netlist and placement from the DEF. The DEF's fill cells and supply pins are not in
# the netlist, so the warnings that skip them are muted.
foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(PATHS_NETLIST)
link_design $top
suppress_message ODB 247
suppress_message ODB 248
read_def -incremental $::env(PATHS_DEF)
set block [ord::get_db_block]
set placed 0
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  } else {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail "input: [llength $unplaced] instances of the netlist have no place in the DEF, such as [lindex $unplaced 0]"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS AND CONSTRAINTS
# The helper that the constraints source measures clock arrivals, so the parasitics go in first. They are read
# once more afterwards, because the timer keeps the nets' reduced models from before set_load.
read_spef $::env(PATHS_SPEF)
set ::CORE_PERIOD_NS $::env(PATHS_PERIOD_NS)
set ::CORE_SETUP_UNCERTAINTY_NS $::env(PATHS_SETUP_UNCERTAINTY_NS)
set ::clock_tree_built 1
if {[catch {source $::env(PATHS_SDC)} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PATHS_SPEF)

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
  fail "parasitics: [llength $loaded] drivers with loads lack parasitics in $::env(PATHS_SPEF), such as [lindex $loaded 0]"
}

# DUMP
set dump [open $dump_file.new w]
proc emit {args} {
  puts $::dump [join $args \t]
}
proc ns {value} {
  format %.6f $value
}
foreach {kind file} $inputs {
  emit fact $kind $file
}
foreach file $liberty_files {
  emit fact liberty $file
}
emit fact corner $corner
emit fact cell_view $cell_view
emit fact period_ns $::CORE_PERIOD_NS
emit fact setup_uncertainty_ns $::CORE_SETUP_UNCERTAINTY_NS
emit fact clock_period_ns $clock_period
emit fact instances $placed

# port, macro or cell, with the cell's master
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [list port -]
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  list [expr {[$master isBlock] ? "macro" : "cell"}] [$master getName]
}

proc db_object {pin} {
  if {[$pin is_top_level_port]} {
    return [$::block findBTerm [get_full_name $pin]]
  }
  sta::sta_to_db_pin $pin
}

proc location {pin} {
  set object [db_object $pin]
  if {[$pin is_top_level_port]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lrange [$object getAvgXY] 1 2
}

proc distance {from to} {
  lassign [location $from] x1 y1
  lassign [location $to] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::microns}
}

# sink pins of the net that the pin drives
proc fanout {pin} {
  set net [[db_object $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

proc is_driver {pin} {
  set direction [get_property $pin direction]
  expr {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"}
}

# One row for each endpoint: its worst path within the margin.
proc endpoint_rows {paths} {
  set worst [dict create]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack $path]
    }
  }
  set rows {}
  dict for {end entry} $worst {
    lassign $entry slack path
    set start [get_property $path startpoint]
    set finish [get_property $path endpoint]
    lappend rows [list $slack $path [list [ns $slack] {*}[pin_kind $start] [get_full_name $start] \
      {*}[pin_kind $finish] [get_full_name $finish]]]
  }
  lsort -real -index 0 $rows
}

# The stages of one path: a row for the launch, one for each cell between, and one for the endpoint.
proc stages {rank path} {
  set points [get_property $path points]
  set pins [lmap point $points {get_property $point pin}]
  set times [lmap point $points {get_property $point arrival}]
  set first [lindex $pins 0]
  if {[$first is_top_level_port]} {
    emit stage $rank 0 [get_full_name $first] port [fanout $first] - - -
  } else {
    set inst [$first instance]
    set clock [clock_pin $inst]
    set launch [expr {$clock eq "" ? 0.0 : [get_property $clock arrival_max_rise]}]
    emit stage $rank 0 [get_full_name $inst] [lindex [pin_kind $first] 1] [fanout $first] \
      [ns [expr {[lindex $times 0] - $launch}]] - -
  }
  set driver $first
  set driven [lindex $times 0]
  set index 0
  for {set at 1} {$at < [llength $pins]} {incr at} {
    set sink [lindex $pins $at]
    set arrival [lindex $times $at]
    set wire [expr {$arrival - $driven}]
    set apart [distance $driver $sink]
    set next [lindex $pins [expr {$at + 1}]]
    incr index
    if {$next ne "" && [is_driver $next] && ![$sink is_top_level_port]
        && [$next instance] eq [$sink instance]} {
      set output_time [lindex $times [expr {$at + 1}]]
      emit stage $rank $index [get_full_name [$sink instance]] [lindex [pin_kind $sink] 1] [fanout $next] \
        [ns [expr {$output_time - $arrival}]] [ns $wire] [format %.1f $apart]
      set driver $next
      set driven $output_time
      incr at
    } else {
      if {[$sink is_top_level_port]} {
        emit stage $rank $index [get_full_name $sink] port - - [ns $wire] [format %.1f $apart]
      } else {
        emit stage $rank $index [get_full_name [$sink instance]] [lindex [pin_kind $sink] 1] - - [ns $wire] \
          [format %.1f $apart]
      }
    }
  }
}

# SETUP
if {$corner eq "slow"} {
  emit fact wns_ns [ns [worst_slack -max]]
  emit fact tns_ns [ns [total_negative_slack -max]]
  emit fact violations [sta::endpoint_violation_count max]
  emit fact margin_ns $margin

  set rows [endpoint_rows [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
    -slack_max $margin]]
  foreach row $rows {
    emit end {*}[lindex $row 2]
  }

  # The worst paths are taken from every endpoint, so that a run with few failures still shows its limit.
  set worst [lrange [endpoint_rows [find_timing_paths -path_delay max -group_path_count $worst_count \
    -endpoint_path_count 1 -sort_by_slack]] 0 [expr {$worst_count - 1}]]
  set rank 0
  foreach row $worst {
    lassign $row slack path
    incr rank
    emit path $rank {*}[lindex $row 2]
    stages $rank $path
  }
}

# HOLD
if {$corner eq "fast"} {
  emit fact hold_wns_ns [ns [worst_slack -min]]
  emit fact hold_tns_ns [ns [total_negative_slack -min]]
  emit fact hold_violations [sta::endpoint_violation_count min]
  set rows [endpoint_rows [find_timing_paths -path_delay min -group_path_count $worst_count \
    -endpoint_path_count 1 -sort_by_slack]]
  foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    emit hold {*}[lindex $row 2]
  }

  # SRAM INPUT CHAINS
  # From each macro input back through buffers and delay cells to the first other driver.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [sta::is_clock $pin]} {
        continue
      }
      set chain {}
      set net [$iterm getNet]
      set driver_kind none
      set driver_name -
      set driver_master -
      while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
            break
          }
        }
        if {$driver eq "NULL"} {
          if {[llength [$net getBTerms]]} {
            set driver_kind port
            set driver_name [[lindex [$net getBTerms] 0] getName]
          }
          break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend chain "[$cell getName]:$master"
          set net [[$cell findITerm A] getNet]
          if {$net eq "NULL"} {
            set driver_kind open
            break
          }
          continue
        }
        set driver_kind [expr {[regexp {^sg13g2_tie} $master] ? "tie" : "cell"}]
        set driver_name [$cell getName]
        set driver_master $master
        break
      }
      set slack [get_property $pin slack_min]
      if {abs($slack) > 1e6} {
        set slack -
      } else {
        set slack [ns $slack]
      }
      emit sram [$inst getName] [[$iterm getMTerm] getName] $driver_kind [string map {\\ ""} $driver_name] \
        $driver_master $slack [string map {\\ ""} [join $chain ,]]
    }
  }
}

emit fact seconds [expr {[clock seconds] - $started}]
emit end_of_dump
close $dump
file rename -force $dump_file.new $dump_file
