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
read_sdc [need constraints/trk_top_$mode.sdc]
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
puts "FLAT $mode: pass"
