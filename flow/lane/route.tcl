source [file dirname [info script]]/../common.tcl

load_stage cts
read_libraries
set_wire_values

# The kit's flow setup gives the vias a tenth of the technology LEF's
# resistance. Sign-off extracts with the LEF's, so the estimates take it too.
foreach {layer ohms} $::env(CUT_OHMS) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)

# Signals and clocks stay on Metal2 to Metal5, below the TopMetal1 supply.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PIN CLEARANCE
# A port pin that lands on a supply via stack, where a TopMetal1 strap meets
# the rail along the die edge, shorts or crowds it, and neither can be routed
# round. Such a pin moves along its edge, one pin track at a time and at most
# three, to the nearest place clear of supply shapes and other pins.
set die [$block getDieArea]
set pin_step [expr {round($track_pitch_x * [$block getDbUnitsPerMicron])}]

proc overlaps {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

proc layer_obstacles {layer skip} {
    set found {}
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                } elseif {[$box getTechLayer] ne $layer} {
                    continue
                }
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        if {$bterm eq $skip} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $found
}

proc is_clear {rect obstacles gap} {
    foreach obstacle $obstacles {
        if {[overlaps $rect $obstacle $gap]} {
            return 0
        }
    }
    return 1
}

set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set gap [$layer getSpacing]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set obstacles [layer_obstacles $layer $bterm]
            if {[is_clear $rect $obstacles $gap]} continue
            set along_x [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
            set placed 0
            foreach shift {1 -1 2 -2 3 -3} {
                set dx [expr {$along_x ? $shift * $pin_step : 0}]
                set dy [expr {$along_x ? 0 : $shift * $pin_step}]
                lassign $rect x0 y0 x1 y1
                set candidate [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
                if {[is_clear $candidate $obstacles $gap]} {
                    odb::dbBox_destroy $box
                    odb::dbBox_create $bpin $layer {*}$candidate
                    lappend moved "[$bterm getName] by [expr {$shift * $track_pitch_x}] um"
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                fail "pins: [$bterm getName] on [$layer getName] clears no supply shape within three tracks"
            }
        }
    }
}
pass pins "[llength $moved] pins moved off supply shapes ([join $moved {, }])"

# PIN VIAS
# A grade may give LANE_PIN_VIAS. Each Metal2 or Metal4 pin then gets a 0.5 um
# blockage of its own layer just inside it, so that the lane's wire leaves the
# pin through a via within it. A wire that runs on up the pin's layer shows in
# the abstract as an obstruction over the pin, which the top's router keeps
# its own wire from.
set pin_blockages {}
if {[info exists ::env(LANE_PIN_VIAS)] && $::env(LANE_PIN_VIAS) ne ""} {
    set reach [ord::microns_to_dbu 0.5]
    set side [ord::microns_to_dbu 0.1]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK RESET}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] ni {Metal2 Metal4} || [$box yMin] != [$die yMin]} continue
                lappend pin_blockages [odb::dbObstruction_create $block $layer \
                    [expr {[$box xMin] - $side}] [$box yMax] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    puts "PINS [llength $pin_blockages] Metal2 and Metal4 pins left through a via"
}

# OBSERVE TAPS AT THE MACRO PINS
# A grade may give LANE_PIN_TAPS. Synthesized with the rest, an observe tree
# takes its input from the net that the RTL names, ahead of the buffers and
# inverters that placement and repair put before the macro pin. Each tree
# input moves to a tap of its own pin, beside the pin's driver, so that the
# tree also sees those buffers while the pin's net stays short. The repairs
# below then keep off the pins' nets and the taps, which they would otherwise
# split or remove.
source [file dirname [info script]]/observe_taps.tcl
set pin_taps [expr {[info exists ::env(LANE_PIN_TAPS)] && $::env(LANE_PIN_TAPS) ne ""}]
if {$pin_taps} {
    lassign [place_observe_taps] tap_count moved removed
    foreach wrapper $observe_wrappers {
        foreach iterm [[$block findInst $wrapper.u_macro] getITerms] {
            if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    set_dont_touch [get_cells observe_tap_*]
    puts "TAPS $tap_count taps at the macro pins, $moved tree inputs moved to them, $removed repeaters left without a load removed"
}

# GLOBAL ROUTE
# Metal2 and Metal3 keep 30% of their tracks for the detailed router's pin
# access. Metal4 and Metal5 keep only 5%, since they reach no cell pins and
# carry the long buses through the central gap and along the bands.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
if {[catch {global_route -congestion_report_file $reports/route.congestion.rpt -verbose} message]} {
    fail "global route: $message (see $reports/route.congestion.rpt)"
}

# Edges over the adjusted capacity that still have free tracks pass the
# router, and are counted from its report.
set overflow_edges 0
set overflow_tracks 0
set report [open $reports/route.congestion.rpt]
foreach {line count} [regexp -all -inline {congestion:(\d+)} [read $report]] {
    incr overflow_edges
    incr overflow_tracks $count
}
close $report
pass global_route "$overflow_tracks tracks over the adjusted capacity on $overflow_edges edges, accepted by the router"

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $reports/route.global.setup.rpt
set global_summary [list \
    "global_overflow_tracks $overflow_tracks on $overflow_edges edges" \
    [format "global_setup_wns_ns %.3f" [worst_slack -max -corner slow]] \
    [format "global_hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]]]
puts [join $global_summary \n]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup {*}[setup_margin]
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lappend global_summary \
    [format "repaired_setup_wns_ns %.3f" [worst_slack -max -corner slow]] \
    [format "repaired_hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]]

# SRAM CLOCK LEAD
# Repair since the clock tree stage moves a chain's lead by up to 0.1 ns, half
# the window. Each chain is sized again on the repaired global routes: all its
# repeaters take one drive, the first few the next larger one, and the mix
# that comes nearest to the middle of the window at the slow corner is kept.
set chain_drives {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "clock: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc size_chain {name drives} {
    set stage 0
    foreach drive $drives {
        set inst [$::block findInst sram_repeater_${name}_$stage]
        if {[[$inst getMaster] getName] ne $drive} {
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $drive]
            $inst setDoNotTouch 1
        }
        incr stage
    }
    expr {[mean_clock_arrival clk slow] - [clock_arrival $name.u_macro/A_CLK slow]}
}

# The mix of drives nearest to the aim, each trial timed on the wires as they are
proc best_drives {name stages} {
    set best {}
    foreach drive [lrange $::chain_drives 0 end-1] larger [lrange $::chain_drives 1 end] {
        for {set first 0} {$first <= $stages} {incr first} {
            set drives [concat [lrepeat $first $larger] [lrepeat [expr {$stages - $first}] $drive]]
            set lead [size_chain $name $drives]
            if {![llength $best] || abs($lead - $::sram_lead_aim) < [lindex $best 0]} {
                set best [list [expr {abs($lead - $::sram_lead_aim)}] $drives $lead]
            }
        }
    }
    lrange $best 1 2
}

proc chain_stages {name} {
    set stages 0
    while {[$::block findInst sram_repeater_${name}_$stages] ne "NULL"} {
        incr stages
    }
    return $stages
}

set chain_names {u_w0 u_w1 u_w2 u_t u_p}
global_route -start_incremental
estimate_parasitics -global_routing
foreach name $chain_names {
    lassign [best_drives $name [chain_stages $name]] drives lead
    size_chain $name $drives
    puts [format "SRAM %-4s %s, lead %.3f ns on repaired global routes" $name $drives $lead]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# Boundary diodes (flow/diodes.tcl) at the lane's pins, at the SRAM inputs and
# beside the cells that the SRAM outputs drive, then the router's repair of
# what its own check finds.
source [file dirname [info script]]/../diodes.tcl
global_route -start_incremental
set boundary_diodes [insert_boundary_diodes [boundary_diode_targets {ports block_inputs block_output_loads}]]
global_route -end_incremental
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin 10
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# DETAILED ROUTE
set_thread_count $::env(ROUTER_THREADS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set_thread_count $::env(THREADS)

# SRAM CLOCK LEAD ON EXTRACTED WIRES
# The routed chains came out up to 0.13 ns short of their lead on global
# routes, which is more than half the window. Each chain is sized once more on
# the extracted wires, with the corners' capacitance 12% up and down, hold is
# repaired again on them, and the nets that the changes touch are routed again.
proc extracted_leads {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::reports/route_leads.spef
    set source [open $::reports/route_leads.spef]
    set text [read $source]
    close $source
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set target [open $::reports/route_leads_$corner.spef w]
        puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $target
        read_spef -corner $corner $::reports/route_leads_$corner.spef
    }
    set leads {}
    foreach name $::chain_names {
        dict set leads $name [expr {[mean_clock_arrival clk slow] - [clock_arrival $name.u_macro/A_CLK slow]}]
    }
    return $leads
}

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set leads [extracted_leads]
set touched {}
foreach name $chain_names {
    set before [dict get $leads $name]
    set old_drives {}
    for {set stage 0} {$stage < [chain_stages $name]} {incr stage} {
        lappend old_drives [[[$block findInst sram_repeater_${name}_$stage] getMaster] getName]
    }
    lassign [best_drives $name [chain_stages $name]] drives lead
    size_chain $name $drives
    puts [format "SRAM %-4s %.3f ns extracted, %s gives %.3f ns" $name $before $drives $lead]
    if {$drives ne $old_drives} {
        lappend touched $name
    }
}
if {[llength $touched]} {
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set moved [expr {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]}]
        if {$moved || [string match sram_repeater_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_thread_count $::env(ROUTER_THREADS)
    detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    set_thread_count $::env(THREADS)
    puts "SRAM chains [join $touched {, }] sized again, [dict size $nets] nets routed again"
}

# SETUP ECO ON EXTRACTED WIRES
# A grade that gives SETUP_MARGIN repairs setup once more on the routed lane,
# on wires extracted as above, by sizing and buffering; hold is repaired after
# it, and the nets of every cell that changed are routed again.
if {[llength [setup_margin]]} {
    set leads [extracted_leads]
    set before_slack [worst_slack -max -corner slow]
    set locations [dict create]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup {*}[setup_margin]
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]
            || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_thread_count $::env(ROUTER_THREADS)
    detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    set_thread_count $::env(THREADS)
    puts [format "ECO setup %.3f ns on extracted wires before, %d nets routed again" $before_slack [dict size $nets]]
}

# The check reads the layout from the pins, after every repair above.
if {$pin_taps} {
    lassign [check_observe_taps] pins faults
    foreach fault $faults {
        puts "OBSERVE TAP FAULT: [join $fault {: }]"
    }
    if {[llength $faults]} {
        fail "observe taps: [llength $faults] faults on $pins macro pins"
    }
    pass observe_taps "each of $pins macro pins feeds its own parity flip-flop through its tap and no other"
}

audit_boundary_diodes $boundary_diodes $::boundary_diode_reach

foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
}

# FILL
# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}
check_supplies 0

# CHECKS
# The router's checker runs again on the filled rows.
detailed_route -check_only -output_drc $reports/route.drc.rpt
set report [open $reports/route.drc.rpt]
set drc_count [llength [regexp -all -inline {violation type:} [read $report]]]
close $report
set antenna_count [check_antennas -report_file $reports/route.antenna.rpt]

with_output_to_variable area { report_design_area }
set summary [join [concat $global_summary [list \
    "router_violations $drc_count" \
    "antenna_violations $antenna_count" \
    "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/route.rpt w]
puts $file $summary
close $file

save_stage route
