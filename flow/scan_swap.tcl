source [file join [file dirname [info script]] settings.tcl]
read_settings scan

read_db $build_dir/floorplan/$top\_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  utl::error FLW 20 "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# SWAP
# A twin has two more pins, which the database's own swap refuses, so each flop is
# rebuilt under its name with the same connections. SCE joins the scan enable now, so
# the flop keeps its function, and SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $name]} {
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
  } elseif {[string match sg13g2_df* $name]} {
    utl::error FLW 22 "[$inst getName] is a $name, which has no scan twin"
  }
}
utl::info FLW 23 "$swapped flops swapped to scan flops"

# CLOCK GATES
# Synthesis ties the test enable of each clock gate that it infers low, which would stop
# shift behind the gate, so such a gate joins the scan enable too. A tie cell left without
# loads goes with it. A gate whose test enable has any other source fails the stage.
proc tied_low {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  if {[$net getSigType] eq "GROUND"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

set joined 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {![tied_low $net]} {
    set source [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    utl::error FLW 24 "clock gate [$inst getName] has its test enable on $source,\
      neither $scan_enable_port nor a constant low"
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  incr joined
  set remaining [$net getITerms]
  if {[llength $remaining] == 1 && [[lindex $remaining 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $remaining 0] getInst]
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 25 "$gates clock gates, $joined of them joined to $scan_enable_port"

write_stage scan
