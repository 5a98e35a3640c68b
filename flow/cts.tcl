source [file join [file dirname [info script]] settings.tcl]
read_settings place cts repair

read_db $build_dir/place/$top\_place.odb
read_corners $repair_corners
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SRAM CLOCK PINS
# The SRAMs leave their clock nets while the tree is built, so that it balances the
# registers alone, and join a tap of their own branch after it.
set block [ord::get_db_block]
set sram_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm A_CLK]
    lappend sram_roots $inst [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
}

# CLOCK TREE
# Liberty caps every net at a fanout of 8, clock nets too, so leaf clusters hold 8 sinks.
# Clusters up to 100 um across keep the tree shallow. Smaller clusters with a buffer every
# 100 um doubled both its depth and its insertion delay on this design. Dummy loads are left
# out because the tree builder finds no physical cell for them with two corners loaded.
set tree_builder_options {}
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $max_fanout -sink_clustering_max_diameter 100 \
  -dont_use_dummy_load {*}$tree_builder_options
propagate_clocks
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# LEAF TRIM
# The tree builder balances the branches behind the clock gates coarsely. Each leaf net's
# registers are brought within a band of a target arrival: an early leaf gets a delay
# buffer at its driver and a late one a stronger driver, pass by pass. Arrivals are the
# slow corner's late ones. The trim buffers are kept from later repairs.
proc leaf_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[string match RM_* [get_property $cell ref_name]] || [get_pins -quiet [get_full_name $cell]/GCLK] ne ""} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc arrival_quantile {clock quantile} {
  set all [lsort -real [concat {*}[dict values [leaf_groups $clock]]]]
  lindex $all [expr {int($quantile * ([llength $all] - 1))}]
}

proc add_trim_buffer {clock net_name driver} {
  lassign [$driver getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [format "%s_trim_%d" $clock [incr ::trim_buffers]]
  set buffer [insert_buffer -buffer_cell [lindex $::trim_sizes 0] -net [get_nets $net_name] \
    -buffer_name $name -net_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  lappend ::trim_cells $buffer
  return $buffer
}

proc trim_leaves {clock band quantile} {
  set block [ord::get_db_block]
  set added 0
  set upsized 0
  for {set pass 1} {$pass <= $::trim_passes} {incr pass} {
    set target [arrival_quantile $clock $quantile]
    set changes 0
    dict for {net_name arrivals} [leaf_groups $clock] {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set driver [driver_of [$block findNet $net_name]]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set index [lsearch -exact $::trim_sizes [[$inst getMaster] getName]]
      if {$mean < $target - $band} {
        add_trim_buffer $clock $net_name $inst
        incr added
        incr changes
      } elseif {$mean > $target + $band && $index >= 0 && $index < [llength $::trim_sizes] - 1} {
        replace_cell [get_cells [$inst getName]] [lindex $::trim_sizes [expr {$index + 1}]]
        incr upsized
        incr changes
      }
    }
    estimate_parasitics -placement
    if {$changes == 0} {
      break
    }
  }
  utl::info FLW 58 [format "%s: %d trim buffers and %d stronger drivers in %d passes, registers %.3f to %.3f ns" \
    $clock $added $upsized [expr {min($pass, $::trim_passes)}] [arrival_quantile $clock 0] [arrival_quantile $clock 1]]
}

# A clock with few leaves is trimmed a leaf at a time against a fixed target, and only by
# buffers of its own: a resized tree driver moves its other leaves, and the passes above
# then swing on a small tree.
proc trim_leaves_fine {clock band quantile} {
  set block [ord::get_db_block]
  set target [arrival_quantile $clock $quantile]
  set added 0
  dict for {net_name arrivals} [leaf_groups $clock] {
    set net $net_name
    for {set step 0} {$step < $::trim_steps} {incr step} {
      set arrivals [lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        get_property $pin arrival_max_rise
      }]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {abs($mean - $target) <= $band} {
        break
      }
      set driver [[driver_of [$block findNet $net]] getInst]
      set index [lsearch -exact $::trim_sizes [[$driver getMaster] getName]]
      if {$mean > $target + $band} {
        if {![string match ${clock}_trim_* [$driver getName]] || $index < 0 || $index == [llength $::trim_sizes] - 1} {
          break
        }
        replace_cell [get_cells [$driver getName]] [lindex $::trim_sizes [expr {$index + 1}]]
      } else {
        set buffer [add_trim_buffer $clock $net $driver]
        set net [[[[$block findInst [get_full_name $buffer]] findITerm X] getNet] getName]
        incr added
      }
      estimate_parasitics -placement
    }
  }
  utl::info FLW 58 [format "%s: %d trim buffers for %.3f ns, registers %.3f to %.3f ns" \
    $clock $added $target [arrival_quantile $clock 0] [arrival_quantile $clock 1]]
}

set trim_buffers 0
set trim_cells {}
trim_leaves clk $clock_trim_band(clk) $clock_trim_quantile(clk)
trim_leaves_fine hclk $clock_trim_band(hclk) $clock_trim_quantile(hclk)
foreach buffer $trim_cells {
  set_dont_touch $buffer
}

# CLOCK BALANCE
# Scan shift drives both clocks from the tester's one source and times them as one clock,
# but the fabric clock's tree is far shallower than the core clock's. A chain of buffers at
# the root of each earlier clock brings its registers' mean arrival close to the latest
# clock's. The chain's delay shrinks faster towards the fast corner than the tree's, so it
# grows while one more buffer would narrow the worst gap over the corners, as a share of
# the latest clock's arrival. The chain is kept from later repairs. The constraints' helper
# measures the arrivals, and counts the tree only once clock_tree_built is set.
set ::clock_tree_built 1
proc balance_gaps {clock} {
  lmap corner $::repair_corners latest $::latest_arrivals {
    expr {$latest - [mean_clock_arrival $clock $corner]}
  }
}
proc balance_cost {gaps steps added} {
  set cost 0.0
  foreach gap $gaps step $steps latest $::latest_arrivals {
    set cost [expr {max($cost, abs($gap - $added * $step) / $latest)}]
  }
  return $cost
}
proc add_balance_buffer {bterm x y} {
  set port [$bterm getName]
  set buffer [insert_buffer -buffer_cell $::clock_balance_buffer -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name $port\_balance -net_name $port\_balance -location [list $x $y]]
  set_dont_touch $buffer
  estimate_parasitics -placement
}

set slow_corner [lindex $repair_corners 0]
set latest ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$latest eq "" || [mean_clock_arrival $name $slow_corner] > [mean_clock_arrival $latest $slow_corner]} {
    set latest $name
  }
}
set latest_arrivals [lmap corner $repair_corners {mean_clock_arrival $latest $corner}]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set gaps [balance_gaps $name]
  if {$name eq $latest || [balance_cost $gaps $gaps 0] < $clock_balance_tolerance} {
    continue
  }
  set bterm [$block findBTerm [get_name [get_property $clock sources]]]
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  set added 0
  while 1 {
    add_balance_buffer $bterm $x $y
    set now [balance_gaps $name]
    set steps [lmap before $gaps after $now {expr {$before - $after}}]
    set gaps $now
    if {[incr added] >= $clock_balance_limit} {
      utl::error FLW 53 "$name needs more than $clock_balance_limit balance buffers"
    }
    if {$added > 1 && [balance_cost $gaps $steps 1] >= [balance_cost $gaps $steps 0]} {
      break
    }
  }
  utl::info FLW 54 [format "%s: %d balance buffers, registers %s ns after those of %s at the %s corners" \
    $name $added [join [lmap gap $gaps {format %.2f [expr {-$gap}]}] " and "] $latest \
    [join $repair_corners " and "]]
}

# Port budgets count from the registers' mean clock arrival once a tree exists, so the
# constraints are read again now that it is complete.
read_modes $repair_corners

# EARLY SRAM CLOCKS
# Each SRAM is clocked about 0.7 ns (slow corner) ahead of the registers of its branch, so
# most of its input hold (up to 1.1 ns there) is met without delay cells and its read path
# gains the same time. At the fast corner the same tap leads by only about 0.3 ns, so hold
# repair still adds single cells. Every SRAM hangs on a tree net through a small tap buffer:
# on the driver's input where the driver is a buffer, and so about as early, or else on the
# net. The tap drives the SRAM's clock pin where that lies within sram_clock_reach of the
# driver, and otherwise the SRAM's own buffer and long wire. The tap keeps that load off the
# tree, whose gates drive weakly: full-size copies of a buffer on a gate's output delayed
# a whole gated branch by 0.4 ns. The flow tries the nets that arrive up to the target,
# latest first, and keeps the one that brings the SRAM's clock pin nearest to the target.
proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc loads {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}
# A variant may keep the taps off the clock gates' outputs and let SRAMs of one branch share
# a tap. The gates drive weakly, and a tap on a gate's output delays its whole branch by about
# 0.02 ns. A tap then hangs on the output of the branch's first buffer at the earliest.
set sram_tap_sharing [expr {[info exists sram_tap_sharing] && $sram_tap_sharing}]
set sram_taps_off_gates [expr {[info exists sram_taps_off_gates] && $sram_taps_off_gates}]
proc driven_by_gate {net} {
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"}
}
proc shared_tap {nets} {
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sram_clock_*_tap_buffer [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}
proc attach_sram {inst net} {
  set pin [$inst findITerm A_CLK]
  set driver [[driver_of $net] getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set input NULL
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$::sram_taps_off_gates && [driven_by_gate $input]} {
      set input NULL
    }
  }
  set tap NULL
  if {$::sram_tap_sharing} {
    set tap [shared_tap [list $input $net]]
  }
  if {$tap ne "NULL"} {
    set name sram_clock_[incr ::sram_clock_buffers]
    set tap_net [[$tap findITerm X] getNet]
    if {[loads $tap_net] >= $::max_fanout} {
      return NULL
    }
    set origin $tap
  } else {
    if {$input eq "NULL" || [loads $input] >= $::max_fanout} {
      set input $net
    }
    if {[loads $input] >= $::max_fanout} {
      return NULL
    }
    set name sram_clock_[incr ::sram_clock_buffers]
    set tap [place_clock_buffer $::sram_tap_buffer $name\_tap_buffer $driver]
    set tap_net [odb::dbNet_create $::block $name\_tap]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $input
    [$tap findITerm X] connect $tap_net
    set origin $driver
  }
  lassign [$origin getLocation] x y
  set reach [expr {$::sram_clock_reach * [$::block getDbUnitsPerMicron]}]
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
    $pin connect $tap_net
  } else {
    set buffer [place_clock_buffer $::sram_clock_buffer $name\_buffer $origin]
    set clock_net [odb::dbNet_create $::block $name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $clock_net
    $pin connect $clock_net
  }
  estimate_parasitics -placement
  return $tap
}
proc place_clock_buffer {master_name name driver} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}
# A shared tap stays while another SRAM still hangs on it.
proc detach_sram {inst tap} {
  set pin [$inst findITerm A_CLK]
  set clock_net [$pin getNet]
  $pin disconnect
  set tap_net [[$tap findITerm X] getNet]
  if {$clock_net ne $tap_net} {
    odb::dbInst_destroy [[driver_of $clock_net] getInst]
    odb::dbNet_destroy $clock_net
  }
  if {[loads $tap_net] == 0} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
}

proc register_arrivals {clock} {
  set all [lsort -real [concat {*}[dict values [leaf_groups $clock]]]]
  list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[lindex $all end] - [lindex $all 0]}]
}

set db [ord::get_db]
set sram_clock_buffers 0
lassign [register_arrivals clk] tree_mean tree_spread
foreach {inst root_name} $sram_roots {
  set nets [list [$block findNet $root_name]]
  set taps {}
  set register_sum 0.0
  set registers 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {![string match sram_clock_* [$net getName]]} {
      lappend taps $net
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$load getMaster] findMTerm SCD] ne "NULL"} {
        set register_sum [expr {$register_sum + [arrival $iterm]}]
        incr registers
      }
    }
  }
  set target [expr {$register_sum / max($registers, 1) - $sram_clock_advance}]

  if {$sram_taps_off_gates} {
    set taps [lmap net $taps {expr {[driven_by_gate $net] ? [continue] : $net}}]
  }
  set early {}
  foreach net $taps {
    set driver_arrival [arrival [driver_of $net]]
    if {$driver_arrival <= $target + 0.1} {
      lappend early [list $driver_arrival $net]
    }
  }
  set candidates [lmap entry [lsort -real -decreasing -index 0 $early] {lindex $entry 1}]
  if {![llength $candidates]} {
    set candidates [list [$block findNet $root_name]]
    if {$sram_taps_off_gates && [llength $taps]} {
      set candidates [lrange $taps 0 0]
    }
  }
  set best NULL
  set best_miss 1e30
  foreach net [lrange $candidates 0 [expr {$sram_clock_trials - 1}]] {
    set tap [attach_sram $inst $net]
    if {$tap eq "NULL"} {
      continue
    }
    set miss [expr {abs([arrival [$inst findITerm A_CLK]] - $target)}]
    detach_sram $inst $tap
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 52 "[$inst getName] finds no clock net of its branch below the fanout limit"
  }
  set tap [attach_sram $inst $best]
  if {[$tap getName] ne "sram_clock_${sram_clock_buffers}_tap_buffer"} {
    utl::info FLW 59 "[$inst getName] shares the tap [$tap getName] on [[[$tap findITerm A] getNet] getName]"
  }
  set clock_arrival [arrival [$inst findITerm A_CLK]]
  utl::info FLW 50 [format "%s: clock at %.2f ns, registers of its branch at %.2f ns" \
    [$inst getName] $clock_arrival [expr {$target + $sram_clock_advance}]]
  if {abs($clock_arrival - $target) > 0.2} {
    utl::warn FLW 51 [format "%s misses its early clock by %.2f ns" [$inst getName] \
      [expr {$clock_arrival - $target}]]
  }
}

# The SRAM taps must leave the registers' arrivals as the trim left them.
lassign [register_arrivals clk] sram_mean sram_spread
utl::info FLW 55 [format "clk registers: mean %.3f ns, spread %.3f ns before the SRAM taps, %.3f and %.3f ns after" \
  $tree_mean $tree_spread $sram_mean $sram_spread]
if {$sram_spread - $tree_spread > $sram_clock_spread_limit} {
  utl::error FLW 56 [format "the SRAM taps widen the clk registers' spread by %.3f ns" [expr {$sram_spread - $tree_spread}]]
}

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins 0

write_stage cts
write_verilog $build_dir/cts/$top\_cts.v

# REPORTS
utl::teeFileBegin $build_dir/cts/cts.rpt
estimate_parasitics -placement
report_clock_skew
report_slack $repair_corners
report_design_area
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_checks -path_delay max -from [get_pins [$inst getName]/A_CLK] -format end
    report_checks -path_delay min -to [get_pins [$inst getName]/A_*] -corner fast -format end
  }
}
utl::teeFileEnd
