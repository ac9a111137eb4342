source [file dirname [info script]]/../common.tcl

load_stage cts
read_libraries
foreach {corner lib} [list slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)] {
    read_liberty -corner $corner $lib
}
set_wire_values

# The lane views note at the first timed update that four BIST inputs switch
# as one (STA-3792). A first reading with ideal port budgets takes that
# update, so that the reading on the built tree stays free of warnings.
read_constraints $::env(LEVEL_SDC)
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LEVEL_DIR)

# MODES
# As in the clock tree stage, capture and shift join the functional mode with
# scenes of their own, and the functional scenes keep the corner names.
proc read_mode {mode sdc} {
    with_output_to_variable messages { read_sdc -mode $mode $sdc }
    set faults [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $messages]
    set faults [lsearch -all -inline -not -regexp $faults {STA-(3451|3373|1556|3792)}]
    if {[llength $faults]} {
        puts $messages
        fail "constraints: [llength $faults] warnings while reading $sdc for mode $mode"
    }
}

set modes {func capture shift}
read_mode func $::env(LEVEL_SDC)
foreach mode [lrange $modes 1 end] {
    read_mode $mode [string map [list _func.sdc _$mode.sdc] $::env(LEVEL_SDC)]
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIBS_SLOW) $::env(LANE_LIB)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(LIBS_FAST) $::env(LANE_LIB_FAST)]
}
foreach mode [lreverse $modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

proc timing_lines {prefix} {
    set lines {}
    foreach mode $::modes {
        foreach corner $::corners {
            set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
            lappend lines [format "%s%s_%s setup_wns_ns %.3f tns %.3f hold_wns_ns %.3f tns %.3f" $prefix $mode $corner \
                [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
                [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
        }
    }
    return $lines
}

# Metal1 holds the rails and the cells' pins, and TopMetal2 the grid, so
# signals and clocks take Metal2 to TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# LANE ANTENNA AREAS
# The lane's abstract gives every signal pin the gate and diffusion areas of
# its net inside the lane, so that repair and check_antennas count the lanes'
# gates and drivers. A lane read without them stops the stage.
set lane_pins 0
set unannotated {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set gate {}
            if {[$mterm hasDefaultAntennaModel]} {
                set gate [[$mterm getDefaultAntennaModel] getGateArea]
            }
            if {![llength $gate] || ![llength [$mterm getDiffArea]]} {
                lappend unannotated [$master getName]/[$mterm getName]
            }
            incr lane_pins
        }
    }
}
if {!$lane_pins} {
    fail "lane antenna areas: no block master with signal pins"
}
if {[llength $unannotated]} {
    fail "lane antenna areas: [llength $unannotated] pins without gate or diffusion area, first [lindex $unannotated 0]"
}
pass lane_antenna_areas "$lane_pins signal pins of the blocks read with gate and diffusion areas"

# GLOBAL ROUTE
# The arm is sparse, but every wire between the ring or TAP pins and the arm
# runs down the 40 um channel between the lanes, on its vertical layers.
# Metal2 and Metal3 keep part of their tracks for the detailed router's pin
# access; the layers above reach no cell pins.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
if {[catch {global_route -congestion_report_file $reports/route.congestion.rpt -verbose} message]} {
    fail "global route: $message (see $reports/route.congestion.rpt)"
}

# Edges over the adjusted capacity that still have free tracks pass the
# router, and are counted from its report.
set overflow_edges 0
set overflow_tracks 0
if {[file exists $reports/route.congestion.rpt]} {
    set report [open $reports/route.congestion.rpt]
    foreach {line count} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr overflow_edges
        incr overflow_tracks $count
    }
    close $report
}
pass global_route "$overflow_tracks tracks over the adjusted capacity on $overflow_edges edges"

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $reports/route.global.setup.rpt
set global_summary [concat [list "global_overflow_tracks $overflow_tracks on $overflow_edges edges"] [timing_lines global_]]
puts [join $global_summary \n]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set repaired_summary [timing_lines repaired_]
puts [join $repaired_summary \n]

# ANTENNAS
# The count on global routes leaves out what bridges can cure. The detailed
# router then repairs the rest, with bridges and sg13g2_antennanp diodes.
set global_antennas [check_antennas -report_file $reports/route.global.antenna.rpt]
repair_antennas sg13g2_antennanp -ratio_margin 10
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# DETAILED ROUTE
set_thread_count $::env(ROUTER_THREADS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set_thread_count $::env(THREADS)

# The extraction below refuses shorts, so a route that does not close stops here.
proc router_violations {} {
    set report [open $::reports/route.drc.rpt]
    set count [llength [regexp -all -inline {violation type:} [read $report]]]
    close $report
    return $count
}
if {[router_violations]} {
    fail "detailed route: [router_violations] violations left, see $reports/route.drc.rpt"
}

# HOLD ON EXTRACTED WIRES
# The long wires from the ring, TAP and pixel pins come out faster extracted
# than estimated, which took up to 0.15 ns off the hold slack of input ports.
# One round of hold repair on the extracted wires follows, and the router then
# mends the nets that it touched.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/route.spef
read_spef $reports/route.spef
set extracted_summary [timing_lines extracted_]
puts [join $extracted_summary \n]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
set_thread_count $::env(ROUTER_THREADS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set_thread_count $::env(THREADS)

# FILL
# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b).
# The arm's rows are mostly empty, and leaving the widest empty stretches
# without fill keeps the decks' time to the logic's area. A row in N shares
# its n-well with the flipped row above it, so a stretch is left open only
# where both rows of the pair are empty for at least 20 um. The two wells
# then end at the same x at each end of it; rows opened alone left wells of
# neighbouring rows 0.48 um apart, under the 0.62 um of NW.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
set widest_gap [expr {round(20.0 * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] [expr {[[$inst getMaster] getName] in $fill_cells}] $inst]
}

# Runs of fill of at least the widest gap in one row, as {start end} pairs.
proc wide_runs {cells widest} {
    set runs {}
    set run {}
    foreach cell [concat [lsort -integer -index 0 $cells] {{0 0 0 {}}}] {
        lassign $cell x width is_fill
        if {$is_fill} {
            lappend run $cell
            continue
        }
        if {[llength $run]} {
            lassign [lindex $run 0] first
            lassign [lindex $run end] last last_width
            if {$last + $last_width - $first >= $widest} {
                lappend runs [list $first [expr {$last + $last_width}]]
            }
        }
        set run {}
    }
    return $runs
}

# The stretches that two sorted lists of runs share, of at least the widest gap.
proc shared_runs {ours theirs widest} {
    set shared {}
    foreach a $ours {
        lassign $a a0 a1
        foreach b $theirs {
            lassign $b b0 b1
            set lo [expr {max($a0, $b0)}]
            set hi [expr {min($a1, $b1)}]
            if {$hi - $lo >= $widest} {
                lappend shared [list $lo $hi]
            }
        }
    }
    return $shared
}

set runs [dict create]
dict for {y cells} $rows {
    dict set runs $y [wide_runs $cells $widest_gap]
}
set removed 0
set kept 0
dict for {y cells} $rows {
    # The partner row shares the well: above an N row, below a flipped one.
    set partner [expr {[dict get $row_orient $y] eq "R0" ? $y + $row_pitch : $y - $row_pitch}]
    if {[dict exists $row_orient $partner] && [dict get $row_orient $partner] ne [dict get $row_orient $y]} {
        set partner_runs {}
        if {[dict exists $runs $partner]} {
            set partner_runs [dict get $runs $partner]
        }
        set open [shared_runs [dict get $runs $y] $partner_runs $widest_gap]
    } else {
        set open [dict get $runs $y]
    }
    foreach cell $cells {
        lassign $cell x width is_fill inst
        if {!$is_fill} continue
        set inside 0
        foreach stretch $open {
            lassign $stretch lo hi
            if {$x >= $lo && $x + $width <= $hi} {
                set inside 1
                break
            }
        }
        if {$inside} {
            odb::dbInst_destroy $inst
            incr removed
        } else {
            incr kept
        }
    }
}
puts "FILL $kept fill cells kept beside the logic, $removed removed from stretches empty in both rows of a well"
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}
check_supplies 0

# CHECKS
# The router's checker runs again on the filled rows.
detailed_route -check_only -output_drc $reports/route.drc.rpt
set drc_count [router_violations]
set antenna_count [check_antennas -report_file $reports/route.antenna.rpt]
set antenna_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr antenna_diodes
    }
}

with_output_to_variable area { report_design_area }
set summary [join [concat $global_summary $repaired_summary $extracted_summary [list \
    "router_violations $drc_count" \
    "antenna_violations $antenna_count" \
    "antenna_global_violations $global_antennas" \
    "antenna_diodes $antenna_diodes" \
    "fill_cells $kept" \
    "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/route.rpt w]
puts $file $summary
close $file

save_stage route
