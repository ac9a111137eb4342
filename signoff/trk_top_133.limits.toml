# Top level of the 133 MHz grade: spine logic with four hardened lanes
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the top's own synthesized cells: twice the planned 12,000
cells = 24000

[timing]
# Longest bound on a crossing between clk, ring_clk and tck, or from an asynchronous input
max_delay_ns = 7.5

# CORE CLOCK
# 7.5 ns in every at-speed mode, with 3% of the period as setup uncertainty
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# TEST CLOCK
# TCK runs at 20 MHz, and at the 25 MHz scan shift rate in shift mode.
[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PIXEL STREAM
# The camera interface's delay across the die does not scale with the clock.
[[timing.port]]
name = "pix_t*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# TRACKING OUTPUT
[[timing.port]]
name = "trk_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# REGISTER RING
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 16.0]

# TAP
[[timing.port]]
name = "tdi"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tms"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 20.0]

# DRIVE AND LOAD AT EVERY PORT
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# POWER AND IR DROP
# The block allows 2% of static drop at 1.25 times the at-speed BIST power,
# which is 1.6% at that power because the drop scales with current.
# The top and the lane take 0.8% each, since their drops add.
[limits]
ir_drop_pct = 0.8

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# THROUGHPUT
# One frame every 13,000 core cycles, from the bench's sustained run
[[goal]]
figure = "bench_frame_cycles"
max = 13000

# OUTLINE
# The grade keeps the top's outline, a square of 3543.84 um.
[[goal]]
figure = "die_area_um2"
max = 12560000

# LAYERS
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"
