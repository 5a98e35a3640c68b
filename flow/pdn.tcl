source [file join [file dirname [info script]] settings.tcl]
read_settings grid

read_db $build_dir/scan/$top\_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# Sized for the block at 100 mW (cells about 50 mW, survivor memories 4 x 8.9 mW and
# burst buffers 4 x 3.3 mW at their planned access rates), 83 mA at 1.2 V. If the chip
# fed each TopMetal1 strap only at its two ends, the drop at the middle of a strap is
# J * pitch * Rsq / width * H^2 / 8 with J = 33 nA/um2, Rsq = 21 mohm and H = 1.30 mm,
# which is 0.15 mV for every unit of pitch over width. 5 um straps at 100.8 um give 2.9 mV.
# Rails (0.31 ohm/um, 100.8 um between stacks) and via stacks (about 8 ohm, 17 uA each)
# add under 0.2 mV, so the grid holds well under the 36 mV that 3% allows.
set top_width 5.0
set top_pitch 100.8
set top_offset [expr {$top_pitch / 2}]

# Metal5 straps are not needed for the drop. They tie the TopMetal1 straps together across
# the rows and cost about 4% of the Metal5 tracks. Both nets' straps must run between two
# rails, never over one, or the rail's via stack to TopMetal1 has no room on Metal5, so the
# pitch is an even number of rows and the offset ends half a row off the rail.
set row_height 3.78
set strap_width 2.0
set strap_pitch [expr {28 * $row_height}]
set strap_offset [expr {13.5 * $row_height}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_stack_options
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! as upright Metal4 bars over their full height.
# Six Metal5 stripes of each net cross every bar of each macro and meet the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -cells [list $survivor_memory_master $burst_buffer_master] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 19.8 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
check_supply_pins 1

write_stage pdn
