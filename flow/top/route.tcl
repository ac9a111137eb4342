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
# runs down the channel between the lanes, on its vertical layers.

# Channel resets
# ring_rst_n and trst_n run 1.1 mm down the channel from the constraints'
# buf_4, with no cell on the way. The router's noise figure for them follows
# the net's whole capacitance, to signals and supplies alike, so shields
# would raise it. Each reset instead runs alone on Metal4, where it extracts
# lowest of the vertical layers, straight from its pin to the arm. Blockages
# 5 um wide leave only the Metal4 track of its pin free, from 0.5 um past the
# pin on Metal2, Metal4 and TopMetal1 and from 3 um on Metal3 and Metal5, so
# that other pins next to it can still step aside. Its receiver is a kept
# buf_16, which lowers the figure further, and stands in the arm's nearest
# row with its input in line with the pin.
set channel_resets {ring_rst_n trst_n}
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set arm_bottom [$die yMin]
set arm_top [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $centre_y} {
        set arm_bottom [expr {max($arm_bottom, [$box yMax])}]
    } else {
        set arm_top [expr {min($arm_top, [$box yMin])}]
    }
}
set pin_clearance [ord::microns_to_dbu 0.5]
set crossing_clearance [ord::microns_to_dbu 3]
set inner [ord::microns_to_dbu 0.38]
set outer [ord::microns_to_dbu 2.5]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set reset_blockages {}
set resets_first [expr {[info exists ::env(RESETS_FIRST)] && $::env(RESETS_FIRST) ne ""}]
foreach name $channel_resets {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] < $centre_y} {
        set y0 [expr {[$box yMax] + $pin_clearance}]
        set y1 $arm_bottom
    } else {
        set y0 $arm_top
        set y1 [expr {[$box yMin] - $pin_clearance}]
    }

    foreach {x0 x1} [list [expr {$x - $outer}] [expr {$x - $inner}] [expr {$x + $inner}] [expr {$x + $outer}]] {
        lappend reset_blockages [odb::dbObstruction_create $block $metal4 $x0 $y0 $x1 $y1]
    }
    foreach layer {Metal2 TopMetal1} {
        lappend reset_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x - $outer}] $y0 [expr {$x + $outer}] $y1]
    }
    foreach layer {Metal3 Metal5} {
        lappend reset_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x - $outer}] [expr {$y0 + $crossing_clearance}] [expr {$x + $outer}] [expr {$y1 - $crossing_clearance}]]
    }

    # With RESETS_FIRST given, a reset with several receivers gets one in
    # front of them, which the loop below then places.
    set loads [lsearch -all -inline -not [lmap iterm [[$block findNet $name] getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {$resets_first && [llength $loads] > 1} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] reset_receiver_$name]
        lassign [[lindex $loads 0] getInst] first
        $inst setLocation {*}[$first getLocation]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_received]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect [$block findNet $name]
        [$inst findITerm X] connect $output
    }
    foreach load [[$block findNet $name] getITerms] {
        set receiver [$load getInst]
        replace_cell [$receiver getName] sg13g2_buf_16
        set height [[$receiver getMaster] getHeight]
        $receiver setLocation $x [expr {$y0 < $centre_y ? $y1 : $y0 - $height}]
        set pin [$load getBBox]
        $receiver setLocation [expr {2 * $x - ([$pin xMin] + [$pin xMax]) / 2}] [lindex [$receiver getLocation] 1]
        set_dont_touch [$receiver getName]

        # With RESETS_FIRST given, the receiver stands on the site nearest in
        # line with the pin and is fixed there, since a receiver moved aside
        # by legalization makes the router leave the cleared track.
        if {$resets_first} {
            set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
            set core_x [[$block getCoreArea] xMin]
            lassign [$receiver getLocation] rx ry
            set best ""
            foreach row [$block getRows] {
                set row_y [lindex [$row getOrigin] 1]
                if {$row_y < $arm_bottom || $row_y + $height > $arm_top} continue
                if {$best eq "" || abs($row_y - $ry) < abs([lindex [$best getOrigin] 1] - $ry)} {
                    set best $row
                }
            }
            $receiver setOrient [$best getOrient]
            $receiver setLocation $rx [lindex [$best getOrigin] 1]
            set pin [$load getBBox]
            set rx [expr {$rx + $x - ([$pin xMin] + [$pin xMax]) / 2}]
            $receiver setLocation [expr {$core_x + round(double($rx - $core_x) / $site_width) * $site_width}] \
                [lindex [$best getOrigin] 1]
            $receiver setPlacementStatus LOCKED
            set_dont_touch [$load getNet]
        }
        puts "RESET $name at x [ord::dbu_to_microns $x] um, received by [$receiver getName] (sg13g2_buf_16, kept)"
    }
}
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# LANE PIN ENTRY
# The lane's abstract holds each Metal2 pin's own wire inside the lane as an
# obstruction that starts 0.32 um from the edge, in the pin's column. A wire
# that meets the pin sideways inside the outline then lies beside that
# obstruction, closer than Metal2 spacing, which the router did not undo (a
# jog onto res_valid of u_lane1). Along each lane's pin edge, from 0.06 to
# 1 um inside the outline, Metal2 is blocked but for each pin's column and
# the 0.25 um that spacing next to a long edge asks for, so that the router
# enters every pin straight. The blockages serve the router alone.
set entry_blockages {}
set entry_band_inner [ord::microns_to_dbu 0.06]
set entry_band_outer [ord::microns_to_dbu 1.0]
set entry_margin [ord::microns_to_dbu 0.25]
set metal2 [[ord::get_db_tech] findLayer Metal2]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trk_lane"} continue
    set outline [$inst getBBox]
    set columns {}
    set bottom 0
    set top 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal2"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $rect
                lappend columns [list [expr {[$rect xMin] - $entry_margin}] [expr {[$rect xMax] + $entry_margin}]]
                if {[$rect yMin] == [$outline yMin]} { incr bottom } elseif {[$rect yMax] == [$outline yMax]} { incr top }
            }
        }
    }
    if {($bottom > 0) == ($top > 0) || $bottom + $top != [llength $columns]} {
        fail "lane pin entry: [$inst getName] has Metal2 pins on $bottom bottom and $top top edge places of [llength $columns]"
    }
    if {$bottom} {
        set y0 [expr {[$outline yMin] + $entry_band_inner}]
        set y1 [expr {[$outline yMin] + $entry_band_outer}]
    } else {
        set y0 [expr {[$outline yMax] - $entry_band_outer}]
        set y1 [expr {[$outline yMax] - $entry_band_inner}]
    }
    set x [$outline xMin]
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column left right
        if {$left > $x} {
            lappend entry_blockages [odb::dbObstruction_create $block $metal2 $x $y0 $left $y1]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$outline xMax]} {
        lappend entry_blockages [odb::dbObstruction_create $block $metal2 $x $y0 [$outline xMax] $y1]
    }
    puts "LANE PIN ENTRY [$inst getName]: [llength $columns] Metal2 pins on its [expr {$bottom ? "bottom" : "top"}] edge"
}

# RESETS FIRST
# A grade may give RESETS_FIRST, which routes the two resets alone before any
# other net. Another net's pin can stand on a reset's cleared track at the
# channel's end (ring_in_data[2] on Metal4 over the Metal2 pin of ring_rst_n),
# and that net then takes the track and pushes the reset aside. Routed first,
# each reset is then held: its net is special and its wires are blockages,
# until every other net is routed.
set held_resets {}
if {$resets_first} {
    set others {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getName] ni $channel_resets} {
            $net setSpecial
            lappend others $net
        }
    }
    global_route
    set_thread_count $::env(ROUTER_THREADS)
    detailed_route -output_drc $reports/route_resets.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    set_thread_count $::env(THREADS)
    foreach net $others {
        $net clearSpecial
    }
    foreach name $channel_resets {
        set net [$block findNet $name]
        set walk [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $walk begin [$net getWire]
        set layers {}
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                    lappend reset_blockages [odb::dbObstruction_create $block [$box getTechLayer] \
                        [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                }
            } else {
                lappend reset_blockages [odb::dbObstruction_create $block [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                dict incr layers [[$shape getTechLayer] getName] [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            }
        }
        $net setSpecial
        lappend held_resets $net
        puts "RESET $name routed first: [join [lmap {layer length} $layers {format "%s %.1f um" $layer [ord::dbu_to_microns $length]}] {, }]"
    }
}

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
repair_timing -setup {*}[setup_margin]
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set repaired_summary [timing_lines repaired_]
puts [join $repaired_summary \n]

# ANTENNAS
# The count on global routes leaves out what bridges can cure. The detailed
# router then repairs the rest, with bridges and sg13g2_antennanp diodes.
# Boundary diodes (flow/diodes.tcl) beside the cells that the lanes' outputs
# drive come first; the lanes carry their own at their pins.
source [file dirname [info script]]/../diodes.tcl
global_route -start_incremental
set boundary_diodes [insert_boundary_diodes [boundary_diode_targets {block_output_loads}]]
global_route -end_incremental
estimate_parasitics -global_routing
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

# A reset routed first overlaps its own blockages, which the router lists as
# shorts with an obstruction. Those are left out until the final check, which
# runs after the blockages are gone.
if {$resets_first} {
    proc router_violations {} {
        set report [open $::reports/route.drc.rpt]
        set text [read $report]
        close $report
        set count [llength [regexp -all -inline {violation type:} $text]]
        set held 0
        foreach name $::channel_resets {
            incr held [llength [regexp -all -inline "violation type: Short\\s+srcs: net:$name obstruction:\\s" $text]]
        }
        return [expr {$count - $held}]
    }
}
# The router's own repair takes one more pass at violations left over.
if {[router_violations]} {
    puts "ROUTE [router_violations] violations left, the router runs once more"
    set_thread_count $::env(ROUTER_THREADS)
    detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    set_thread_count $::env(THREADS)
}
if {[router_violations]} {
    fail "detailed route: [router_violations] violations left, see $reports/route.drc.rpt"
}

# HOLD ON EXTRACTED WIRES
# The long wires from the ring, TAP and pixel pins come out faster extracted
# than estimated, which took up to 0.15 ns off the hold slack of input ports.
# One round of hold repair on the extracted wires follows, and the router then
# mends the nets that it touched. A grade that gives SETUP_MARGIN repairs
# setup there first.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/route.spef
read_spef $reports/route.spef
set extracted_summary [timing_lines extracted_]
puts [join $extracted_summary \n]
global_route -start_incremental
if {[llength [setup_margin]]} {
    repair_timing -setup {*}[setup_margin]
}
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
set_thread_count $::env(ROUTER_THREADS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set_thread_count $::env(THREADS)

audit_boundary_diodes $boundary_diodes $::boundary_diode_reach

# The resets' and the pin entries' blockages served the router alone.
foreach blockage [concat $reset_blockages $entry_blockages] {
    odb::dbObstruction_destroy $blockage
}
foreach net $held_resets {
    $net clearSpecial
}

# FILL
# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b).
# Every row of the arm is filled, so that the block goes to the chip whole.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    }
}
puts "FILL $fill_count fill cells"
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
    "fill_cells $fill_count" \
    "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/route.rpt w]
puts $file $summary
close $file

save_stage route
