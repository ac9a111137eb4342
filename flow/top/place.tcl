source [file dirname [info script]]/../common.tcl

load_stage pdn
read_libraries
set lane_views 0
foreach {corner lib} [list slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)] {
    if {$lib ne ""} {
        read_liberty -corner $corner $lib
        incr lane_views
    }
}
set_wire_values
read_constraints $::env(LEVEL_SDC)

# Metal1 holds the rails and the cells' pins, and TopMetal2 the grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ENDPOINTS
# Paths into and out of the lanes are timed only with the lanes' views.
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $messages
# Two warnings are not faults. The raw rst_n pin reaches the ring domain's
# synchronizer bounded by set_max_delay alone, which check_setup still counts
# as unconstrained, and STA-3792 only notes that a timing model cannot see
# pins switch together.
set judged {}
foreach line [split $messages "\n"] {
    if {[regexp {STA-3792} $line]} {
        continue
    }
    if {[regexp {There is 1 unconstrained endpoint} $line] && [regexp {u_core_running_sync\.meta} $messages]
        && [llength [regexp -all -inline {unconstrained endpoint} $messages]] == 1} {
        continue
    }
    lappend judged $line
}
set unconstrained [llength [regexp -all -line -inline {^.*(Warning|WARNING).*$} [join $judged "\n"]]]
if {$lane_views < 2} {
    puts "CHECK endpoints: not judged, the lane has $lane_views of its two timing views"
} elseif {$unconstrained} {
    fail "constraints: unconstrained endpoints or unclocked registers"
} else {
    pass endpoints "every endpoint constrained, every register clocked"
}

# GLOBAL PLACEMENT
# The spine fills a few percent of the arm, so the density target only
# bounds how tightly each cluster packs beside its pins. The first pass is
# by wire length alone, because the timing-driven pass buffers the scan
# outputs with inverter pairs that the stitching cannot follow.
global_placement -density 0.6

# SCAN CHAINS
# The spine's flip-flops join chains 12 to 15 by their places, and the
# placement then settles around the new chain wires.
set scan_level top
source [file dirname [info script]]/../scan/stitch.tcl
global_placement -incremental -timing_driven -density 0.6

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
pass placement "check_placement found no fault"
check_supplies 0

# TIMING
# Slow corner with ideal clocks, since the tree comes later.
set reports $::env(LEVEL_DIR)
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 3 > $reports/place.setup.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/place.hold.rpt

with_output_to_variable area { report_design_area }
set summary [join [list \
    [format "setup_wns_ns %.3f" [worst_slack -max -corner slow]] \
    [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]] \
    [format "hold_wns_ns %.3f" [worst_slack -min -corner slow]] \
    [format "hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]] \
    [format "hold_tns_fast_ns %.3f" [total_negative_slack -min -corner fast]] \
    "area [string trim $area]"] \n]
puts $summary
set file [open $reports/place.rpt w]
puts $file $summary
close $file

save_stage place
