source [file dirname [info script]]/../flow/common.tcl

# How far each SRAM's clock lead could move on the routed lane. A larger lead
# gives the read path and the macro's input hold more time and takes the same
# from the register paths into the macro. Each path's slack moves one for one
# with the lead at its corner, so the slacks bound the window.
set reports $::env(LEVEL_DIR)
set output $::env(LEAD_WINDOW_REPORT)

load_stage final
read_libraries
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $reports/final_$corner.spef
}

proc worst {args} {
    with_output_to_variable text {report_checks {*}$args -digits 3 -fields {}}
    if {![regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack]} {
        fail "lead window: no path for report_checks $args"
    }
    return $slack
}

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "lead window: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set report [open $output w]
puts $report [format "%-5s %8s %8s %8s %8s %8s %8s %8s" macro lead_slow lead_fast read_slk input_slk hold_slk min_lead max_lead]
set lowest 0.0
set highest 100.0
set faults {}
foreach name {u_w0 u_w1 u_w2 u_t u_p} {
    set macro $name.u_macro
    set inputs {}
    foreach pin [get_pins $macro/A_*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "A_CLK"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins $macro/A_DOUT*]
    set leads {}
    foreach corner {slow fast} {
        dict set leads $corner [expr {[mean_clock_arrival clk $corner] - [clock_arrival $macro/A_CLK $corner]}]
    }
    set read [worst -corner slow -path_delay max -through $outputs]
    set input [worst -corner slow -path_delay max -to $inputs]
    set hold [worst -corner fast -path_delay min -to $inputs]

    # The fast corner's lead is a fixed share of the slow one's, so the hold
    # slack scales back to the slow corner by that share.
    set share [expr {[dict get $leads fast] / [dict get $leads slow]}]
    set minimum [expr {max([dict get $leads slow] - $read, [dict get $leads slow] - $hold / $share)}]
    set maximum [expr {[dict get $leads slow] + $input}]
    set lead [dict get $leads slow]
    if {$lead < $::sram_lead_min || $lead > $::sram_lead_max} {
        lappend faults [format "%s lead %.3f ns outside %s to %s ns" $name $lead $::sram_lead_min $::sram_lead_max]
    }
    if {$lead < $minimum || $lead > $maximum} {
        lappend faults [format "%s lead %.3f ns outside its paths' bounds %.3f to %.3f ns" $name $lead $minimum $maximum]
    }
    set lowest [expr {max($lowest, $minimum)}]
    set highest [expr {min($highest, $maximum)}]
    puts $report [format "%-5s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name [dict get $leads slow] [dict get $leads fast] \
        $read $input $hold $minimum $maximum]
}
puts $report [format "window at the slow corner: every lead from %.3f to %.3f ns keeps every SRAM path's slack" $lowest $highest]
close $report
puts [read [open $output]]
if {[llength $faults]} {
    fail "lead window: [join $faults {, }]"
}
pass sram_lead_window "every SRAM lead within $::sram_lead_min to $::sram_lead_max ns at the slow corner and within its paths' bounds"
