source [file dirname [info script]]/../flow/common.tcl

# Clock arrivals of the observe flip-flops against the registers around them,
# and the SRAM clock leads of the 1.0 lane and the ECO'd lane, on extracted
# wires.
set limit [expr {[info exists ::env(OBSERVE_CLOCK_LIMIT)] ? $::env(OBSERVE_CLOCK_LIMIT) : 0.1}]
set neighbours 8
set sram_lead_min 0.5
set sram_lead_max 0.7

read_db $::env(LEVEL_DIR)/final.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(LEVEL_DIR)/final_$corner.spef
}
set block [ord::get_db_block]

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "clock: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGISTERS
set observe {}
set others {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    if {[string match *.u_observe.parity_held* [$inst getName]]} {
        lappend observe $inst
    } else {
        lappend others [list $inst {*}[centre $inst]]
    }
}
if {[llength $observe] != 19} {
    fail "clock: [llength $observe] observe flip-flops, not 19"
}

# ARRIVALS
set lines [list [format "%-42s %-34s %8s %10s %7s" flip-flop leaf arrival neighbours offset]]
set missed {}
set worst 0.0
foreach flop $observe {
    lassign [centre $flop] x y
    set nearest [lrange [lsort -integer -index 0 [lmap item $others {
        list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 0]
    }]] 0 [expr {$neighbours - 1}]]
    foreach corner $corners {
        set sum 0.0
        foreach item $nearest {
            set sum [expr {$sum + [clock_arrival [[lindex $item 1] getName]/CLK $corner]}]
        }
        set mean [expr {$sum / $neighbours}]
        set arrival [clock_arrival [$flop getName]/CLK $corner]
        set offset [expr {$arrival - $mean}]
        if {$corner eq "slow"} {
            lappend lines [format "%-42s %-34s %8.3f %10.3f %+7.3f" [$flop getName] \
                [[[$flop findITerm CLK] getNet] getName] $arrival $mean $offset]
        }
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) > $limit} {
            lappend missed [format "%s %+.3f ns at the %s corner" [$flop getName] $offset $corner]
        }
    }
}

# SRAM CLOCK LEADS
# The 1.0 figures come from the 1.0 lane's final report.
set before [dict create]
set source [open $::env(OBSERVE_START_REPORT)]
foreach {line name corner value} [regexp -all -inline -line {^sram_lead_(\S+)_(slow|fast)_ns ([-0-9.]+)$} [read $source]] {
    dict set before $name,$corner $value
}
close $source
lappend lines "" [format "%-6s %-6s %8s %8s %8s" sram corner "1.0" "1.1" change]
set off_window {}
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    foreach name {u_w0 u_w1 u_w2 u_t u_p} {
        if {![dict exists $before $name,$corner]} {
            fail "clock: no 1.0 lead of $name at the $corner corner in $::env(OBSERVE_START_REPORT)"
        }
        set lead [expr {$mean - [clock_arrival $name.u_macro/A_CLK $corner]}]
        set old [dict get $before $name,$corner]
        lappend lines [format "%-6s %-6s %8.3f %8.3f %+8.3f" $name $corner $old $lead [expr {$lead - $old}]]
        if {$corner eq "slow" && ($lead < $sram_lead_min || $lead > $sram_lead_max)} {
            lappend off_window [format "%s %.3f ns" $name $lead]
        }
    }
}

set file [open $::env(OBSERVE_CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $missed]} {
    fail "clock: [llength $missed] observe flip-flops arrive over $limit ns off their $neighbours nearest registers: [join $missed {, }]"
}
if {[llength $off_window]} {
    fail "clock: SRAM lead outside $sram_lead_min to $sram_lead_max ns at the slow corner: [join $off_window {, }]"
}
pass observe_clock [format "19 observe flip-flops within %.3f ns of their %d nearest registers (limit %s ns), every SRAM lead in its window" \
    $worst $neighbours $limit]
