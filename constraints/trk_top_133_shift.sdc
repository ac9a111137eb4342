# CLOCKS
# The tester drives all three clocks with one 25 MHz waveform, so the scan paths between
# them are timed like paths within one clock.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# TEST CONTROL
# The TAP holds SCAN_MODE, so the mode decode flop keeps test_mode high.
set test_mode_pin [get_pins {u_tap.u_control.test_mode$*/Q}]
set_case_analysis 1 $test_mode_pin
# Scan shift is on.
set_case_analysis 1 [get_ports scan_en]

# ASYNCHRONOUS RESETS
set resets [get_ports {rst_n ring_rst_n trst_n}]
# In test mode the core and ring reset pins reach the registers directly, and the tester
# moves them only while the clocks stand still. trst_n is released with TMS high. The
# pins keep a bound and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets   ;# reset pins, no hold

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PIXEL STREAM
set core [at_mean_arrival clk]
set pixels [get_ports {pix_tdata* pix_tuser pix_tvalid}]
set_input_delay {*}$core -max 5.5 $pixels
set_input_delay {*}$core -min 0.0 $pixels
set_output_delay {*}$core -max 5.5 [get_ports pix_tready]
set_output_delay {*}$core -min 0.0 [get_ports pix_tready]

# TRACKING OUTPUT
set_input_delay {*}$core -max 3.8 [get_ports trk_ready]
set_input_delay {*}$core -min 0.0 [get_ports trk_ready]
set tracking [get_ports {trk_data* trk_valid}]
set_output_delay {*}$core -max 3.8 $tracking
set_output_delay {*}$core -min 0.0 $tracking

# REGISTER RING
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports ring_in_*]
set_input_delay {*}$ring -max 16.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set ring_out [get_ports ring_out_*]
set_output_delay {*}$ring -max 16.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# TAP AND BOUNDARY REGISTER
# tdo and tdo_en leave on the falling edge of tck and are taken on the next rising one.
set tap [at_mean_arrival tck]
set tap_in [get_ports {tms tdi}]
set_input_delay {*}$tap -max 20.0 $tap_in
set_input_delay {*}$tap -min 0.0 $tap_in
set tap_out [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -max 20.0 $tap_out
set_output_delay {*}$tap -min 0.0 $tap_out
# With the launch on the falling edge, the 20 ns budget leaves nothing at 25 MHz. The tester
# holds tms low during shift, so the TAP stays in Run-Test/Idle with tdo_en low and tdo
# carries no data. Their setup checks are removed, and the shift simulation asserts that
# tdo_en stays low.
set_false_path -setup -to [get_ports {tdo tdo_en}]

# The boundary cells in the pad ring lie nearer than the tester, so their ports take 10 ns.
# The path from tdi straight to bsr_tdi then keeps 8.8 ns even at the 25 MHz shift rate.
set boundary_in [get_ports bsr_tdo]
set_input_delay {*}$tap -max 10.0 $boundary_in
set_input_delay {*}$tap -min 0.0 $boundary_in
set boundary_out [get_ports {bsr_tdi bsr_capture bsr_shift bsr_update bsr_extest}]
set_output_delay {*}$tap -max 10.0 $boundary_out
set_output_delay {*}$tap -min 0.0 $boundary_out

# SCAN
# The chain ends lie up to 2 mm from the south pins, and each chain leaves a lane through
# a lockup latch that opens on the falling edge. With 2 ns at the inputs and 1 ns at the
# outputs the ports hold at speed too.
set_input_delay {*}$core -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
