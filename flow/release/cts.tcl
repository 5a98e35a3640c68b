# SRAM CLOCKS
# The taps stay off the clock gates' outputs, as in the compact derivative (flow/compact/cts.tcl):
# a tap on a gate's output delays the gate's whole branch, and with the taps there the release's
# tap check fails (run record Release 3.2, Layout). A tap hangs on the first buffer after a gate
# at the earliest and is shared where that buffer has no fanout left; a shared tap drives up to
# four SRAM buffers, so it is as strong as they are.
set sram_taps_off_gates 1
set sram_tap_sharing 1
set sram_tap_buffer sg13g2_buf_8
