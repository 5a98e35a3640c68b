source [file join [file dirname [info script]] settings.tcl]
read_settings route finish

set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
file mkdir $check_dir
read_db $build_dir/final/$top.odb
set block [ord::get_db_block]

# PHYSICAL NETLIST
# Every placed cell, fill, tie cells and antenna diodes included, so that its instances are
# exactly those of the parasitics.
write_verilog $handoff_dir/${top}_physical.v

# LOGIC NETLIST
# Fill and antenna diodes carry no logic. Tie cells do: each is taken out of this session's
# database and its net becomes an assign, so the netlist keeps every constant without them.
set tie_values {sg13g2_tiehi 1'b1 sg13g2_tielo 1'b0}
set removed [concat $filler_cells $antenna_diode [dict keys $tie_values]]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $removed} {
    dict incr counts $master
  }
}

set assigns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_values $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      set name "\\$name "
    }
    lappend assigns "  assign $name = [dict get $tie_values $master];"
  }
  odb::dbInst_destroy $inst
}

set logic $handoff_dir/$top.v
write_verilog -remove_cells [concat $filler_cells $antenna_diode] $logic
set source [open $logic]
set text [read $source]
close $source
set end [string last "endmodule" $text]
if {$end < 0} {
  utl::error FLW 22 "$logic has no endmodule"
}
set text "[string range $text 0 $end-1][join [lsort $assigns] "\n"]\n[string range $text $end end]"
set target [open $logic w]
puts -nonewline $target $text
close $target

set summary [open $check_dir/netlist_removed.tsv w]
dict for {master count} $counts {
  puts $summary "$master\t$count"
}
puts $summary "assigns\t[llength $assigns]"
close $summary
