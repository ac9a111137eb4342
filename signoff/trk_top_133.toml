include = ["signoff/trk_top_133.limits.toml", "flow/top/power_sources.toml"]
design = "designs/trk_top_133.json"

# RELEASE 1.2
# The top of the 133 MHz grade over the grade's lanes, placed and routed afresh
# at 7.5 ns in the outline of releases 1.0 and 1.1.

# TIME-OUTS
# The kit's extra DRC rules apply to the top (under 10,000 cells of its own) and its
# front-end and latch-up groups ran over the 90-minute time-out on one core each.
patience = 3

[files]
synth = "build/g133/top/synth.v"
def = "build/g133/top/final.def"
gds = "build/g133/top/final.gds"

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
# The specification's budgets hold in the scan modes too. The boundary register, tdo_en
# and the scan ports have the budgets of the top's constraints.
[[timing.port]]
name = "pix_t*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "trk_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "tdi"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tms"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo_en"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "bsr_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_top_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top_133_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_top_133_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_top_133_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/trk_top_133_tap.sdc"]

# MEMORIES AND LANES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "trk_lane"
lef = "build/g133/lane/trk_lane.lef"
gds = "build/g133/lane/final.gds"
lib = { slow = "build/g133/lane/trk_lane_slow.lib", typical = "build/g133/lane/trk_lane_typ.lib", fast = "build/g133/lane/trk_lane_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asserted at once and released through the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the pins reset the registers directly, and the tester moves them only while the clocks stand still"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "resets the TAP controller directly, and TMS is held high while it is released, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request", "u_status.request", "u_settings.acknowledge", "u_status.acknowledge"]
reason = "toggles of the settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_settings.held", "u_status.held"]
reason = "held still from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
reason = "MBIST_RUN level from the TAP, whose rising edge starts the BIST sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "BIST done flag into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.bist_fail"]
reason = "the lanes' fail bits stand still once the done flag is set, and MBIST_STATUS captures them only then"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain changes clock or crosses a lane edge"

# FAULTS
[[fault]]
patch = "tests/faults/grade_sram_read_bit.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/grade_lane3_exponent_bit4.patch"
fails = "bench:run/test=corners"

# COVERAGE
[[coverage.exclude]]
module = "trk_lane_sequencer"
text = ["if (step) begin"]
reason = "with three multipliers a product issues in every ISSUE cycle, so step is never low there. The other arm serves MULTIPLIERS = 2"

[[coverage.exclude]]
module = "trk_fit"
text = ["if (scale >= 8'sd24) begin", "scaled = positive != 23'd0 ? 24'hFFFFFF : 24'd0;"]
reason = "scale is E - 12. With the tile mean removed no component of F or T exceeds 16,400, so the product exponent is at most 16; the product stays below 2**15 in magnitude, each inverse pass at most doubles it and shifts only from 8192 up, so the ten passes add at most 12. E is at most 28 and scale never reaches 24"

[[coverage.exclude]]
module = "trk_centroid"
text = ["if (frame_ahead[lane][other] != 8'd0 && !frame_ahead[lane][other][7]) begin", "if (frame_error) begin", "release_slot = slot_older == 4'd0 ? 4'hF : slot_older;"]
reason = "every lane takes its frame number from the same commit and hands over its results in frame order, so no input makes four results disagree"

[[coverage.exclude]]
module = "trk_centroid"
text = ["default: begin"]
reason = "the state register is reset to COLLECT and only loaded with named states, so no input reaches an unused code"
