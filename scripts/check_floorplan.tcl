# TARGETS
# Utilization counts cells and macros over the core, without fill and decap.
set utilization_target 53.0
set utilization_tolerance 2.0
set aspect_target 1.6
set aspect_tolerance 0.02
set channel_limit 40.0
# The lanes stand one track in from the east or west edge and two from the
# north or south edge, since their n-well and edge rails reach past their
# outlines.
set lane_inset_x 0.48
set lane_inset_y 0.84
set lane_corners {
    u_lane0 {R0   west north}
    u_lane1 {MY   east north}
    u_lane2 {MX   west south}
    u_lane3 {R180 east south}
}
set top_pin_sides {
    west  {clk rst_n pix_*}
    east  {trk_*}
    north {ring_*}
    south {tck tms tdi tdo tdo_en trst_n bsr_* scan_*}
}
set layers {
    lane {signal Metal5 supply TopMetal1}
    top  {signal TopMetal1 supply TopMetal2}
}
set chain_count {lane 4 top 16}
set chain_excess 0.05
set unscanned {top {u_tap.u_control.*} lane {}}
set scan_data_pin SCD

set root [file normalize [file dirname [info script]]/..]
set failures 0

proc judge {check ok message} {
    if {$ok} {
        puts "FLOORPLAN $check: pass, $message"
    } else {
        puts "FLOORPLAN $check: FAIL, $message"
        incr ::failures
    }
}

# The first few names of a list, for a message.
proc listed {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? { ...} : {}}]"
}

proc microns {dbu} {
    return [expr {double($dbu) / $::dbu}]
}

proc is_filler {master} {
    return [expr {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc setting {file pattern} {
    set path $::root/$file
    if {![file exists $path]} {
        error "settings file $file is missing"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line -- $pattern $text -> value]} {
        error "no line in $file matches {$pattern}"
    }
    return $value
}

proc routing_setting {file key} {
    return [setting $file "^\\\[routing\\\](?:\\n(?!\\\[).*)*?\\n$key = \"(\\S+)\""]
}

# Edge of a box within a frame: the side that it touches, or "inside".
proc edge_of {box frame} {
    set sides {}
    if {[$box xMin] <= [$frame xMin]} { lappend sides west }
    if {[$box xMax] >= [$frame xMax]} { lappend sides east }
    if {[$box yMin] <= [$frame yMin]} { lappend sides south }
    if {[$box yMax] >= [$frame yMax]} { lappend sides north }
    if {![llength $sides]} {
        return inside
    }
    return [join $sides -]
}

# SCAN CHAINS
# A chain runs from a scan_in port through SCD pins, buffers, inverters,
# lockup latches and lane scan ports to a scan_out port. Lanes count with the
# lengths that the lane's own check wrote.
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend sinks [list lane $inst $pin]
            } elseif {$pin eq $::scan_data_pin} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dllrq)_} $master] && $pin in {A D}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Instance that drives a net, through buffers and inverters.
proc source_of {net} {
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

proc trace_chain {bterm lane_chains} {
    set length 0
    set net [$bterm getNet]
    for {set step 0} {$step < 1000000} {incr step} {
        if {$net eq "NULL"} {
            error "chain from [$bterm getName] ends on an open pin"
        }
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            error "chain from [$bterm getName] reaches [llength $sinks] scan inputs after $length flip-flops"
        }
        lassign [lindex $sinks 0] kind object pin
        switch $kind {
            port {
                return [list $object $length]
            }
            flop {
                incr length
                set net [[$object findITerm Q] getNet]
            }
            lane {
                if {![dict exists $lane_chains $pin]} {
                    error "no length of the lane's chain at $pin"
                }
                incr length [dict get $lane_chains $pin]
                set output [regsub scan_in $pin scan_out]
                set net [[$object findITerm $output] getNet]
            }
        }
    }
    error "chain from [$bterm getName] does not end"
}

# Any error while the check runs, such as a missing file or an unread
# setting, ends it as a failure.
if {[catch {

    # INPUTS
    # A DEF needs the kit's views and, at the top, the lane's abstract. A
    # database of the layout tool carries its own.
    foreach name {FLOORPLAN_LEVEL FLOORPLAN_LAYOUT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set level $::env(FLOORPLAN_LEVEL)
    set layout $::env(FLOORPLAN_LAYOUT)
    if {$level ni {lane top}} {
        error "FLOORPLAN_LEVEL is '$level', not lane or top"
    }
    if {![file exists $layout]} {
        error "missing layout $layout"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)]
        if {$level eq "top"} {
            lappend lefs $::env(LANE_LEF)
        }
        foreach lef $lefs {
            if {![file exists $lef]} {
                error "missing LEF $lef"
            }
            read_lef $lef
        }
        read_def $layout
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } elseif {![is_filler [$inst getMaster]]} {
            lappend cells $inst
        }
    }
    set unplaced 0
    foreach inst [concat $macros $cells] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    judge placed [expr {$unplaced == 0}] "$unplaced of [llength [concat $macros $cells]] instances unplaced"

    if {$level eq "lane"} {

        # LANE OUTLINE
        set cell_area 0.0
        foreach inst [concat $macros $cells] {
            set box [$inst getBBox]
            set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set utilization [expr {100.0 * $cell_area / $core_area}]
        judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
            [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]
        set aspect [expr {double([$die dx]) / [$die dy]}]
        judge aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
            [format "%.3f:1 (%.2f x %.2f um), target %.1f:1 within %.2f" $aspect [microns [$die dx]] [microns [$die dy]] $aspect_target $aspect_tolerance]

        # SRAMS
        # In R0 every SRAM pin lies on the bottom edge, which faces the spine.
        set turned {}
        set away {}
        foreach inst $macros {
            if {[$inst getOrient] ne "R0"} {
                lappend turned "[$inst getName] [$inst getOrient]"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[[$iterm getBBox] yMin] - [[$inst getBBox] yMin] > $dbu} {
                    lappend away [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        judge sram_orientation [expr {[llength $macros] == 5 && ![llength $turned]}] \
            "[llength $macros] macros, [llength $turned] turned[listed $turned]"
        judge sram_pins [expr {![llength $away]}] \
            "[llength $away] macro pins off the edge facing the spine[listed $away]"

        # LANE PINS
        # All on the spine's side, the south edge, in the third nearest the
        # die's centre line (the east third in R0).
        set east_third [expr {[$die xMin] + 2 * [$die dx] / 3}]
        set misplaced {}
        set signal_pins 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            incr signal_pins
            set box [$bterm getBBox]
            if {[edge_of $box $die] ne "south" || [$box xMin] < $east_third} {
                lappend misplaced "[$bterm getName] ([edge_of $box $die])"
            }
        }
        judge lane_pins [expr {$signal_pins > 0 && ![llength $misplaced]}] \
            "$signal_pins signal pins, [llength $misplaced] off the east third of the south edge[listed $misplaced]"

    } else {

        # TOP OUTLINE
        judge square [expr {[$die dx] == [$die dy]}] \
            [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]

        set lanes [dict create]
        foreach inst $macros {
            dict set lanes [$inst getName] $inst
        }
        set missing {}
        foreach name [dict keys $lane_corners] {
            if {![dict exists $lanes $name]} {
                lappend missing $name
            }
        }
        if {[llength $missing] || [dict size $lanes] != 4} {
            error "the top has hard blocks [dict keys $lanes], expected [dict keys $lane_corners]"
        }

        # LANE CORNERS
        foreach {name place} $lane_corners {
            lassign $place orient across along
            set inst [dict get $lanes $name]
            set box [$inst getBBox]
            set dx [expr {round($lane_inset_x * $dbu)}]
            set dy [expr {round($lane_inset_y * $dbu)}]
            set placed [expr {($across eq "west" ? [$box xMin] == [$die xMin] + $dx : [$box xMax] == [$die xMax] - $dx) &&
                              ($along eq "south" ? [$box yMin] == [$die yMin] + $dy : [$box yMax] == [$die yMax] - $dy)}]
            judge lane_corner [expr {$placed && [$inst getOrient] eq $orient}] \
                [format "%s in %s at (%.2f, %.2f), expected %s %.2f um inside the %s-%s corner in x and %.2f um in y" \
                    $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $orient $lane_inset_x $along $across $lane_inset_y]
        }

        # CHANNEL
        set west_lanes [list [dict get $lanes u_lane0] [dict get $lanes u_lane2]]
        set east_lanes [list [dict get $lanes u_lane1] [dict get $lanes u_lane3]]
        set channel_west 0
        foreach inst $west_lanes {
            set channel_west [expr {max($channel_west, [[$inst getBBox] xMax])}]
        }
        set channel_east [$die xMax]
        foreach inst $east_lanes {
            set channel_east [expr {min($channel_east, [[$inst getBBox] xMin])}]
        }
        set channel [microns [expr {$channel_east - $channel_west}]]
        judge channel_width [expr {$channel > 0 && $channel <= $channel_limit}] \
            [format "%.2f um between the lane columns, at most %.0f um" $channel $channel_limit]

        set arm_bottom [[dict get $lanes u_lane2] getBBox]
        set arm_top [[dict get $lanes u_lane0] getBBox]
        set channel_boxes [list \
            [odb::new_Rect $channel_west [$die yMin] $channel_east [$arm_bottom yMax]] \
            [odb::new_Rect $channel_west [$arm_top yMin] $channel_east [$die yMax]]]
        set intruders {}
        foreach inst $cells {
            foreach box $channel_boxes {
                if {[overlaps [$inst getBBox] $box]} {
                    lappend intruders [$inst getName]
                }
            }
        }
        judge channel_free [expr {![llength $intruders]}] \
            "[llength $intruders] cells in the channel between the lanes[listed $intruders]"

        # LANE PINS
        # Every lane pin lies on the lane's edge against the arm, in the third
        # of the lane nearest the die's vertical centre line.
        set centre [expr {([$die xMin] + [$die xMax]) / 2}]
        set reach [expr {[[[dict get $lanes u_lane0] getBBox] getDX] / 3 + ($centre - $channel_west)}]
        foreach {name place} $lane_corners {
            lassign $place orient across along
            set inst [dict get $lanes $name]
            set box [$inst getBBox]
            set spine_edge [expr {$along eq "north" ? "south" : "north"}]
            set misplaced {}
            set signal_pins 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                incr signal_pins
                set pin [$iterm getBBox]
                set pin_centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
                if {[edge_of $pin $box] ne $spine_edge || abs($pin_centre - $centre) > $reach} {
                    lappend misplaced [[$iterm getMTerm] getName]
                }
            }
            judge lane_pins [expr {$signal_pins > 0 && ![llength $misplaced]}] \
                "$name: $signal_pins pins, [llength $misplaced] off its $spine_edge edge next to the centre line[listed $misplaced]"
        }

        # TOP PINS
        set sides [dict create]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set expected {}
            foreach {side patterns} $top_pin_sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected $side
                    }
                }
            }
            set actual [edge_of [$bterm getBBox] $die]
            if {$expected eq "" || $actual ne $expected} {
                dict lappend sides misplaced "$name ($actual, expected [expr {$expected eq {} ? {no side} : $expected}])"
            } else {
                dict incr sides $expected
            }
        }
        set misplaced [expr {[dict exists $sides misplaced] ? [dict get $sides misplaced] : {}}]
        judge pin_sides [expr {![llength $misplaced]}] \
            "[dict remove $sides misplaced], [llength $misplaced] misplaced[listed $misplaced]"
    }

    # KEEP-OUTS
    # Every macro carries a halo on all four sides, and no cell enters it.
    set bare {}
    set crowded {}
    foreach inst $macros {
        set halo [$inst getHalo]
        set margins {0 0 0 0}
        if {$halo ne "NULL"} {
            set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        if {[tcl::mathfunc::min {*}$margins] <= 0} {
            lappend bare [$inst getName]
        }
        lassign $margins left bottom right top
        set box [$inst getBBox]
        set zone [odb::new_Rect [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
        foreach cell $cells {
            if {[overlaps [$cell getBBox] $zone]} {
                lappend crowded "[$cell getName] at [$inst getName]"
            }
        }
    }
    judge keepouts [expr {![llength $bare] && ![llength $crowded]}] \
        "[llength $macros] macros, [llength $bare] without a halo, [llength $crowded] cells inside a keep-out[listed $crowded]"

    # ROUTING LAYERS
    set signal_top [dict get $layers $level signal]
    set supply_top [dict get $layers $level supply]
    set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
    set high_signals {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $signal_level} {
                    lappend high_signals "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach shape [[$net getWire] getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level} {
                lappend high_signals "net [$net getName]"
                break
            }
        }
    }
    judge signal_layers [expr {![llength $high_signals]}] \
        "[llength $high_signals] signal pins or nets above $signal_top[listed $high_signals]"

    set supply_layers [dict create]
    set supply_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                dict incr supply_layers [[$sbox getTechLayer] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_pins [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    set above {}
    dict for {name count} $supply_layers {
        if {[[$tech findLayer $name] getRoutingLevel] > $supply_level} {
            lappend above $name
        }
    }
    judge supply_layers [expr {[dict exists $supply_layers $supply_top] && ![llength $above] &&
                               [dict keys $supply_pins] eq [list $supply_top]}] \
        "supply wires on [lsort [dict keys $supply_layers]], pins on [dict keys $supply_pins], top supply layer $supply_top"

    # TM2.BR
    # TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
    # side for over 50 um.
    set lines {}
    set top_metal [$tech findLayer TopMetal2]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal} {
                    lappend lines [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    set wide [expr {5 * $dbu}]
    set run [expr {50 * $dbu}]
    set close {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        lassign [lindex $lines $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
            lassign [lindex $lines $j] bx0 by0 bx1 by1
            if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {($gap_x > 0 && $gap_x < $wide && $run_y > $run) || ($gap_y > 0 && $gap_y < $wide && $run_x > $run)} {
                lappend close [format "(%.1f, %.1f)" [microns $ax0] [microns $ay0]]
            }
        }
    }
    judge tm2_spacing [expr {![llength $close]}] \
        "[llength $lines] TopMetal2 lines, [llength $close] pairs closer than 5 um[listed $close]"

    # FLOW SETTINGS
    set place_script [expr {$level eq "lane" ? "flow/lane/place.tcl" : "flow/top/place.tcl"}]
    set flow_signal [setting $place_script {^set_routing_layers -signal \S+-(\S+)}]
    set flow_clock [setting $place_script {^set_routing_layers .*-clock \S+-(\S+)}]
    set limits signoff/trk_$level.limits.toml
    set limit_signal [routing_setting $limits top_layer]
    set limit_supply [routing_setting $limits top_supply_layer]
    judge settings_layers [expr {$flow_signal eq $signal_top && $flow_clock eq $signal_top &&
                                 $limit_signal eq $signal_top && $limit_supply eq $supply_top}] \
        "flow routes signals to $flow_signal and clocks to $flow_clock, limits give $limit_signal and $limit_supply, target $signal_top and $supply_top"
    if {$level eq "lane"} {
        set flow_utilization [setting flow/lane/floorplan.tcl {^set utilization ([0-9.]+)}]
        set flow_aspect [setting flow/lane/floorplan.tcl {^set aspect ([0-9.]+)}]
        set flow_pins [setting flow/lane/pdn.tcl {-pins (\S+)}]
        judge settings_outline [expr {abs(100 * $flow_utilization - $utilization_target) < 0.01 &&
                                      abs($flow_aspect - $aspect_target) < 0.001 && $flow_pins eq $supply_top}] \
            "flow sizes the lane at $flow_utilization and $flow_aspect:1 with supply pins on $flow_pins"
    } else {
        set tracks [setting flow/top/floorplan.tcl {^set channel \[expr \{([0-9]+) \* \$track_pitch_x\}\]}]
        set pitch [setting flow/common.tcl {^set track_pitch_x ([0-9.]+)}]
        set flow_channel [format %.2f [expr {$tracks * $pitch}]]
        set flow_strap [setting flow/top/pdn.tcl {findLayer (TopMetal\d)\]}]
        judge settings_outline [expr {$flow_channel <= $channel_limit && $flow_strap eq $supply_top}] \
            "flow sets a channel of $flow_channel um and draws the grid on $flow_strap"
    }

    # SCAN
    set exempt [dict get $unscanned $level]
    set plain {}
    set scan_flops {}
    set looped 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_df* $master]} {
            set exempted 0
            foreach pattern $exempt {
                if {[string match $pattern [$inst getName]]} {
                    set exempted 1
                }
            }
            if {!$exempted} {
                lappend plain [$inst getName]
            }
        } elseif {[$inst findITerm $scan_data_pin] ne "NULL"} {
            lappend scan_flops $inst
            if {[source_of [[$inst findITerm $scan_data_pin] getNet]] eq $inst} {
                incr looped
            }
        }
    }
    judge scan_swap [expr {![llength $plain] && [llength $scan_flops]}] \
        "[llength $scan_flops] scan flip-flops, [llength $plain] left unswapped[listed $plain]"

    # A lane writes its chain lengths for the top, or "unstitched". The top
    # counts a lane's chains as empty until they are stitched, and then
    # judges the coverage of its own flip-flops but not the balance.
    set expected_chains [dict get $chain_count $level]
    set lane_file [expr {[info exists ::env(FLOORPLAN_LANE_CHAINS)] ? $::env(FLOORPLAN_LANE_CHAINS) : ""}]
    set lane_chains [dict create]
    set lanes_stitched 1
    if {$level eq "top"} {
        if {$lane_file eq "" || ![file exists $lane_file]} {
            error "the top's chains need the lane's chain lengths: run the lane's check first, with FLOORPLAN_LANE_CHAINS"
        }
        set handle [open $lane_file]
        set words [string trim [read $handle]]
        close $handle
        if {$words eq "unstitched"} {
            set lanes_stitched 0
        } else {
            foreach {pin length} $words {
                dict set lane_chains $pin $length
            }
        }
    }
    if {$looped == [llength $scan_flops]} {
        puts "FLOORPLAN scan_chains: not stitched yet, every scan flip-flop takes SCD from its own Q; chains not counted"
        if {$level eq "lane" && $lane_file ne ""} {
            set handle [open $lane_file w]
            puts $handle unstitched
            close $handle
        }
    } elseif {$looped} {
        judge scan_chains 0 "$looped of [llength $scan_flops] scan flip-flops are left out of the stitched chains"
    } else {
        if {!$lanes_stitched} {
            foreach index {0 1 2 3} {
                dict set lane_chains "scan_in\[$index\]" 0
            }
        }
        set lengths [dict create]
        set inputs {}
        foreach bterm [$block getBTerms] {
            if {[string match scan_in* [$bterm getName]]} {
                lappend inputs [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $inputs] {
            lassign [trace_chain [$block findBTerm $name] $lane_chains] end length
            dict set lengths $name $length
            puts [format "FLOORPLAN chain %-12s -> %-13s %6d flip-flops" $name $end $length]
        }
        set counted [tcl::mathop::+ {*}[dict values $lengths]]
        set lane_flops [expr {$level eq "top" ? 4 * [tcl::mathop::+ {*}[dict values $lane_chains]] : 0}]
        judge scan_coverage [expr {$counted == [llength $scan_flops] + $lane_flops}] \
            "$counted flip-flops on the chains, [expr {[llength $scan_flops] + $lane_flops}] scan flip-flops in all"
        if {$level eq "lane"} {
            # The fourth port carries a segment of a top chain, so only the
            # three full chains are held to each other here.
            set full [lrange [lsort -dictionary [dict keys $lengths]] 0 2]
            set balanced [lmap name $full {dict get $lengths $name}]
            if {$lane_file ne ""} {
                set handle [open $lane_file w]
                dict for {name length} $lengths {
                    puts $handle "$name $length"
                }
                close $handle
            }
        } else {
            set balanced [dict values $lengths]
        }
        set mean [expr {double([tcl::mathop::+ {*}$balanced]) / [llength $balanced]}]
        set longest [tcl::mathfunc::max {*}$balanced]
        set summary [format "%d chains, expected %d; longest %d, mean %.1f, at most %.0f%% over" \
            [dict size $lengths] $expected_chains $longest $mean [expr {100 * $chain_excess}]]
        if {$lanes_stitched} {
            judge scan_chains [expr {[dict size $lengths] == $expected_chains && $longest <= (1 + $chain_excess) * $mean}] $summary
        } else {
            judge scan_chains [expr {[dict size $lengths] == $expected_chains}] \
                "$summary; balance not judged, the lanes' chains are not stitched yet"
        }
    }

} message]} {
    puts "FLOORPLAN check: FAIL, the check could not run: $message"
    exit 1
}

if {$failures} {
    puts "FLOORPLAN: $failures checks failed on $layout"
    exit 1
}
puts "FLOORPLAN: every check passed on $layout"
exit 0
