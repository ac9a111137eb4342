# CORE CLOCK
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROL
# Scan is off in functional operation and during memory BIST.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every lane input is registered in the lane, and every output leaves a lane register.
# The spine's share of each group was read from the routed top of this grade at the
# slow corner through the lane's views (make grade-port-budgets). Each budget is that
# share with 0.2 ns added, rounded up to a quarter nanosecond. The derivation is in the
# specification's section on the 133 MHz grade.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set from_spine [get_ports {pix_valid pix_addr* pix_data* pix_commit pix_frame* res_ready cfg_* bist_en bist_men bist_wen bist_ren bist_addr* bist_wdata bist_check bist_expect bist_clear}]
set_input_delay {*}$core -max 3.0 $from_spine
set_input_delay {*}$core -min 0.0 $from_spine

set_input_delay {*}$core -max 3.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

set_input_delay {*}$core -max 4.25 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]

set to_spine [get_ports {res_valid res_frame* res_dx* res_dy* res_peak* sts_* bist_fail*}]
set_output_delay {*}$core -max 5.0 $to_spine
set_output_delay {*}$core -min 0.0 $to_spine

# Each chain leaves through a lockup latch that opens on the falling edge.
set_output_delay {*}$core -max 2.25 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
