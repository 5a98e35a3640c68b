# DESIGN
set top monazite_dem
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set shift_sdc_file $::env(SHIFT_SDC)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
source [file join $flow_dir grade.tcl]

# LAYOUT VARIANT
# The release, or the compact derivative for the second chip's slot. A variant keeps the
# settings in which it differs in a folder of its own (flow/release, flow/compact).
set variant release
if {[info exists ::env(VARIANT)]} {
  set variant $::env(VARIANT)
}
if {![file isdirectory [file join $flow_dir $variant]]} {
  utl::error FLW 6 "layout variant $variant has no settings folder in $flow_dir"
}

# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set survivor_memory_master RM_IHPSG13_1P_256x64_c2_bm_bist
set burst_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$survivor_memory_master.lef \
  $sram_dir/lef/$burst_buffer_master.lef]
set liberty_files(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${survivor_memory_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${burst_buffer_master}_slow_1p08V_125C.lib]
set liberty_files(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${survivor_memory_master}_typ_1p20V_25C.lib \
  $sram_dir/lib/${burst_buffer_master}_typ_1p20V_25C.lib]
set liberty_files(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${survivor_memory_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${burst_buffer_master}_fast_1p32V_m55C.lib]
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$survivor_memory_master.gds \
  $sram_dir/gds/$burst_buffer_master.gds]
set extraction_rules $platform_dir/rcx_patterns.rules
set site CoreSite

# CORNERS
# Placement and every repair see the slow and the fast corner.
set repair_corners {slow fast}

# Sign-off extracts with the same rules and scales capacitance by the spread of the kit's
# other rule sets, 1.12 at the slow corner and 0.88 at the fast one. The flow's final
# report uses the same rules and scales with the router's own extractor, which reads a
# median 7.5% more capacitance a net, mostly on short nets.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

# ROUTING LAYERS
# The adjustment holds back a share of the tracks from global routing, in placement's
# congestion estimate as in the routing stages.
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustment 0.3

# STAGE SETTINGS
# A stage reads the settings of the stages that it names: the shared file of each
# (flow/settings/STAGE.tcl), then the variant's own (flow/VARIANT/STAGE.tcl), where they
# exist. The make file counts the same files in the stage's stamp, reading the names from
# the script's read_settings line.
proc read_settings {args} {
  foreach stage $args {
    foreach folder [list settings $::variant] {
      set file [file join $::flow_dir $folder $stage.tcl]
      if {[file exists $file]} {
        uplevel #0 [list source $file]
      }
    }
  }
}

# SHARED STEPS
proc read_libraries {corner} {
  foreach lib $::liberty_files($corner) {
    read_liberty $lib
  }
}

proc read_corners {corners} {
  set_mode flow
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::liberty_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Repair after the tree and the final report also time scan shift, in a mode of its own
# with a scene for each corner (shift_CORNER), because shift clocks both domains from the
# tester's one source and the flow's constraints keep no hold between them.
proc read_modes {corners} {
  read_constraints $::sdc_file flow
  read_constraints $::shift_sdc_file shift
  foreach corner $corners {
    if {[lsearch -exact [lmap scene [sta::scenes] {$scene name}] shift_$corner] < 0} {
      define_scene shift_$corner -mode shift -liberty $::liberty_files($corner)
    }
  }
}

proc propagate_clocks {} {
  foreach mode {shift flow} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc report_slack {corners} {
  foreach scene [concat $corners [lmap corner $corners {string cat shift_ $corner}]] {
    puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Every warning of the constraint reader that names an object it could not find fails
# the stage, so a constraint that matches nothing cannot pass unnoticed.
proc read_constraints {file {mode flow}} {
  utl::teeStringBegin
  read_sdc -mode $mode $file
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*WARNING STA-.*not found.*$} $text]
  if {$unmatched > 0} {
    utl::error FLW 1 "$unmatched constraints in $file match nothing"
  }
}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::teeStringEnd]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    utl::error FLW 2 "$count unconstrained endpoints"
  }
}

# Every supply pin of every instance must sit on its net, and every net must reach all its
# pins through the grid, or the stage fails.
proc check_supply_pins {floorplanning} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        utl::error FLW 3 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Each corner reads the extracted parasitics with its capacitance scaled, as sign-off does.
proc read_scaled_spef {spef corner} {
  set source [open $spef]
  set text [read $source]
  close $source
  set scale $::capacitance_scale($corner)
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 5 "$spef has no capacitance unit of 1 PF"
  }
  set scaled [file rootname $spef]_$corner.spef
  set target [open $scaled w]
  puts -nonewline $target $text
  close $target
  foreach scene [lmap each [sta::scenes] {$each name}] {
    if {$scene in [list $corner shift_$corner]} {
      read_spef -corner $scene $scaled
    }
  }
}

# The wire estimates of earlier stages lowered the vias' resistance in the database. The
# extraction rules hold none, so extraction takes the technology LEF's values, as sign-off does.
proc lef_via_resistances {} {
  set tech [ord::get_db_tech]
  set resistances [dict create]
  set source [open [lindex $::lef_files 0]]
  set layer ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        set layer ""
      }
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT" &&
              [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances [$layer getName] $ohms
    }
  }
  close $source
  return $resistances
}

proc set_via_resistances {resistances} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $resistances {
    [$tech findLayer $name] setResistance $ohms
  }
}

# A net and an instance of the same name make a netlist that Verilator refuses.
proc check_names {} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    utl::error FLW 4 "[llength $clashes] nets share their name with an instance, such as [lindex $clashes 0]"
  }
}

proc write_stage {name} {
  check_names
  set base $::build_dir/$name/$::top\_$name
  write_db $base.odb
  write_def $base.def
}
