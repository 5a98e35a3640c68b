# SRAM CLOCKS
# The burst buffers sit behind the loader's one clock gate, and each survivor memory behind
# the gate of its traceback branch. In the trials every tap went onto a gate's output, the
# only net of a branch early enough, and each delayed the whole branch by about 0.02 ns:
# four taps on the loader's gate widened the registers' spread by 0.050 ns, and one on the
# south-west survivor memory's gate by 0.023 ns. The taps hang on the first buffer after a
# gate instead, and share one where the buffer's fanout allows no more.
set sram_taps_off_gates 1
set sram_tap_sharing 1
# Off the gates a tap loads a strong buffer, and a shared tap drives up to four SRAM buffers,
# so it is as strong as they are.
set sram_tap_buffer sg13g2_buf_8
