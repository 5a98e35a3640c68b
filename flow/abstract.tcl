source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/final/$top.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef $build_dir/final/views/$top.lef

# CLOCK PINS
foreach name {clk hclk} {
  [$block findBTerm $name] setSigType CLOCK
}

write_abstract_lef -bloat_occupied_layers $lef

# OBSTRUCTIONS
# The abstract blocks each used layer over the whole die, pins included, which leaves the
# chip no clear landing on the edge pins or the TopMetal1 supply straps. Each routing layer
# is therefore blocked except for its pins and one spacing around them, and the cut layers
# from Via1 to TopVia1 are blocked whole. TopVia2 and TopMetal2 stay free for the chip.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set source [open $lef]
set text [read $source]
close $source
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> written]} {
  utl::error FLW 20 "$lef has no obstruction section"
}
set used_routing {}
foreach {line name} [regexp -all -inline -- {LAYER (\S+) ;} $written] {
  lappend used_routing $name
}

set holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list \
        [expr {max([$box xMin] - $space, [lindex $die_box 0])}] \
        [expr {max([$box yMin] - $space, [lindex $die_box 1])}] \
        [expr {min([$box xMax] + $space, [lindex $die_box 2])}] \
        [expr {min([$box yMax] + $space, [lindex $die_box 3])}]]
    }
  }
}

# The die less a set of rectangles, as rectangles: the die is cut into vertical slabs at
# every hole edge, and neighbouring slabs with the same free intervals are joined.
proc free_rectangles {box cuts} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach cut $cuts {
    lappend xs [lindex $cut 0] [lindex $cut 2]
  }
  set xs [lsort -integer -unique $xs]
  set slabs {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans {}
    foreach cut $cuts {
      if {[lindex $cut 0] <= $left && [lindex $cut 2] >= $right} {
        lappend spans [list [lindex $cut 1] [lindex $cut 3]]
      }
    }
    set free {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend free [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend free [list $bottom $y1]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $free]
    }
  }
  set rectangles {}
  foreach slab $slabs {
    lassign $slab left right free
    foreach span $free {
      lappend rectangles [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rectangles
}

set units [$tech getDbUnitsPerMicron]
set obstruction "  OBS\n"
# A cut layer is blocked where the routing layers on both sides of it are in use.
set blocked {}
set below ""
set pending ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    if {$pending ne "" && $name in $used_routing} {
      lappend blocked $pending
    }
    if {$name in $used_routing} {
      lappend blocked $name
    }
    set pending ""
    set below $name
  } elseif {[$layer getType] eq "CUT" && $below in $used_routing} {
    set pending $name
  }
}
foreach name $blocked {
  set cuts [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  append obstruction "    LAYER $name ;\n"
  foreach rectangle [free_rectangles $die_box $cuts] {
    append obstruction "      RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $units}]}]] ;\n"
  }
}
append obstruction "  END\n"

regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text
regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  ORIGIN 0 0 ;\n" text
set target [open $lef w]
puts -nonewline $target $text
close $target
