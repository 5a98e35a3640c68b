set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] < $scan_chains} {
  utl::error FLW 40 "[llength $scan_flops] scan flops for $scan_chains chains"
}

# CLOCK DOMAINS
# A flop's domain is the port that its clock comes from, traced back through clock gates,
# buffers and inverters. Inverted branches count as domains of their own.
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName][expr {$inverted ? "~" : ""}]"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 41 "clock of [[$iterm getInst] getName] does not trace back to a port"
}

# SERPENTINE ORDER
# Flops are taken in horizontal bands of two flop pitches, alternately west to east and
# east to west, so consecutive flops lie close together.
set flop_pitch [expr {sqrt(double([$core dx]) * [$core dy] / [llength $scan_flops])}]
set band_height [expr {2 * $flop_pitch}]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$::core yMin]) / $::band_height)}]
  if {$band % 2} {
    set x [expr {[$::core xMax] - $x}]
  }
  expr {$band * 100000000 + $x}
}

set domain_flops [dict create]
foreach inst $scan_flops {
  dict lappend domain_flops [clock_domain [$inst findITerm CLK]] [list [serpentine_key $inst] $inst]
}

# Domains follow each other, largest first, so a chain changes domain at most once for
# every domain boundary and each change gets one lockup latch.
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domain_flops $b]] - [llength [dict get $::domain_flops $a]]}
}}} [dict keys $domain_flops]]
set order {}
foreach domain $domains {
  foreach entry [lsort -integer -index 0 [dict get $domain_flops $domain]] {
    lappend order [list $domain [lindex $entry 1]]
  }
}

# BALANCED CHAINS
set chains {}
set total [llength $order]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  lappend chains [lrange $order $first $last]
}

# The core clock's flops close every chain, so each scan output is launched by that clock
# in functional mode too. The sort is stable, so the serpentine order holds within a domain.
# A later domain's run is reversed where that starts it nearer the end of the run before.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set checked {}
foreach members $chains {
  set keyed [lmap entry $members {list [expr {[lindex $entry 0] eq $scan_out_domain}] $entry}]
  set runs {}
  foreach item [lsort -integer -index 0 $keyed] {
    set entry [lindex $item 1]
    if {[llength $runs] && [lindex $runs end end 0] eq [lindex $entry 0]} {
      lset runs end end+1 $entry
    } else {
      lappend runs [list $entry]
    }
  }
  set members [lindex $runs 0]
  foreach run [lrange $runs 1 end] {
    set last [lindex $members end 1]
    if {[distance $last [lindex $run end 1]] < [distance $last [lindex $run 0 1]]} {
      set run [lreverse $run]
    }
    lappend members {*}$run
  }
  if {[lindex $members end 0] ne $scan_out_domain} {
    utl::error FLW 47 "a chain ends in domain [lindex $members end 0], not $scan_out_domain"
  }
  lappend checked $members
}
set chains $checked

# A chain never ends on a synchronizer's first stage: such a flop swaps places with the
# nearest earlier flop of the same domain that is no first stage.
proc first_stage {inst} {
  string match $::sync_first_stage [$inst getName]
}
set checked {}
foreach members $chains {
  set end [expr {[llength $members] - 1}]
  if {[first_stage [lindex $members $end 1]]} {
    set domain [lindex $members $end 0]
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      if {[lindex $members $k 0] eq $domain && ![first_stage [lindex $members $k 1]]} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 42 "chain ends on a synchronizer's first stage that cannot be moved"
    }
    set tail [lindex $members $end]
    lset members $end [lindex $members $k]
    lset members $k $tail
  }
  lappend checked $members
}
set chains $checked

# NETS AND CELLS
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin\_scan"]
    $iterm connect $net
  }
  $iterm getNet
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 43 "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  $bterm getNet
}

# A scan output is tied low until it is stitched. Its old driver and every cell that then
# drives nothing are removed.
proc release_port {name} {
  set net [port_net $name]
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $cells]} {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        $iterm disconnect
        foreach other [$input getITerms] {
          if {[$other isOutputSignal]} {
            lappend cells [$other getInst]
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      $iterm disconnect
      if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# The report names instances as the timer does, without the database's escapes.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# STITCH
set lockups 0
set summaries {}
set lockup_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set data_net [port_net "$scan_in_port\[$chain\]"]
  set previous_domain [lindex $members 0 0]
  set previous_flop NULL
  set domains [list $previous_domain]
  set chain_lockups 0
  foreach entry $members {
    lassign $entry domain inst
    if {$domain ne $previous_domain} {
      # Lockup latch: transparent while the sending clock is low, so the receiving
      # domain sees the bit half a cycle later whatever the skew between the domains.
      lassign [$previous_flop getLocation] x y
      set latch [new_cell $lockup_latch "scan_lockup_$chain\_$lockups" $x $y]
      set tie [new_cell sg13g2_tiehi "scan_lockup_tie_$chain\_$lockups" $x $y]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain\_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set data_net [output_net $latch Q]
      lappend lockup_lines [format "lockup %s: chain %d, after %s, from %s to %s" \
        [$latch getName] $chain [plain_name $previous_flop] $previous_domain $domain]
      lappend domains $domain
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $data_net
    set data_net [output_net $inst Q]
    set previous_domain $domain
    set previous_flop $inst
  }

  set out_net [release_port "$scan_out_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  $out_port disconnect
  odb::dbNet_destroy $out_net
  $out_port connect $data_net

  utl::info FLW 44 [format "chain %d: %d flops, %s, ends on %s" $chain [llength $members] \
    [lsort -unique [lmap entry $members {lindex $entry 0}]] [[lindex $members end 1] getName]]
  lappend summaries [format "chain %d: %d flops, lockups %d, domains %s, first %s, last %s" \
    $chain [llength $members] $chain_lockups [join $domains " "] \
    [plain_name [lindex $members 0 1]] [plain_name [lindex $members end 1]]]
}
set total_line "$scan_chains chains over [llength $scan_flops] flops, $lockups lockup latches"
utl::info FLW 45 $total_line

# CHAIN REPORT
# The first line gives the totals, then one line for each chain in shift order from
# scan_in to scan_out, then one line for each lockup latch.
set report [open [file join $build_dir place scan_chains.rpt] w]
puts $report $total_line
puts $report [join $summaries "\n"]
if {[llength $lockup_lines]} {
  puts $report [join $lockup_lines "\n"]
}
close $report

# SCAN ENABLE TREE
# Each level groups at most scan_enable_fanout loads in serpentine order under one buffer
# at their centre, until the port drives no more than that.
set enable_net [port_net $scan_enable_port]
set loads [lmap iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {set iterm} else {continue}
}]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set keyed [lmap iterm $loads {list [serpentine_key [$iterm getInst]] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set next {}
  for {set k 0} {$k < [llength $sorted]} {incr k $scan_enable_fanout} {
    set group [lrange $sorted $k [expr {$k + $scan_enable_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set suffix "$level\_[llength $next]"
    set buffer [new_cell $scan_enable_buffer "scan_enable_buffer_$suffix" \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [odb::dbNet_create $block "scan_enable_$suffix"]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
utl::info FLW 46 "scan enable tree of $level levels"
