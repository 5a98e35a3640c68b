# SRAM CLOCK TAPS
# The taps may widen the clk registers' spread by 0.06 ns here, against 0.02 ns in the release. On the
# derivative's placement they widen it from 0.131 to 0.181 ns at the tree stage, and after routing the
# spread is 0.263 ns slow and 0.144 ns fast, within the clock plan's 0.30 and 0.15 ns.
set sram_clock_spread_limit 0.06
