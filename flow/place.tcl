source [file join [file dirname [info script]] settings.tcl]
read_settings place scan

read_db $build_dir/pdn/$top\_pdn.odb
read_corners $repair_corners
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PIN REGISTERS
# A variant may hold the registers on each SRAM's data pins, with the clock gates that drive
# only them, in a region just beyond the soft blockage in front of those pins, so that no SRAM
# input is driven from behind its macro. A gate of a whole branch stays free, or it would pull
# the branch's tree into the channel. The placer keeps other cells out of a region, so each
# is only as deep as its cells need at pin_register_fill, and two facing macros split their
# channel.
set block [ord::get_db_block]
proc pin_band_edge {inst} {
  set box [$inst getBBox]
  set halo [expr {2 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set up [expr {[$inst getOrient] eq "MX"}]
  set edge [expr {$up ? [$box yMax] + $halo : [$box yMin] - $halo}]
  foreach blockage [$::block getBlockages] {
    set band [$blockage getBBox]
    if {[$blockage isSoft] && [$band xMin] <= [$box xMin] && [$band xMax] >= [$box xMax]} {
      if {$up && [$band yMin] == $edge} {
        set edge [$band yMax]
      } elseif {!$up && [$band yMax] == $edge} {
        set edge [$band yMin]
      }
    }
  }
  return $edge
}

proc pin_registers {inst} {
  set members [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set drives [expr {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$cell ne $inst && $drives && [[$cell getMaster] isSequential]} {
        dict set members [$cell getName] $cell
      }
    }
  }
  set gates [dict create]
  foreach register [dict values $members] {
    set clock [[$register findITerm CLK] getNet]
    foreach other [$clock getITerms] {
      set gate [$other getInst]
      if {[$other isOutputSignal] && [[$gate getMaster] findMTerm GCLK] ne "NULL"} {
        dict set gates [$gate getName] $gate
      }
    }
  }
  dict for {name gate} $gates {
    set own 1
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
        set own 0
      }
    }
    if {$own} {
      dict set members $name $gate
    }
  }
  dict values $members
}

proc on_row {y direction} {
  set bottom [tcl::mathfunc::min {*}[lmap row [$::block getRows] {lindex [$row getOrigin] 1}]]
  set height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set rows [expr {($y - $bottom) / double($height)}]
  set rows [expr {$direction eq "ceil" ? ceil($rows - 1e-6) : $direction eq "floor" ? floor($rows + 1e-6) : round($rows)}]
  expr {$bottom + int($rows) * $height}
}

if {[info exists pin_register_fill]} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    set up [expr {[$inst getOrient] eq "MX"}]
    set members [pin_registers $inst]
    set area 0.0
    foreach cell $members {
      set area [expr {$area + [[$cell getMaster] getWidth] * double([[$cell getMaster] getHeight])}]
    }
    set rows [expr {int(ceil($area / ($pin_register_fill * [$box dx] * $row_height)))}]
    set start [on_row [pin_band_edge $inst] [expr {$up ? "ceil" : "floor"}]]
    set limit [expr {$up ? $start + $rows * $row_height : $start - $rows * $row_height}]
    foreach other $macros {
      set near [$other getBBox]
      if {$other eq $inst || [$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} {
        continue
      }
      set middle [on_row [expr {([pin_band_edge $other] + [pin_band_edge $inst]) / 2.0}] round]
      if {$up && [$near yMin] >= [$box yMax]} {
        set limit [expr {min($limit, $middle)}]
      } elseif {!$up && [$near yMax] <= [$box yMin]} {
        set limit [expr {max($limit, $middle)}]
      }
    }
    lassign [lsort -integer [list $start $limit]] y1 y2
    set name [string map {. _} [$inst getName]]_pins
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region $name]
    foreach cell $members {
      $group addInst $cell
    }
    utl::info FLW 28 [format "%s: %d pin registers and gates, %.0f um2, in x %.2f to %.2f um, y %.2f to %.2f um (%.0f%%)" \
      [$inst getName] [llength $members] [expr {$area / $dbu / $dbu}] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] \
      [expr {100.0 * $area / ([$box dx] * double($y2 - $y1))}]]
  }
}

# CHANNEL DENSITY
# A variant may cap the cell density in the channels of the west column, from the core edge
# to the column's east halo, where no pin registers' region or soft blockage covers them.
# Mainly the logic of the macros that face a channel is then placed there, and its mouth is
# left to their nets. A channel counts where at least one of its two macros has its pins
# towards it, and slivers of less than a row are left out.
if {[info exists channel_max_density]} {
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set halo [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set core [$block getCoreArea]
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
      lappend column [list [[$inst getBBox] yMin] $inst]
    }
  }
  set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    if {[$lower getOrient] ne "MX" && [$upper getOrient] ne "R0"} {
      continue
    }
    set x2 [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax]) + $halo}]
    set spans [list [list [expr {[[$lower getBBox] yMax] + $halo}] [expr {[[$upper getBBox] yMin] - $halo}]]]
    set taken [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
    foreach region [$block getRegions] {
      lappend taken {*}[$region getBoundaries]
    }
    foreach box $taken {
      if {[$box xMax] <= [$core xMin] || [$box xMin] >= $x2} {
        continue
      }
      set spans [concat {*}[lmap span $spans {
          lassign $span y1 y2
          if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
            list $span
          } else {
            lmap part [list [list $y1 [$box yMin]] [list [$box yMax] $y2]] {
              expr {[lindex $part 1] > [lindex $part 0] ? $part : [continue]}
            }
          }
        }]]
    }
    foreach span $spans {
      lassign $span y1 y2
      if {$y2 - $y1 < $halo / 2} {
        continue
      }
      set blockage [odb::dbBlockage_create $block [$core xMin] $y1 $x2 $y2]
      $blockage setMaxDensity $channel_max_density
      utl::info FLW 27 [format "channel %s to %s: x %.2f to %.2f um, y %.2f to %.2f um, density at most %.0f%%" \
        [$lower getName] [$upper getName] [expr {[$core xMin] / $microns}] [expr {$x2 / $microns}] \
        [expr {$y1 / $microns}] [expr {$y2 / $microns}] $channel_max_density]
    }
  }
}

# FIRST GLOBAL PLACEMENT
# Not timing driven: the scan flops' data inputs are still open here, and the chains are
# stitched from these places.
global_placement -density $place_density {*}$place_options
write_stage gplace

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
check_endpoints

# SECOND GLOBAL PLACEMENT
global_placement -density $place_density -incremental -timing_driven {*}$place_options

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
global_connect

# SUPPLY PINS
check_supply_pins 0

write_stage place
write_verilog $build_dir/place/$top\_place.v

# REPORTS
utl::teeFileBegin $build_dir/place/place.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion estimate only: the guides are not kept.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt
utl::teeFileEnd
