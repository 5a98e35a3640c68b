source [file join [file dirname [info script]] settings.tcl]

set corner $::env(REPORT_CORNER)
set final_dir $build_dir/final
read_db $final_dir/$top.odb
read_libraries $corner
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# The final extraction, with capacitance scaled for the corner as sign-off does.
set source [open $final_dir/$top.spef]
set text [read $source]
close $source
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF" text]} {
  utl::error FLW 60 "$final_dir/$top.spef has no capacitance unit of 1 PF"
}
set scaled $final_dir/sram_clocks_$corner.spef
set target [open $scaled w]
puts -nonewline $target $text
close $target
read_spef $scaled

set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc arrival {pin {edge max}} {
  get_property [get_pins $pin] arrival_$edge\_rise
}
proc hold_cell {inst} {
  expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

# MACROS
# For each SRAM: the clock gate above its clock pin and the tap below it, the clock
# arrivals, the registers that launch its inputs, and the hold cells on those paths.
set lines {}
set all_cells {}
set all_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set tap [[driver_of $clock_net] getInst]
  set net $clock_net
  set gate NULL
  while {[set driver [driver_of $net]] ne "NULL"} {
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set gate $cell
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$gate eq "NULL"} {
    utl::error FLW 61 "$name has no clock gate above its clock pin"
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]

  set launch_sum 0.0
  set launches 0
  set cells [dict create]
  set pins_with_cells 0
  set hold_worst 1e9
  set hold_without 1e9
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin_name eq "A_CLK"} {
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins $name/$pin_name] -path_delay min] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set start_clock [regsub {/[^/]+$} $start /CLK]
    if {[llength [get_pins -quiet $start_clock]]} {
      set launch_sum [expr {$launch_sum + [arrival $start_clock]}]
      incr launches
    }
    # Hold cells between the launching register and the pin, through plain buffers.
    set delay 0.0
    set found 0
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
      set cell [$driver getInst]
      if {[hold_cell $cell]} {
        set delay [expr {$delay + [arrival [$cell getName]/X min] - [arrival [$cell getName]/A min]}]
        dict set cells [$cell getName] 1
        set found 1
      } elseif {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    incr pins_with_cells $found
    set hold_worst [expr {min($hold_worst, $slack)}]
    set hold_without [expr {min($hold_without, $slack - $delay)}]
  }
  set launch_mean [expr {$launch_sum / max($launches, 1)}]
  set clock_arrival [arrival $name/A_CLK]
  set setup_in [get_property [lindex [find_timing_paths -to [get_pins $name/A_*] -path_delay max] 0] slack]
  set setup_read [get_property [lindex [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max] 0] slack]
  lappend lines [format "%-14s %-34s %-22s %5.0f %6.3f %6.3f %6.3f %6.3f %6.3f %4d %4d %6.3f %6.3f %6.3f" \
    $name [$gate getName] [$tap getName] $distance [arrival [$gate getName]/GCLK] $clock_arrival \
    $launch_mean [expr {$launch_mean - $clock_arrival}] $hold_worst [dict size $cells] $pins_with_cells \
    $hold_without $setup_in $setup_read]
  foreach cell [dict keys $cells] {
    dict set all_cells $cell 1
  }
  incr all_pins $pins_with_cells
}

# REPORT
# Arrivals in ns at the corner, distance in um from the gate to the clock pin. The advance
# counts from the mean clock arrival of the registers that launch the macro's inputs.
set report [open $final_dir/sram_clocks_$corner.rpt w]
puts $report "corner $corner"
puts $report [format "%-14s %-34s %-22s %5s %6s %6s %6s %6s %6s %4s %4s %6s %6s %6s" \
  macro gate tap um gate clock launch advance hold cells pins bare in read]
puts $report [join $lines "\n"]
puts $report "hold cells at macro inputs: [dict size $all_cells] cells on $all_pins pins"
close $report
set listing [open $final_dir/sram_hold_cells.txt w]
puts $listing [join [lsort [dict keys $all_cells]] "\n"]
close $listing
file delete $scaled
