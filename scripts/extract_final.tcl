# Usage: EXTRACT_DEF=build/final/monazite_dem.def EXTRACT_SPEF=build/rcx/monazite_dem.spef \
#   openroad -no_init -no_splash -threads 2 -exit scripts/extract_final.tcl
# Writes EXTRACT_SPEF and its corner copies (_slow, _typ, _fast), extracted as the sign-off command does.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# SETTINGS
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input: $name is not set"
  }
}
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
set settings_file [file join [file dirname [info script]] .. flow settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set extraction_rules $platform_dir/rcx_patterns.rules

foreach file [concat [list $def_file $settings_file $extraction_rules] $lef_files] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "input: $file is missing or empty"
  }
}

# The corner scales are those of the flow's settings, read as text because sourcing them needs the whole flow.
set source [open $settings_file]
set settings [read $source]
close $source
foreach corner {slow typ fast} {
  if {![regexp -line "^set capacitance_scale\\($corner\\) (\\S+)" $settings -> scale($corner)]} {
    fail "input: $settings_file sets no capacitance scale for the corner $corner"
  }
}

# LAYOUT
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
if {[[ord::get_db_block] getNets] eq ""} {
  fail "input: $def_file holds no nets"
}

# EXTRACTION
# A fresh database takes the vias' resistance from the technology LEF, so nothing is put back here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file

set source [open $spef_file]
set text [read $source]
close $source
if {[string first "*D_NET" $text] < 0} {
  fail "extraction: $spef_file holds no net"
}
foreach corner {slow typ fast} {
  set scaled $text
  if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale($corner) PF" scaled]} {
    fail "extraction: $spef_file has no capacitance unit of 1 PF"
  }
  set target [open [file rootname $spef_file]_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
puts "wrote $spef_file and its corners, capacitance x $scale(slow), $scale(typ), $scale(fast)"
