source [file join [file dirname [info script]] settings.tcl]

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

write_stage scan
