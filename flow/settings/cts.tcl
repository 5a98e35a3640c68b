# CLOCK TREE
set max_fanout 8                           ;# Liberty's limit, on clock nets too

# LEAF TRIM
set clock_trim_band(clk) 0.05              ;# leaf mean within 50 ps of the median register
set clock_trim_quantile(clk) 0.5
set clock_trim_band(hclk) 0.01
set clock_trim_quantile(hclk) 0.9
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_passes 8
set trim_steps 8

# SRAM CLOCKS
set sram_clock_advance 0.7
set sram_tap_buffer sg13g2_buf_2
set sram_clock_buffer sg13g2_buf_8
set sram_clock_spread_limit 0.02            ;# widening of the clk registers' spread by the SRAM taps
set sram_clock_reach 100.0
set sram_clock_trials 5

# CLOCK BALANCE
set clock_balance_buffer sg13g2_buf_2
set clock_balance_tolerance 0.05            ;# gap as a share of the latest clock's arrival
set clock_balance_limit 40
