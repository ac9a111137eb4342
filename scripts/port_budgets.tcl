source [file dirname [info script]]/../flow/common.tcl

# The spine's share of each lane port's budget, read from the routed top at
# the slow corner through the lane's views, on paths launched and captured by
# clk. For an input it is the arrival at the lane pin after the lane's mean
# register clock, for an output the time the path needs after the pin up to
# its capture, both as the lane's constraints count them. A pin whose paths
# all cross to another clock is listed apart, since its bound is the
# crossing's.
set reports $::env(LEVEL_DIR)
set lane_mean $::env(LANE_MEAN_ARRIVAL)

load_stage final
foreach lib [concat $::env(LIBS_SLOW) $::env(LANE_LIB)] {
    read_liberty $lib
}
read_constraints $::env(LEVEL_SDC)
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set source [open $reports/final.spef]
set text [read $source]
close $source
set spef $reports/budgets_slow.spef
set target [open $spef w]
puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF"]
close $target
unset text
read_spef $spef

set period [get_property [get_clocks clk] period]
set uncertainty [expr {$::setup_uncertainty_share * $period}]

# PINS BY GROUP
proc port_group {name} {
    foreach pattern {pix_ res_ cfg_ sts_ bist_ scan_in scan_out rst_n} {
        if {[string match $pattern* $name]} {
            return [string trimright $pattern _]
        }
    }
    return ""
}

proc pin_time {pin} {
    with_output_to_variable text {
        report_checks -from [get_clocks clk] -through $pin -to [get_clocks clk] -path_delay max -digits 3 -fields {}
    }
    set ::last_report $text
    set slack ""
    set time ""
    foreach line [split $text \n] {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> at name] && $name eq $pin} {
            set time $at
        }
        if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    return [list $time $slack]
}

set worst [dict create]
set unread {}
set crossing {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set clock_pin [get_pins $lane/clk]
    set lane_clock [get_property $clock_pin arrival_max_rise]
    set mean [expr {$lane_clock + $lane_mean}]
    foreach pin [get_pins $lane/*] {
        set name [get_property $pin lib_pin_name]
        set group [port_group $name]
        if {$group eq ""} {
            continue
        }
        set direction [get_property $pin direction]
        lassign [pin_time [get_full_name $pin]] time slack
        if {$time eq "" && $slack eq "" && [string match "*No paths found*" $::last_report]} {
            lappend crossing [get_full_name $pin]
            continue
        }
        if {$time eq "" || $slack eq ""} {
            lappend unread [get_full_name $pin]
            continue
        }
        if {$direction eq "input"} {
            set share [expr {$time - $mean}]
            set key "$group in"
        } else {
            set share [expr {$period - $uncertainty - $slack - ($time - $mean)}]
            set key "$group out"
        }
        if {![dict exists $worst $key] || $share > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $share [get_full_name $pin]]
        }
    }
}

set report [open $reports/port_budgets.rpt w]
puts $report [format "period %.3f ns, setup uncertainty %.3f ns, lane mean register clock %.3f ns after its pin" \
    $period $uncertainty $lane_mean]
puts $report [format "%-10s %-4s %8s  %s" group dir spine_ns pin]
foreach key [lsort [dict keys $worst]] {
    lassign $key group direction
    lassign [dict get $worst $key] share pin
    puts $report [format "%-10s %-4s %8.3f  %s" $group $direction $share $pin]
}
puts $report "[llength $crossing] pins with paths only to or from other clocks: [join $crossing { }]"
close $report
puts [read [open $reports/port_budgets.rpt]]
if {[llength $unread]} {
    fail "budgets: no timed path through [llength $unread] lane pins, first [lindex $unread 0]"
}

# Each share must lie within the lane's budget for its group.
set over {}
foreach key [dict keys $worst] {
    if {![dict exists $::env(PORT_BUDGETS) $key]} {
        fail "budgets: no budget given for $key"
    }
    set share [lindex [dict get $worst $key] 0]
    set budget [dict get $::env(PORT_BUDGETS) $key]
    if {$share > $budget} {
        lappend over [format "%s %.3f ns over %.2f ns" $key $share $budget]
    }
}
if {[llength $over]} {
    fail "budgets: the spine takes more than the lane's budget: [join $over {, }]"
}
pass port_budgets "every spine share within the lane's budget for its group"
