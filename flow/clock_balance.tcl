source [file join [file dirname [info script]] settings.tcl]
read_settings place cts route balance

set start_time [clock seconds]

# The bad-input target runs the stage in a folder of its own, with a target and rounds of its own.
set balance_dir $build_dir/balance
if {[info exists ::env(BALANCE_DIR)]} {
  set balance_dir $::env(BALANCE_DIR)
}
if {[info exists ::env(BALANCE_ROUNDS)]} {
  set routed_balance_rounds $::env(BALANCE_ROUNDS)
}
if {[info exists ::env(BALANCE_GAP_NS)]} {
  set routed_balance_gap $::env(BALANCE_GAP_NS)
}
file mkdir $balance_dir
file delete -force $balance_dir/drc.rpt

read_db $build_dir/route/$top\_route.odb
read_corners $repair_corners
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
propagate_clocks
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set slow_corner [lindex $repair_corners 0]
set fast_corner [lindex $repair_corners end]
set clock $routed_balance_clock
set reference $routed_balance_reference
set port [get_name [get_property [get_clocks $clock] sources]]

# MEASUREMENT
# Each measurement extracts the routes as the finishing stage does and reads the parasitics
# with each corner's capacitance scale, so the means are those of the clock report. The
# database keeps its own via resistances for later estimates. The files are removed once
# read, since the finishing stage writes the layout's own.
proc extract_routes {spef} {
  set lef [lef_via_resistances]
  set database [dict map {name ohms} $lef {[$::tech findLayer $name] getResistance}]
  set_via_resistances $lef
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  set_via_resistances $database
  foreach corner $::repair_corners {
    read_scaled_spef $spef $corner
    file delete [file rootname $spef]_$corner.spef
  }
  file delete $spef
}

proc clock_mean {name corner} {
  set mean [mean_clock_arrival $name $corner]
  if {![string is double -strict $mean] || $mean == 0.0} {
    utl::error FLW 70 "no mean arrival of $name at the $corner corner"
  }
  return $mean
}

proc measure_means {} {
  set means [dict create]
  foreach corner $::repair_corners {
    foreach name [list $::reference $::clock] {
      dict set means $name $corner [clock_mean $name $corner]
    }
  }
  return $means
}

proc gaps_of {means} {
  lmap corner $::repair_corners {
    expr {[dict get $means $::clock $corner] - [dict get $means $::reference $corner]}
  }
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

proc format_gaps {gaps} {
  join [lmap gap $gaps corner $::repair_corners {format "%+.3f ns %s" $gap $corner}] ", "
}

# Scan shift times the two clocks as one, so their crossings are where the balance shows in
# hold.
proc crossing_holds {} {
  set_mode shift
  set slacks {}
  foreach {from to} [list $::clock $::reference $::reference $::clock] {
    set paths [find_timing_paths -path_delay min -scene shift_$::fast_corner -from [get_clocks $from] -to [get_clocks $to]]
    if {![llength $paths]} {
      utl::error FLW 87 "no shift hold path from $from to $to"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  set_mode flow
  return $slacks
}

# Midway between the early and the late arrival of the clock's rising edge, as the clock
# report takes it.
proc mid_arrival {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
  if {![regexp "\\($::clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
    utl::error FLW 71 "no arrival of $::clock at $pin_name in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# BALANCE CHAIN
# The chain runs from the clock's port through the single-load buffers that the clock tree
# stage named after the port, up to the tree's root.
proc balance_chain {} {
  set net [[$::block findBTerm $::port] getNet]
  set chain {}
  while 1 {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match $::port\_balance* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

proc chain_end_net {chain} {
  if {[llength $chain]} {
    return [[[lindex $chain end] findITerm X] getNet]
  }
  return [[$::block findBTerm $::port] getNet]
}

# The tree's root is probed at its outputs, so that a change of slew at its input counts.
proc root_pins {chain} {
  set pins {}
  foreach iterm [input_loads [chain_end_net $chain]] {
    set found [pin_name $iterm]
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set found [pin_name $other]
        break
      }
    }
    lappend pins $found
  }
  if {![llength $pins]} {
    utl::error FLW 72 "the balance chain of $::clock ends on no load"
  }
  return $pins
}

proc root_arrivals {pins} {
  lmap corner $::repair_corners {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [mid_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
  }
}

proc stage_delays {chain} {
  set inputs [lmap inst $chain {string cat [$inst getName] /A}]
  set arrivals [lmap pin $inputs {lmap corner $::repair_corners {mid_arrival $pin $corner}}]
  set delays {}
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    lappend delays [lmap next [lindex $arrivals [expr {$index + 1}]] this [lindex $arrivals $index] {
      expr {$next - $this}
    }]
  }
  return $delays
}

proc add_vectors {args} {
  set sum [lindex $args 0]
  foreach vector [lrange $args 1 end] {
    set sum [lmap a $sum b $vector {expr {$a + $b}}]
  }
  return $sum
}

proc scale_vector {vector factor} {
  lmap value $vector {expr {$value * $factor}}
}

# PLAN
# A plan removes the first buffers of the chain, or adds buffers at the port, and sizes the
# last buffer, which drives the long wire to the tree's root. A chain buffer's delay keeps
# one ratio between the corners, near that of the rest of the clock's tree, while the gap
# to the reference clock has a larger one, so removal alone often fits both corners only
# narrowly. Sizing the last buffer mostly changes the root's input slew, whose delay falls
# more at the slow corner than at the fast one. Removals are priced by the stage delays,
# additions by their mean, and sizes by trying each one on the routed parasitics.
proc plan_balance {chain gaps} {
  set count [llength $chain]
  if {$count < 2} {
    utl::error FLW 73 "$::clock has $count balance buffers, too few to size by its own stages"
  }
  set delays [stage_delays $chain]
  set mean_delay [scale_vector [add_vectors {*}$delays] [expr {1.0 / [llength $delays]}]]
  utl::info FLW 74 [format "%s: %d balance buffers, stage delay %s" $::clock $count \
    [join [lmap value $mean_delay corner $::repair_corners {format "%.3f ns %s" $value $corner}] ", "]]

  # The change of chain delay, at the slow corner, that alone brings both gaps within the
  # limit, with the chain's own ratio between the corners.
  lassign $gaps slow_gap fast_gap
  lassign $mean_delay slow_delay fast_delay
  set ratio [expr {$slow_delay / $fast_delay}]
  set limit $::routed_balance_gap
  set low [expr {max(-$limit - $slow_gap, $ratio * (-$limit - $fast_gap))}]
  set high [expr {min($limit - $slow_gap, $ratio * ($limit - $fast_gap))}]
  if {$low <= $high} {
    utl::info FLW 75 [format "%s: the chain alone meets both corners if its slow delay changes by %+.3f to %+.3f ns (%+.2f to %+.2f buffers)" \
      $::clock $low $high [expr {$low / $slow_delay}] [expr {$high / $slow_delay}]]
  } else {
    utl::info FLW 75 [format "%s: the chain alone cannot meet both corners, whose gaps ask for a change of its slow delay by %+.3f to %+.3f ns and by %+.3f to %+.3f ns" \
      $::clock [expr {-$limit - $slow_gap}] [expr {$limit - $slow_gap}] \
      [expr {$ratio * (-$limit - $fast_gap)}] [expr {$ratio * ($limit - $fast_gap)}]]
  }

  set last [lindex $chain end]
  set last_master [[$last getMaster] getName]
  set pins [root_pins $chain]
  set base [root_arrivals $pins]
  set size_steps [dict create $last_master [lmap corner $::repair_corners {expr 0.0}]]
  $last setDoNotTouch 0
  foreach master $::routed_balance_sizes {
    if {$master eq $last_master} {
      continue
    }
    replace_cell [get_cells [$last getName]] $master
    dict set size_steps $master [lmap now [root_arrivals $pins] before $base {expr {$now - $before}}]
    utl::info FLW 76 [format "%s as %s: %s" [$last getName] $master \
      [join [lmap step [dict get $size_steps $master] corner $::repair_corners {format "%+.3f ns %s" $step $corner}] ", "]]
  }
  replace_cell [get_cells [$last getName]] $last_master
  $last setDoNotTouch 1

  set best {}
  set removed [lmap corner $::repair_corners {expr 0.0}]
  set shifts [list [list 0 $removed]]
  for {set index 0} {$index < $count - 1} {incr index} {
    set removed [add_vectors $removed [scale_vector [lindex $delays $index] -1.0]]
    lappend shifts [list [expr {$index + 1}] $removed]
  }
  for {set added 1} {$count + $added <= $::clock_balance_limit} {incr added} {
    lappend shifts [list [expr {-$added}] [scale_vector $mean_delay $added]]
  }
  foreach entry $shifts {
    lassign $entry removals shift
    dict for {master step} $size_steps {
      set predicted [add_vectors $gaps $shift $step]
      set changes [expr {abs($removals) + ($master ne $last_master)}]
      set cost [list [format %.3f [worst_gap $predicted]] $changes]
      if {![llength $best] || [lindex $cost 0] < [lindex $best 0 0] ||
          ([lindex $cost 0] == [lindex $best 0 0] && $changes < [lindex $best 0 1])} {
        set best [list $cost $removals $master $predicted]
      }
    }
  }
  lassign $best cost removals master predicted
  utl::info FLW 77 [format "%s: plan removes %d and adds %d balance buffers, last buffer %s, gaps foreseen %s" \
    $::clock [expr {max($removals, 0)}] [expr {max(-$removals, 0)}] $master [format_gaps $predicted]]
  if {$removals == 0 && $master eq $last_master} {
    return {}
  }
  list $removals $master
}

# CHANGES
proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

proc apply_plan {chain plan} {
  lassign $plan removals master
  lassign [[lindex $chain 0] getLocation] x y
  set touched [dict create]
  set moved {}
  foreach inst $chain {
    $inst setDoNotTouch 0
  }
  for {set index 0} {$index < $removals} {incr index} {
    set net [remove_chain_buffer [lindex $chain $index]]
    dict set touched [$net getName] 1
  }
  set dbu [$::block getDbUnitsPerMicron]
  for {set added 0} {$added < -$removals} {incr added} {
    set net [[$::block findBTerm $::port] getNet]
    set buffer [insert_buffer -buffer_cell $::clock_balance_buffer -net [get_nets [$net getName]] \
      -buffer_name $::port\_balance -net_name $::port\_balance \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend moved $inst
    dict set touched [$net getName] 1
    dict set touched [[[$inst findITerm X] getNet] getName] 1
  }
  set last [lindex $chain end]
  if {[[$last getMaster] getName] ne $master} {
    replace_cell [get_cells [$last getName]] $master
    lappend moved $last
    foreach pin {A X} {
      dict set touched [[[$last findITerm $pin] getNet] getName] 1
    }
  }
  foreach inst [balance_chain] {
    $inst setDoNotTouch 1
  }
  global_connect
  list $touched $moved
}

# PLACEMENT
# The new and resized buffers are legalised with every other cell LOCKED, and each cell's
# status is put back after. The stage fails if a locked cell moved anyway.
proc place_changed {moved} {
  set status [dict create]
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {$inst in $moved} {
      continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set shifted {}
  dict for {name value} $status {
    set inst [$::block findInst $name]
    $inst setPlacementStatus $value
    if {[$inst getLocation] ne [dict get $places $name]} {
      lappend shifted $name
    }
  }
  if {[llength $shifted]} {
    utl::error FLW 78 "legalisation moved [llength $shifted] fixed cells, such as [lindex $shifted 0]"
  }
  check_placement -verbose
}

# REROUTE
proc reroute {touched} {
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::balance_dir/drc.rpt
  set antenna_nets [check_antennas]
  for {set round 1} {$antenna_nets > 0 && $round <= $::antenna_rounds} {incr round} {
    repair_antennas $::antenna_diode
    check_placement -verbose
    global_connect
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
      -output_drc $::balance_dir/drc.rpt
    set antenna_nets [check_antennas]
  }
  return $antenna_nets
}

proc drc_violations {file} {
  if {![file exists $file]} {
    utl::error FLW 79 "the router wrote no violation report $file"
  }
  set source [open $file]
  set text [read $source]
  close $source
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    utl::error FLW 80 "$file holds text but no violation that can be counted"
  }
  return $count
}

# ROUTED ARRIVALS
extract_routes $balance_dir/$top\_routed.spef
set before [measure_means]
set crossings_before [crossing_holds]
set gaps [gaps_of $before]
utl::info FLW 81 "$clock against $reference after routing: [format_gaps $gaps]"

# BALANCE
set start_chain [dict create]
foreach inst [balance_chain] {
  dict set start_chain [$inst getName] [[$inst getMaster] getName]
}
set rerouted [dict create]
set antenna_nets [check_antennas]
set violations 0
set after $before
for {set round 1} {$round <= $routed_balance_rounds && [worst_gap $gaps] > $routed_balance_aim} {incr round} {
  set chain [balance_chain]
  set plan [plan_balance $chain $gaps]
  if {![llength $plan]} {
    break
  }
  global_route -start_incremental
  lassign [apply_plan $chain $plan] touched moved
  place_changed $moved
  check_supply_pins 0
  set antenna_nets [reroute $touched]
  incr violations [drc_violations $balance_dir/drc.rpt]
  set rerouted [dict merge $rerouted $touched]
  extract_routes $balance_dir/$top\_round_$round.spef
  set after [measure_means]
  set gaps [gaps_of $after]
  utl::info FLW 82 "$clock against $reference after round $round: [format_gaps $gaps]"
}

# CHECKS
set crossings_after [crossing_holds]
set slacks [dict create]
foreach {key scene side} [list func_hold $fast_corner min shift_hold shift_$fast_corner min setup $slow_corner max] {
  set value [worst_slack -$side -scene $scene]
  if {![string is double -strict $value]} {
    utl::error FLW 83 "no worst $side slack in scene $scene"
  }
  dict set slacks $key $value
}

# REPORTS
set chain [balance_chain]
set added 0
set resized 0
foreach inst $chain {
  set name [$inst getName]
  if {![dict exists $start_chain $name]} {
    incr added
  } elseif {[dict get $start_chain $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $start_chain] - ([llength $chain] - $added)}]
set nets {}
foreach name [dict keys $rerouted] {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets $name
  }
}

utl::teeFileBegin $balance_dir/balance.rpt
puts [format "%-28s %8s %8s" "ns" before after]
foreach name [list $reference $clock] {
  foreach corner $repair_corners {
    puts [format "%-28s %8.3f %8.3f" "$name $corner" [dict get $before $name $corner] [dict get $after $name $corner]]
  }
}
foreach corner $repair_corners before_gap [gaps_of $before] after_gap $gaps {
  puts [format "%-28s %+8.3f %+8.3f" "$clock - $reference $corner" $before_gap $after_gap]
}
foreach from [list $clock $reference] to [list $reference $clock] hold_before $crossings_before hold_after $crossings_after {
  puts [format "%-28s %+8.3f %+8.3f" "shift hold $from to $to" $hold_before $hold_after]
}
puts ""
puts "balance buffers [llength $chain]: [join [lmap inst $chain {[$inst getMaster] getName}]]"
puts "cells removed $removed, added $added, resized $resized"
puts "nets rerouted [llength $nets]: [join $nets]"
puts [format "hold worst %.3f ns (%s), %.3f ns (shift_%s); setup worst %.3f ns (%s)" \
  [dict get $slacks func_hold] $fast_corner [dict get $slacks shift_hold] $fast_corner \
  [dict get $slacks setup] $slow_corner]
puts "router violations $violations, antenna nets $antenna_nets"
puts "stage time [expr {[clock seconds] - $start_time}] s"
utl::teeFileEnd
report_slack $repair_corners

if {[worst_gap $gaps] > $routed_balance_gap} {
  utl::error FLW 84 [format "%s is off %s by more than %.3f ns: %s" $clock $reference $routed_balance_gap [format_gaps $gaps]]
}
foreach key {func_hold shift_hold setup} {
  if {[dict get $slacks $key] < 0.0} {
    utl::error FLW 85 [format "%s slack %.3f ns after the balance" [string map {_ " "} $key] [dict get $slacks $key]]
  }
}
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 86 "$violations router violations and $antenna_nets antenna nets after the balance"
}

check_names
write_db $balance_dir/$top\_balance.odb
write_def $balance_dir/$top\_balance.def
write_verilog $balance_dir/$top\_balance.v
