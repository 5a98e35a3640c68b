# SCAN FLOPS
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# CHAINS
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_domain clk                     ;# domain that launches every scan output
set lockup_latch sg13g2_dllrq_1
set sync_first_stage {*sync*stage0*}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
