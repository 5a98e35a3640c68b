# CLOCK BALANCE AFTER ROUTING
set routed_balance_clock hclk
set routed_balance_reference clk
set routed_balance_gap 0.05                 ;# largest gap of the mean arrivals at either corner
set routed_balance_aim 0.03                 ;# a further round while the gap exceeds this
set routed_balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} ;# of the last buffer
set routed_balance_rounds 3
