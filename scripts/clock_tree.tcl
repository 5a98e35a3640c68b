set top monazite_dem
set corner $::env(TREE_CORNER)
set out_dir $::env(TREE_DIR)
file mkdir $out_dir
source $::env(TREE_SETTINGS)
if {[info exists ::env(TREE_PERIOD_NS)]} {
  set ::CORE_PERIOD_NS $::env(TREE_PERIOD_NS)
  set ::CORE_SETUP_UNCERTAINTY_NS [expr {0.03 * $::CORE_PERIOD_NS}]
}

# DESIGN
if {![info exists ::env(TREE_DB)]} {
  foreach lef $lef_files {
    read_lef $lef
  }
}
foreach lib $liberty_files($corner) {
  read_liberty $lib
}
# A stage's database is timed on the flow's wire estimates instead.
if {[info exists ::env(TREE_DB)]} {
  read_db $::env(TREE_DB)
} else {
  read_def $::env(TREE_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_DB)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(TREE_SPEF)
}

# TREE WALK
# Every clock network cell and register clock pin is reached from its port, with the buffers
# and gates passed on the way. A gate is a cell with a GCLK output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set sinks [open $out_dir/sinks_$corner.tsv w]
puts $sinks "clock\tregister\tmaster\tunit\tgate\tgates\tbuffers\tdriver\tx\ty\tearly\tlate\td_slack\tq_slack\tslew"
set cells [open $out_dir/cells_$corner.tsv w]
puts $cells "clock\tcell\tmaster\tkind\tlevel\tgates\tfanout\tx\ty\tarrival\tparent\tslew\tnet"

foreach clock {clk hclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set queue [list [list $port_net {} 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate_path buffers level
    set parent $clock
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set parent [[$term getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      set gclk [$inst findITerm GCLK]
      set output ""
      if {$gclk ne "NULL"} {
        set kind gate
        set output $gclk
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        set kind buffer
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
          set output [$inst findITerm X]
        }
      }
      if {$output ne ""} {
        set next_gates [expr {$kind eq "gate" ? [concat $gate_path [list $name]] : $gate_path}]
        set next_buffers [expr {$kind eq "buffer" ? $buffers + 1 : $buffers}]
        set out_net [$output getNet]
        set fanout [expr {$out_net eq "NULL" ? 0 : [llength [$out_net getITerms]] - 1}]
        lassign [location $inst] x y
        set arrival [get_property [pin_of $iterm] arrival_max_rise]
        puts $cells [join [list $clock $name [$master getName] $kind [expr {$level + 1}] [llength $next_gates] \
          $fanout [format %.1f $x] [format %.1f $y] [format %.4f $arrival] $parent \
          [format %.4f [get_property [pin_of $iterm] slew_max]] [expr {$out_net eq "NULL" ? "-" : [$out_net getName]}]] "\t"]
        if {$out_net ne "NULL"} {
          lappend queue [list $out_net $next_gates $next_buffers [expr {$level + 1}]]
        }
        continue
      }
      set pin [pin_of $iterm]
      set unit [lindex [split $name .] 0]
      set gate [expr {[llength $gate_path] ? [lindex $gate_path end] : "-"}]
      lassign [location $inst] x y
      set d_slack -
      set q_slack -
      foreach data {D Q} {
        set data_pin [$master findMTerm $data]
        if {$data_pin ne "NULL"} {
          set value [get_property [get_pins $name/$data] slack_max]
          set [string tolower $data]_slack [expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.4f $value] : "-"}]
        }
      }
      puts $sinks [join [list $clock $name [$master getName] $unit $gate [llength $gate_path] $buffers \
        $parent [format %.1f $x] [format %.1f $y] \
        [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]] \
        $d_slack $q_slack [format %.4f [get_property $pin slew_max]]] "\t"]
    }
  }
}
close $sinks
close $cells
