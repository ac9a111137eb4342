source [file dirname [info script]]/../common.tcl

load_stage pdn
read_libraries
set_wire_values
read_constraints $::env(LEVEL_SDC)

# Metal1 holds the rails and the cells' pins, so global routes start on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ENDPOINTS
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $messages
if {[regexp -line {^.*(Warning|WARNING).*$} $messages]} {
    fail "constraints: unconstrained endpoints or unclocked registers"
}
pass endpoints "every endpoint constrained, every register clocked"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# The segment that each top chain threads through the lane was sized at the
# first synthesis from L = 2682 lane and T = 1510 top scan flops:
# (4 L - 3 T) / 16 = 387.
set scan_level lane
set scan_segment 387
source [file dirname [info script]]/../scan/stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}
pass placement "check_placement found no fault"
check_supplies 0

# TIMING
# Slow corner with ideal clocks, since the tree comes later.
set reports $::env(LEVEL_DIR)
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $reports/place.setup.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/place.hold.rpt
report_logic_depth_histogram -exclude_buffers -exclude_inverters > $reports/place.depth.rpt

# Ten worst endpoints, with the cells between launch and capture
set table [open $reports/place.paths.rpt w]
puts $table [format "%8s %5s  %s" slack cells "startpoint -> endpoint"]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -sort_by_slack]
foreach path [lrange $paths 0 9] {
    set start [get_full_name [get_property $path startpoint]]
    set cells [expr {[string first / $start] >= 0 ? -1 : 0}]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
            incr cells
        }
    }
    puts $table [format "%8.3f %5d  %s -> %s" [get_property $path slack] $cells $start \
        [get_full_name [get_property $path endpoint]]]
}
close $table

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

# VIEWS
write_abstract_lef -bloat_occupied_layers $reports/trk_lane.lef
save_stage place
