# SRAM CLOCKS
# As in the compact derivative (flow/compact/cts.tcl): a tap on a clock gate's output delays
# the gate's whole branch. With the loader's slot candidates taking CTRL.run, the release's
# tree stage stopped on its tap check: the taps widened the clk registers' spread from 0.122
# to 0.170 ns, by 0.047 ns against the limit of 0.02 ns. With the taps off the gates' outputs,
# on the first buffer after a gate at the earliest and shared where that buffer has no fanout
# left, the spread stays at 0.122 ns. A shared tap drives up to four SRAM buffers, so it is as
# strong as they are.
set sram_taps_off_gates 1
set sram_tap_sharing 1
set sram_tap_buffer sg13g2_buf_8
