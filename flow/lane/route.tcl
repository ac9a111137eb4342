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
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lappend global_summary \
    [format "repaired_setup_wns_ns %.3f" [worst_slack -max -corner slow]] \
    [format "repaired_hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]]

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# DETAILED ROUTE
set_thread_count $::env(ROUTER_THREADS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set_thread_count $::env(THREADS)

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
