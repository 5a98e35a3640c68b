# Compact derivative: the same block in a smaller slot, at 160 MHz; every other limit as in the 160 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 6.25                # crossings and the reset's delay bounded to one core period

# Clocks. Corners are the kit's: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
[[timing.clock]]
name = "clk"                       # core, 160 MHz speed grade
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]    # hold 50 ps, setup 3%

[[timing.clock]]
name = "hclk"                      # fabric, 70 MHz, asynchronous to clk
modes = ["func"]
period_ns = 14.285
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = "*"                         # scan shift, 25 MHz
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, from the mean clock arrival at the registers.
[[timing.port]]
name = "smp_*"                     # the channelizer is far
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["frm_*", "trk_*"]          # the message buffer abuts
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ahb_*", "hresetn"]       # AHB releases hresetn on an hclk edge
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"                         # every other timed port in scan shift
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput: one symbol per cycle with all four slots busy.
[[goal]]
figure = "bench_symbols_per_cycle"
min = 0.999

# Outline of the second chip's slot: die 1,950.00 x 1,300.00 um, 3:2.
[[goal]]
figure = "die_area_um2"
min = 2534950
max = 2535050

# Power of the sign-off's own workload run, as in the 160 MHz grade.
[[goal]]
figure = "power_mw"
max = 64.7
