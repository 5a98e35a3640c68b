source [file join [file dirname [info script]] .. flow settings.tcl]
read_settings place repair

set eco_dir $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
set start_db $::env(ECO_START_DB)
set start_spef [file rootname $start_db]

read_db $start_db
read_corners $repair_corners
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
propagate_clocks
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set block [ord::get_db_block]
set log [open $eco_dir/eco.log w]

proc log_line {text} {
  puts $::log $text
  puts $text
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 1 "net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 2 "instance $name is not in the database"
  }
  return $inst
}

# START CELLS
# Every cell of the released layout keeps its place; its status is put back after legalisation.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# NETLIST PATCH
source $patch_file
set touched [dict create]
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 3 "cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
}

foreach rewire $eco_rewired {
  lassign $rewire inst_name pin old_name new_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    utl::error ECO 4 "$inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $new_name]
  dict set touched $old_name 1
  dict set touched $new_name 1
}

set removed_area 0.0
foreach inst_name $eco_removed {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  set master [$inst getMaster]
  set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight] / 1e6}]
  odb::dbInst_destroy $inst
}

foreach net_name $eco_dead_nets {
  set net [find_net $net_name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    utl::error ECO 5 "net $net_name still has pins"
  }
  odb::dbNet_destroy $net
  dict unset touched $net_name
}
global_connect

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells it connects to, three rounds over the
# patch, and legalisation then moves only the new cells. Start cells are held as FIRM (fixed) around
# legalisation, because the legaliser still shifted a LOCKED cell by a site.
set new_insts [lmap cell $eco_cells {find_inst [lindex $cell 0]}]
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    utl::error ECO 6 "[$inst getName] connects to no placed cell"
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# REPAIR OF THE TOUCHED PATHS
# Start cells and the nets that the patch left alone are held, so that repair buffers and
# sizes only the patch and the nets it changed. Start cells are also fixed in place from here
# to the end of legalisation, because setup repair shifted a held cell by a site to make room.
set start_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    dict set start_masters $name [[$inst getMaster] getName]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# Nets of cells that repair added are rerouted too.
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

utl::teeFileBegin $eco_dir/eco_timing.rpt
report_slack $repair_corners
# An empty patch has no paths of its own to report.
set patch_cells [lmap cell $eco_cells {lindex $cell 0}]
if {[llength $patch_cells]} {
  foreach corner $repair_corners {
    report_checks -through [get_pins -of_objects [get_cells $patch_cells]] -corner $corner -path_delay max \
      -format end -group_path_count 5
    report_checks -through [get_pins -of_objects [get_cells $patch_cells]] -corner $corner -path_delay min \
      -format end -group_path_count 5
  }
} else {
  puts "no cells from the patch"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# REROUTE
# Repair may have removed a buffer of the patch, whose loads then moved to its input net.
set gone 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    dict unset touched $net_name
    incr gone
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
log_line "nets rerouted [dict size $touched] ($gone nets of the patch removed by repair)"
log_line "cells added $added ([llength $eco_cells] from the patch, [expr {$added - [llength $eco_cells]}] by repair)"
log_line "cells removed [llength $eco_removed] ([format %.1f $removed_area] um2)"
log_line "cells resized $resized"
close $log
write_db $eco_dir/eco_placed.odb
