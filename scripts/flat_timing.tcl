set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set corners {slow fast}
set mode $::env(FLAT_MODE)
set lane_run $::env(FLAT_LANE_RUN)
set top_run $::env(FLAT_TOP_RUN)
set reports $::env(FLAT_REPORTS)

proc fail {message} {
    puts "FLAT FAILED: $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "no $path"
    }
    return $path
}

# Sign-off names its extraction after the Liberty corner, such as slow_1p08V_125C.
proc corner_spef {run corner} {
    set found [glob -nocomplain $run/parasitics/${corner}_*.spef]
    if {[llength $found] != 1} {
        fail "[llength $found] $corner parasitics files in $run/parasitics"
    }
    return [lindex $found 0]
}

# LIBRARIES
# Cells and SRAMs only: the lanes come in as their routed netlists.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner [need $lib]
    }
}

# NETLISTS AND PARASITICS
read_verilog [need $lane_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design trk_top
foreach corner $corners {
    set lane_spef [corner_spef $lane_run $corner]
    foreach lane $lanes {
        read_spef -corner $corner -path $lane $lane_spef
    }
    read_spef -corner $corner [corner_spef $top_run $corner]
}

# CONSTRAINTS
# The top's constraints of the mode, on the built tree, so that port budgets
# count from the mean arrival of every register of the clock, the lanes'
# among them.
set ::clock_tree_built 1
read_sdc [need [string map [list _func.sdc _$mode.sdc] $::env(FLAT_SDC)]]
set_propagated_clock [all_clocks]

# SLACK
set failed {}
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "FLAT %-8s %-4s setup %7.3f ns  hold %7.3f ns" $mode $corner $setup $hold]
    report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -digits 3 \
        > $reports/flat_${mode}_${corner}.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 3 \
        > $reports/flat_${mode}_${corner}.hold.rpt
    foreach {check slack} [list setup $setup hold $hold] {
        if {$slack < 0} {
            lappend failed "$check at $corner by [format %.3f $slack] ns"
        }
    }
}
if {[llength $failed]} {
    fail "$mode misses [join $failed {, }]"
}

# SCAN ENABLE
# The shift mode holds scan_en at 1, so its tree is timed here. The tester moves
# scan_en only in a dead cycle, in which no clock pulses, so the change has the
# dead cycle from its edge to the next clock edge. Every scan flip-flop and
# clock gate takes it on its SCE pin.
if {$mode eq "shift"} {
    set dead_cycle [expr {[info exists ::env(FLAT_DEAD_CYCLE_NS)] ? $::env(FLAT_DEAD_CYCLE_NS) : 40.0}]
    unset_case_analysis [get_ports scan_en]
    set_input_delay [expr {40.0 - $dead_cycle}] -clock clk [get_ports scan_en]
    set enable_pins [get_pins -hierarchical */SCE]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -corner slow \
        -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1 -sort_by_slack]
    set reached 0
    foreach path $paths {
        if {[get_property [get_property $path endpoint] lib_pin_name] eq "SCE"} {
            incr reached
        }
    }
    if {$reached != [llength $enable_pins] || $reached == 0} {
        fail "scan_en reaches $reached of [llength $enable_pins] SCE pins"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [expr {[get_property $path arrival] - (40.0 - $dead_cycle)}]
    report_checks -from [get_ports scan_en] -corner slow -path_delay max -digits 3 \
        > $reports/flat_scan_enable.rpt
    puts [format "FLAT scan_en slow reaches %d SCE pins, latest %.3f ns after its change, slack %.3f ns in a %.1f ns dead cycle" \
        $reached $arrival $slack $dead_cycle]
    if {$slack < 0} {
        fail "scan_en misses a $dead_cycle ns dead cycle by [format %.3f $slack] ns"
    }
}
puts "FLAT $mode: pass"
