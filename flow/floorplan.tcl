source [file join [file dirname [info script]] settings.tcl]
read_settings floorplan scan

# NETLIST AND CONSTRAINTS
foreach lef $lef_files {
  read_lef $lef
}
read_libraries slow
read_verilog $netlist
link_design $top
read_constraints $sdc_file
check_endpoints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set grid [[$db getTech] getManufacturingGrid]

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc to_dbu {value} {
  expr {round($value * $::dbu / $::grid) * $::grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# CELL AND MACRO AREA
# Flops are counted at the size of their scan twins, because the swap comes after the
# outline is fixed and adds about a third to every flop.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Three rows between die and core give every port wire room to turn into the first row,
# outside the macros that sit flush with the core edge.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [to_um [$site_master getWidth]]
set row_height [to_um [$site_master getHeight]]
set margin_y [expr {3 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]

# The core is fixed in whole rows and sites by the variant's settings. Without them it is
# derived from the netlist at the starting utilization, with a 3:2 die.
if {[info exists core_rows]} {
  set core_height [expr {$core_rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
} else {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set margin [expr {($margin_x + $margin_y) / 2}]
  set die_height [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_target)) / 3}]
  set core_rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
  set core_height [expr {$core_rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set core_sites [expr {round(($core_aspect * $die_height - 2 * $margin_x) / $site_width)}]
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# A die given by the chip's slot keeps the core at the same origin and takes the leftover
# in the east and north margins, so rows and sites stay on the track grid.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  if {$margin_x + $core_width > $die_width - $margin_x || $margin_y + $core_height > $die_height - $margin_y} {
    utl::error FLW 18 "core of $core_sites sites by $core_rows rows leaves less than three rows to the die's edge"
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 10 [format "cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Tracks follow the cells' own grid (0.48 um sites, 0.42 um rows) on every signal layer,
# not the kit's default pitches. On this kit that cut routing time to a third.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}

# MACRO PLACEMENT
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set survivor_memories [instances_of $survivor_memory_master]
set burst_buffers [instances_of $burst_buffer_master]
if {[llength $survivor_memories] != 4 || [llength $burst_buffers] != 4} {
  utl::error FLW 11 "expected 4 survivor memories and 4 burst buffers,\
    found [llength $survivor_memories] and [llength $burst_buffers]"
}
set survivor_width [to_um [[[lindex $survivor_memories 0] getMaster] getWidth]]
set survivor_height [to_um [[[lindex $survivor_memories 0] getMaster] getHeight]]
set buffer_height [to_um [[[lindex $burst_buffers 0] getMaster] getHeight]]

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Survivor memories take the four corners. Their pins lie on the bottom edge, so the
# north pair stays unflipped and the south pair is mirrored to face the centre.
set corners [list \
  [list $core_llx [expr {$core_ury - $survivor_height}] R0] \
  [list [expr {$core_urx - $survivor_width}] [expr {$core_ury - $survivor_height}] R0] \
  [list $core_llx $core_lly MX] \
  [list [expr {$core_urx - $survivor_width}] $core_lly MX]]
foreach inst $survivor_memories corner $corners {
  place_at $inst {*}$corner
}

# The halo is two rows on every side, so that no cell sits where the macro's own Metal1 to
# Metal4 obstruction ends and each macro pin keeps a clear Metal2 landing. The channel in
# front of a survivor memory holds its traceback engine and capture registers, and two
# facing burst buffers share one channel. The variant sets the channels' depth.
set halo [expr {2 * $row_height}]
set column_bottom [expr {$core_lly + $survivor_height + $survivor_channel}]
set column_top [expr {$core_ury - $survivor_height - $survivor_channel}]
set pair_gap [expr {$column_top - $column_bottom - 4 * $buffer_height - 2 * $buffer_channel}]
if {$pair_gap < 2 * $halo} {
  utl::error FLW 12 [format "burst buffer column does not fit: gap between pairs %.1f um" $pair_gap]
}

# Burst buffers stand in a column on the west edge in two facing pairs. Rows between
# them are whole, so each y is snapped to the row grid.
proc on_rows {y} {
  expr {$::core_lly + round(($y - $::core_lly) / $::row_height) * $::row_height}
}
set y $column_bottom
foreach inst $burst_buffers orientation {MX R0 MX R0} step [list $buffer_channel $pair_gap $buffer_channel 0] {
  place_at $inst $core_llx [on_rows $y] $orientation
  set y [expr {$y + $buffer_height + $step}]
}
set gap_bottom [expr {[to_um [[[lindex $burst_buffers 1] getBBox] yMax]]}]
set gap_top [expr {[to_um [[[lindex $burst_buffers 2] getBBox] yMin]]}]

# LEGAL MACROS
set macros [concat $survivor_memories $burst_buffers]
foreach inst $macros {
  set box [$inst getBBox]
  if {[to_um [$box xMin]] < $core_llx - 1e-6 || [to_um [$box yMin]] < $core_lly - 1e-6 ||
      [to_um [$box xMax]] > $core_urx + 1e-6 || [to_um [$box yMax]] > $core_ury + 1e-6} {
    utl::error FLW 13 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 14 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      utl::error FLW 15 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ROWS AND CHANNELS
cut_rows -halo_width_x $halo -halo_width_y $halo

# The pins stand about 2 um apart along a macro's edge. A soft blockage beyond the halo
# keeps the global placer out of the band where they leave on Metal2 and turn onto Metal3,
# while buffers may still be legalized there. The capture registers go just beyond it,
# because a read data pin drives at most 0.06 pF. The variant sets the band's depth for
# each kind of macro.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_escape $survivor_pin_escape
  if {[lsearch -exact $burst_buffers $inst] >= 0} {
    set pin_escape $buffer_pin_escape
  }
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[to_um [$box yMax]] + $halo}]
    set y2 [expr {$y1 + $pin_escape}]
  } else {
    set y2 [expr {[to_um [$box yMin]] - $halo}]
    set y1 [expr {$y2 - $pin_escape}]
  }
  soft_blockage [to_um [$box xMin]] $y1 [to_um [$box xMax]] $y2
}

# PINS
# Every port must have a side, so a new port fails here rather than landing anywhere.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}
set sided [concat [ports_matching $west_pins] [ports_matching $east_pins] \
  [ports_matching $north_pins] [ports_matching $south_pins]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $sided [$bterm getName]] < 0} {
    utl::error FLW 16 "port [$bterm getName] has no side"
  }
}

# The 70 stream ports take the middle quarter of the east edge, in front of the frame
# unit and the output FIFOs. North and south ports keep inside the survivor memories' halos.
set middle_y [expr {$die_height / 2}]
set east_band [expr {$core_height / 8}]
set gap_west [expr {$core_llx + $survivor_width + $halo}]
set gap_east [expr {$core_urx - $survivor_width - $halo}]
set_io_pin_constraint -pin_names [ports_matching $west_pins] \
  -region [format "left:%.2f-%.2f" $gap_bottom $gap_top]
set_io_pin_constraint -pin_names [ports_matching $east_pins] \
  -region [format "right:%.2f-%.2f" [expr {$middle_y - $east_band}] [expr {$middle_y + $east_band}]]
set_io_pin_constraint -pin_names [ports_matching $north_pins] \
  -region [format "top:%.2f-%.2f" $gap_west $gap_east]
set_io_pin_constraint -pin_names [ports_matching $south_pins] \
  -region [format "bottom:%.2f-%.2f" $gap_west $gap_east]

# PORT PLACES
# Ports are placed by rule, not by the pin placer, so that their places follow no netlist
# change.
proc read_pin_places {path} {
  set places [dict create]
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[lindex $line 0] eq "pin"} {
      dict set places [lindex $line 1] [lrange $line 2 4]
    }
  }
  close $source
  return $places
}

# A side keeps the order and spacing of the release's ports, centred on its band. Where the
# release's span does not fit in the band, the spacing is scaled down until it does. Every
# pin stands on a track of its layer, at least two tracks after the one before.
proc spread_ports {names release_places along low high pitch} {
  set keyed {}
  foreach name $names {
    if {![dict exists $release_places $name]} {
      utl::error FLW 19 "port $name has no place in the release's reference"
    }
    lappend keyed [list [lindex [dict get $release_places $name] $along] $name]
  }
  set keyed [lsort -real -index 0 $keyed]
  set first [lindex $keyed 0 0]
  set span [expr {[lindex $keyed end 0] - $first}]
  set first_track [expr {int(ceil($low / $pitch - 1e-6))}]
  set tracks [expr {int(floor($high / $pitch + 1e-6)) - $first_track}]
  if {2 * ([llength $keyed] - 1) > $tracks} {
    utl::error FLW 26 [format "%d ports do not fit between %.2f and %.2f um" [llength $keyed] $low $high]
  }
  set scale [expr {$span > $tracks * $pitch ? $tracks * $pitch / $span : 1.0}]
  while 1 {
    set offsets {}
    set last -2
    foreach entry $keyed {
      set last [expr {max($last + 2, round(([lindex $entry 0] - $first) * $scale / $pitch))}]
      lappend offsets $last
    }
    if {$last <= $tracks} {
      break
    }
    set scale [expr {$scale * 0.99}]
  }
  set start [expr {$first_track + ($tracks - $last) / 2}]
  set places {}
  foreach entry $keyed offset $offsets {
    lappend places [lindex $entry 1] [format %.3f [expr {($start + $offset) * $pitch}]]
  }
  return $places
}

# The release takes every port's layer and place from its reference. Another variant keeps
# the release's order along each edge, in its own bands, with each pin's centre half its
# depth (0.36 um) inside the die.
if {[info exists pin_reference]} {
  set pin_places [read_pin_places $pin_reference]
  set places_from $pin_reference
} else {
  set release_places [read_pin_places $pin_order_reference]
  set places_from $pin_order_reference
  set pin_places [dict create]
  set inset 0.36
  set track_y [expr {$row_height / 9}]
  foreach {name y} [spread_ports [ports_matching $west_pins] $release_places 2 $gap_bottom $gap_top $track_y] {
    dict set pin_places $name [list $pin_layer_horizontal $inset $y]
  }
  foreach {name y} [spread_ports [ports_matching $east_pins] $release_places 2 \
      [expr {$middle_y - $east_band}] [expr {$middle_y + $east_band}] $track_y] {
    dict set pin_places $name [list $pin_layer_horizontal [expr {$die_width - $inset}] $y]
  }
  foreach {name x} [spread_ports [ports_matching $north_pins] $release_places 1 $gap_west $gap_east $site_width] {
    dict set pin_places $name [list $pin_layer_vertical $x [expr {$die_height - $inset}]]
  }
  foreach {name x} [spread_ports [ports_matching $south_pins] $release_places 1 $gap_west $gap_east $site_width] {
    dict set pin_places $name [list $pin_layer_vertical $x $inset]
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pin_places $name]} {
    utl::error FLW 17 "port $name has no place in $places_from"
  }
  lassign [dict get $pin_places $name] layer x y
  set size [expr {$layer eq $pin_layer_vertical ? {0.2 0.72} : {0.72 0.2}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

write_stage floorplan
