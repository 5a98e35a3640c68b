source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/place/$top\_place.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_constraints $sdc_file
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
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the registers' mean clock arrival once a tree exists, so the
# constraints are read again now that it does.
set ::clock_tree_built 1
read_constraints $sdc_file

# EARLY SRAM CLOCKS
# Each SRAM is clocked about 0.7 ns ahead of the registers of its branch, so its input
# hold (up to 1.0 ns at the slow corner) is met without delay cells and its read path
# gains the same time. Its tap is the net of the branch whose arrival lies within 0.1 ns
# of that target and whose driver is nearest, or else the net closest to the target.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
foreach {inst root_name} $sram_roots {
  set nets [list [$block findNet $root_name]]
  set taps {}
  set register_sum 0.0
  set registers 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend taps $net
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
  lassign [$inst getLocation] macro_x macro_y
  set best NULL
  set best_score 1e30
  foreach net $taps {
    set driver [driver_of $net]
    set miss [expr {abs([arrival $driver] - $target)}]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    set score [expr {$miss <= 0.1 ? $distance : 1e12 + $miss}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  [$inst findITerm A_CLK] connect $best
  estimate_parasitics -placement
  set clock_arrival [arrival [$inst findITerm A_CLK]]
  utl::info FLW 50 [format "%s: clock at %.2f ns, registers of its branch at %.2f ns" \
    [$inst getName] $clock_arrival [expr {$target + $sram_clock_advance}]]
  if {abs($clock_arrival - $target) > 0.2} {
    utl::warn FLW 51 [format "%s misses its early clock by %.2f ns" [$inst getName] \
      [expr {$clock_arrival - $target}]]
  }
}

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_checks -path_delay max -from [get_pins [$inst getName]/A_CLK] -format end
    report_checks -path_delay min -to [get_pins [$inst getName]/A_*] -corner fast -format end
  }
}
utl::teeFileEnd
