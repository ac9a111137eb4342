include = "signoff/trk_lane_133.limits.toml"
design = "designs/trk_lane_133.json"

# The extra DRC rules on one core ran an hour on the 1.1 lane.
patience = 3

# RELEASE 1.2
# The lane of the 133 MHz grade: release 1.1's function, the frozen RTL with
# the observe patch, synthesized, placed and routed afresh at 7.5 ns in the
# outline of releases 1.0 and 1.1.

[files]
synth = "build/g133/lane/synth.v"
def = "build/g133/lane/final.def"
gds = "build/g133/lane/final.gds"

# KIT VIEWS
# The layout is built on the kit's own technology LEF, whose via rules and TopMetal2
# rules differ from the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# CELL LIBERTY
# The flow, the lane's timing views and flat timing use the kit's own cell
# Liberty (release 0.1.4), whose tables differ from the flow platform's older
# copy, so sign-off times the cells with the same release.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# PORT BUDGETS
# The spine's share of each group, read from the grade's routed top, with 0.2 ns added
# and rounded up to a quarter nanosecond, as the lane's constraints derive them.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.25]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_lane_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_lane_133_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_lane_133_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_lane_133_mbist.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain leaves the lane's clock tree"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's scan and clock gates act on scan_en alone; test_mode stays on the lane's ports as its interface defines them"

# POWER
# The lane is fed over its TopMetal1 supply pins, which the top's straps cover.

# FAULTS
[[fault]]
patch = "tests/faults/grade_sram_read_bit.patch"
fails = "bench:run/test=mbist"

# COVERAGE
[[coverage.exclude]]
module = "trk_lane_sequencer"
text = ["if (step) begin"]
reason = "with three multipliers a product issues in every ISSUE cycle, so step is never low there. The other arm serves MULTIPLIERS = 2"

[[coverage.exclude]]
module = "trk_fit"
text = ["if (scale >= 8'sd24) begin", "scaled = positive != 23'd0 ? 24'hFFFFFF : 24'd0;"]
reason = "scale is E - 12. With the tile mean removed no component of F or T exceeds 16,400, so the product exponent is at most 16; the product stays below 2**15 in magnitude, each inverse pass at most doubles it and shifts only from 8192 up, so the ten passes add at most 12. E is at most 28 and scale never reaches 24"

# DECKS
# The kit's extra rules run on the grade's lane too, on one core.
[decks]
extra_rules = true
