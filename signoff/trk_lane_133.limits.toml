# Correlation lane of the 133 MHz grade, hardened once and placed four times at the top
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the lane's synthesized cells: twice the planned 17,000
cells = 34000

# CORE CLOCK
# 7.5 ns in every at-speed mode, with 3% of the period as setup uncertainty.
# Scan shift runs it at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# OUTLINE
# The grade keeps the lane's outline, 1752.00 x 1096.20 um.
[[goal]]
figure = "die_area_um2"
max = 1921000

# POWER AND IR DROP
# The block allows 2% of static drop at 1.25 times the at-speed BIST power,
# which is 1.6% at that power because the drop scales with current.
# The lane and the top take 0.8% each, since their drops add.
[limits]
ir_drop_pct = 0.8

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# LAYERS
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
