# What every configuration of the block shares: macros, inserted ports, crossings and allowed items of the one
# netlist. The two speed grades of the release (signoff/monazite_dem.toml at 140 MHz, signoff/monazite_dem_160.toml
# at 160 MHz) and the compact derivative (signoff/monazite_dem_compact.toml) include this file beside their own
# limits, so that nothing here can differ between them. The layout files stand apart, because the derivative has
# a layout of its own: the release's in signoff/monazite_dem_release_files.toml.

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through a two-flop synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the hclk flops to the clk flops"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and always answers OKAY (interface notes, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are whole 32-bit words: a write of any size writes the whole word, and SEQ and NONSEQ transfers are served alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack_q", "u_regs.cfg_req_q", "u_regs.cnt_ack_q", "u_regs.cnt_req_q", "u_regs.cfg_valid_q"]
reason = "the levels of the two four-phase handshakes and the core's set-held flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold_q"]
to = ["u_regs.cfg_set_q"]
reason = "the configuration set is held stable under the request and captured only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.count_hold_q"]
to = ["u_regs.count_copy_q"]
reason = "the counter set is held stable under the request and captured only after the synchronized request"

# TARGETS OF THE RETRY RULE
# The flips run prints how many of its frames pass only on a late pair, which the masks of
# release 1.0 cannot fix.
[[goal]]
figure = "bench_late_pair_frames"
min = 7
