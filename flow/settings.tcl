# DESIGN
set top monazite_dem
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set build_dir $::env(BUILD_DIR)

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
set liberty_files(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${survivor_memory_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${burst_buffer_master}_fast_1p32V_m55C.lib]
set site CoreSite

# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.5
set west_pins {smp_*}
set east_pins {frm_* trk_*}
set north_pins {ahb_* hclk hresetn}
set south_pins {scan_* clk rst_n}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set lockup_latch sg13g2_dllrq_1
set sync_first_stage {*sync*stage0*}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# GRID
set grid_pin_layer TopMetal1

# PLACEMENT
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE
set hold_margin 0.05
set sram_clock_advance 0.7

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustment 0.3

# SHARED STEPS
proc read_libraries {corner} {
  foreach lib $::liberty_files($corner) {
    read_liberty $lib
  }
}

# Every warning of the constraint reader that names an object it could not find fails
# the stage, so a constraint that matches nothing cannot pass unnoticed.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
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

proc write_stage {name} {
  set base $::build_dir/$name/$::top\_$name
  write_db $base.odb
  write_def $base.def
}
