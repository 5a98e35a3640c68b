set top monazite_dem
set_thread_count $threads

# LIBRARIES
# The standard cells come first because the first library sets the time and load units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
foreach library $libraries {
    read_liberty $library
}
set record [open $out/libraries.txt w]
puts $record [join $libraries "\n"]
close $record

# Without the technology LEF the wire estimate falls back to the Liberty wire load model, which doubles a large IHP block.
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# Fill, decap, antenna and keeper cells belong to layout, and the design has no use for tri-state cells, latches or delay cells.
# Scan flops come in with the chains, and the platform bars sg13g2_dfrbp_2.
set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dfrbp_2
}
# The kit's Liberty bars the scan clock gate, which the RTL instantiates, so it is freed to keep the netlist free of
# barred cells. Layout still leaves it alone.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and stored polarity, and constant or equal ones stay, so that the register-level checks pair them.
# The kit's only flop with a set pin is a barred scan flop, so a register that resets to 1 stores its complement.
set_reset_inputs {rst_n hresetn}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# Enables are not turned into clock gates. An inferred gate has its SCE pin tied low and the scan step connects only
# the flops, so shift would stop behind it. The RTL places its own gates with SCE on scan_en.
set_clock_gating -off

# SOURCES
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    regsub {#.*} $line {} line
    lappend sources {*}$line
}
close $list
