source [file dirname [info script]]/../common.tcl

read_db $::env(OBSERVE_START)
read_libraries
set_wire_values
foreach {layer ohms} $::env(CUT_OHMS) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)
set dbu [$block getDbUnitsPerMicron]
source $::env(OBSERVE_CELLS)

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# START CELLS
# Every cell of the 1.0 layout is locked, so that nothing but the new cells
# can move, and the nets whose pins change are collected for routing.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
# TOP'S WIRES OVER THE LANE
# The top's layout stays as it is, and some of its wires run over the lane's
# edge, where its abstract shows free tracks. Those wires, and the free tracks
# of Metal4 and Metal5 in the abstract's 10 um edge band, become obstructions
# for the ECO's routing, so that the abstract keeps its edge and no new wire
# of the lane comes near the top's.
set keepouts {}
source $::env(OBSERVE_KEEPOUT)
source $::env(OBSERVE_EDGE_KEEPOUT)
foreach box [concat $top_keepout $edge_keepout] {
    lassign $box layer_name x0 y0 x1 y1
    set layer [[$db getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "eco: no layer $layer_name for the top's keep-out"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
}
puts "ECO [llength $keepouts] keep-out boxes: [llength $top_keepout] of the top's routing, [llength $edge_keepout] of the edge band"

# HELD NETS
# The read path and the SRAM clocks keep 1.0's wires: the nets at every
# macro's A_DOUT and A_CLK pins and the nets that the SRAM clock lead
# repeaters drive. Their wires and vias become obstructions, which the new
# wires keep clear of, and for the routing each is made special, so that the
# router neither routes nor moves it. Afterwards each is a signal net again,
# and its wire must be as it was.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {([string match A_DOUT* $pin] || $pin eq "A_CLK") && [$iterm getNet] ne "NULL"} {
                dict set held [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    } elseif {[string match sram_repeater_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set held [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
}

# The SRAM clock nets' neighbours are held too, so that the router moves no
# wire of theirs closer and the leads keep their coupling. They are the nets
# with coupling capacitance to an SRAM clock net in the 1.0 lane's slow
# parasitics. A neighbour that the change itself reaches is let go again.
set clock_held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend clock_held [[$iterm getNet] getName]
        }
    } elseif {[string match sram_repeater_* [$inst getName]]} {
        lappend clock_held [[[$inst findITerm X] getNet] getName]
    }
}
set source [open $::env(OBSERVE_SPEF_SLOW)]
set spef [read $source]
close $source
set spef_names [dict create]
set map_end [string first "\n*D_NET " $spef]
foreach {whole id spef_name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $spef 0 $map_end]] {
    dict set spef_names $id $spef_name
}
set spef_ids [dict create]
# The parasitics escape every special character, the database only brackets.
proc db_name {spef_name} {
    regsub -all {\\([^][])} $spef_name {\1}
}
dict for {id spef_name} $spef_names {
    dict set spef_ids [db_name $spef_name] $id
}
set neighbours [dict create]
foreach name [lsort -unique $clock_held] {
    if {![dict exists $spef_ids $name]} {
        fail "eco: no SRAM clock net $name in the 1.0 parasitics"
    }
    set id [dict get $spef_ids $name]
    set start [string first "\n*D_NET $id " $spef]
    set caps [string first "\n*CAP\n" $spef $start]
    set end [string first "\n*RES" $spef $caps]
    if {$start < 0 || $caps < 0 || $end < 0} {
        fail "eco: no capacitance of $name in the 1.0 parasitics"
    }
    foreach line [split [string range $spef $caps+6 $end] \n] {
        if {[llength $line] != 4} continue
        set node [lindex [split [lindex $line 2] :] 0]
        set other [db_name [dict get $spef_names $node]]
        set net [$block findNet $other]
        if {$net eq "NULL"} {
            set inst [$block findInst $other]
            if {$inst eq "NULL"} {
                fail "eco: no net or cell $other in the lane, from the 1.0 parasitics"
            }
            set net [[$inst findITerm [lindex [split [lindex $line 2] :] 1]] getNet]
        }
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $held [$net getName]]} {
            dict set neighbours [$net getName] $net
        }
    }
}
unset spef
set clock_neighbours [dict size $neighbours]

# The nets of the lane's signal ports are held in the same way, so that the
# abstract keeps its pins' antenna areas and its edge band.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $held [$net getName]]} continue
    dict set neighbours [$net getName] $net
}
dict for {name net} $neighbours {
    dict set held $name $net
}

# The SRAM clock nets' wires on Metal2 to Metal5 keep a free track on each
# side, so that no rerouted wire runs next to them where none ran before.
set clock_halo [ord::microns_to_dbu 0.48]
set held_shapes [dict create]
set held_boxes [dict create]
set held_count 0
dict for {name net} $held {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        fail "eco: held net $name has no wire"
    }
    dict set held_shapes $name $shapes
    set halo [expr {$name in $clock_held ? $clock_halo : 0}]
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {$layer_name ni {Metal2 Metal3 Metal4 Metal5}} {
            set grow 0
        } else {
            set grow $halo
        }
        dict lappend held_boxes $name [odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
            [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        incr held_count
    }
}
puts "ECO [dict size $held] held nets ($clock_neighbours neighbours of the SRAM clock nets, [expr {[dict size $neighbours] - $clock_neighbours}] more port nets), $held_count obstruction boxes from their wires and vias"

# A neighbour or port net that the change reaches is routed again like any
# touched net.
proc release {name} {
    foreach obstruction [dict get $::held_boxes $name] {
        odb::dbObstruction_destroy $obstruction
    }
    dict unset ::held_boxes $name
    dict unset ::held_shapes $name
    dict unset ::held $name
    lappend ::released $name
}
set released {}

# The router sees every change from here on. Layers and adjustments are
# those of the lane's route stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        if {[dict exists $::neighbours [$net getName]] && [dict exists $::held [$net getName]]} {
            release [$net getName]
        } elseif {[dict exists $::held [$net getName]]} {
            fail "eco: the change reaches the held net [$net getName]"
        }
        dict set ::touched [$net getName] $net
    }
}

# CLOCK ARRIVALS BEFORE THE CHANGE
# Taken on the 1.0 parasitics, so that each new flip-flop can join a leaf
# whose registers arrive like their neighbours.
set ::clock_tree_built 1
read_constraints $::env(OBSERVE_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(OBSERVE_SPEF_[string toupper $corner])
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "clock: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Leaf nets of the ungated tree: driven by a buffer whose input goes back to
# the clock port through buffers and inverters alone.
proc ungated {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set registers {}
set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks] || ![ungated $net]} continue
    foreach iterm $sinks {
        lappend registers [list $iterm [pin_centre $iterm]]
    }
    lappend leaves [list $net $driver [llength $sinks]]
}
puts "ECO [llength $leaves] ungated leaf nets, [llength $registers] registers on them"

# NEW CELLS
# The trees come from the resynthesized lane, with the names they have there
# under their instance, brackets escaped as the database holds the others.
# Flip-flops become their scan twins at once, as the scan stage of the flow
# makes them.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set high_master [$db findMaster sg13g2_tiehi]
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set observe_flops {}
set anchors [dict create]
foreach tree $observe_trees {
    lassign $tree prefix wrapper cells
    set macro [$block findInst $wrapper.u_macro]
    if {$macro eq "NULL"} {
        fail "eco: no macro $wrapper.u_macro"
    }
    foreach cell $cells {
        lassign $cell master_name cell_name connections
        set name [escaped $prefix.$cell_name]
        if {[string match sg13g2_df* $master_name]} {
            set master_name [regsub {^sg13g2_df} $master_name sg13g2_sdf]
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
            fail "eco: cannot create $name as $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend new_cells $inst
        foreach {pin reference} $connections {
            set iterm [$inst findITerm $pin]
            switch -glob $reference {
                net:* {
                    set net_name [escaped $prefix.[string range $reference 4 end]]
                    set net [$block findNet $net_name]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block $net_name]
                    }
                    $iterm connect $net
                }
                macro:* {
                    set macro_pin [$macro findITerm [string range $reference 6 end]]
                    if {$macro_pin eq "NULL" || [$macro_pin getNet] eq "NULL"} {
                        fail "eco: $wrapper.u_macro has no net on [string range $reference 6 end]"
                    }
                    $iterm connect [$macro_pin getNet]
                    touch [$macro_pin getNet]
                    dict set anchors $name [pin_centre $macro_pin]
                }
                high {
                    set tie [odb::dbInst_create $block $high_master "${name}_tie"]
                    set tie_net [odb::dbNet_create $block "${name}_high"]
                    [$tie findITerm L_HI] connect $tie_net
                    $iterm connect $tie_net
                    lappend new_cells $tie
                }
                clock {}
                default {
                    fail "eco: unknown reference $reference on $name/$pin"
                }
            }
        }
        if {[$inst findITerm SCE] ne "NULL"} {
            lappend observe_flops $inst
        }
    }
}
puts "ECO [llength $new_cells] cells created, [llength $observe_flops] observe flip-flops"

# TARGET PLACES
# Each tree's leaves sit between the macro pins they tap, and each cell at the
# mean of the cells and pins it joins, found by repeated averaging.
set place [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchors $name]} {
        dict set place $name [dict get $anchors $name]
    }
}
foreach inst $new_cells {
    if {![dict exists $place [$inst getName]]} {
        dict set place [$inst getName] [lindex [dict values $anchors] 0]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $place [$other_inst getName]]} {
                    lassign [dict get $place [$other_inst getName]] x y
                } else {
                    lassign [pin_centre $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# LEGAL PLACES FROM FILL
# A new cell takes the nearest run of abutting fill cells that is wide enough,
# starting where a fill cell starts. Only the fill cells it covers are
# removed, and what is left of a partly covered one is filled again.
set fill_masters {sg13g2_fill_2 sg13g2_fill_1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set runs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] x y
    dict lappend runs $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
}
set free {}
dict for {y cells} $runs {
    set cells [lsort -integer -index 0 $cells]
    set start {}
    foreach cell $cells {
        lassign $cell x0 x1 inst
        if {[llength $start] && $x0 == [lindex $start 1]} {
            lset start 1 $x1
            lset start 2 [concat [lindex $start 2] [list $inst]]
        } else {
            if {[llength $start]} {
                lappend free [list $y {*}$start]
            }
            set start [list $x0 $x1 [list $inst]]
        }
    }
    if {[llength $start]} {
        lappend free [list $y {*}$start]
    }
}
puts "ECO [llength $free] runs of fill"

set removed_fill {}
set refill 0
set fill_one [$db findMaster sg13g2_fill_1]
set fill_two [$db findMaster sg13g2_fill_2]
set fill_step [$fill_two getWidth]

proc fill_gap {y x0 x1} {
    set x $x0
    while {$x < $x1} {
        set master [expr {$x1 - $x >= [$::fill_two getWidth] ? $::fill_two : $::fill_one}]
        set inst [odb::dbInst_create $::block $master "eco_fill_$::refill"]
        incr ::refill
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
    }
}

# A new cell keeps off the held nets' Metal1, Via1 and Metal2 shapes, with a
# halo of a pin track, since over its pins they would leave the router no way
# in. The shapes are listed by row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
set held_halo [ord::microns_to_dbu 0.48]
set held_rows [dict create]
dict for {name shapes} $held_shapes {
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {$layer_name ni {Metal1 Via1 Metal2}} continue
        set first [expr {($y0 - $held_halo - $row_base) / $row_height}]
        set last [expr {($y1 + $held_halo - 1 - $row_base) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend held_rows [expr {$row_base + $row * $row_height}] \
                [list [expr {$x0 - $held_halo}] [expr {$x1 + $held_halo}]]
        }
    }
}

proc held_clear {y x width} {
    if {![dict exists $::held_rows $y]} {
        return 1
    }
    foreach span [dict get $::held_rows $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            return 0
        }
    }
    return 1
}

# The place in a run nearest to the target that is clear of the held nets,
# or nothing
proc run_place {y x0 x1 width tx} {
    set ideal [expr {max($x0, min($x1 - $width, $tx - $width / 2))}]
    set ideal [expr {$x0 + (($ideal - $x0) / $::fill_step) * $::fill_step}]
    for {set step 0} {1} {incr step $::fill_step} {
        set inside 0
        foreach x [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
            if {$x < $x0 || $x + $width > $x1} continue
            set inside 1
            if {[held_clear $y $x $width]} {
                return $x
            }
        }
        if {!$inside} {
            return {}
        }
    }
}

proc place_on_fill {inst target} {
    set width [[$inst getMaster] getWidth]
    set tx [expr {round([lindex $target 0])}]
    set ty [expr {round([lindex $target 1])}]
    set best {}
    set index 0
    foreach run $::free {
        lassign $run y x0 x1 fills
        if {$x1 - $x0 >= $width} {
            set x [run_place $y $x0 $x1 $width $tx]
            if {$x ne ""} {
                set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x]
                }
            }
        }
        incr index
    }
    if {![llength $best]} {
        fail "eco: no fill run takes [$inst getName]"
    }
    lassign $best cost index x
    lassign [lindex $::free $index] y x0 x1 fills
    set kept_left $x0
    set kept_right $x1
    set left {}
    set right {}
    foreach fill $fills {
        lassign [$fill getLocation] fx fy
        set fx1 [expr {$fx + [[$fill getMaster] getWidth]}]
        if {$fx1 <= $x} {
            lappend left $fill
            continue
        }
        if {$fx >= $x + $width} {
            lappend right $fill
            continue
        }
        lappend ::removed_fill [$fill getName]
        odb::dbInst_destroy $fill
        if {$fx < $x} {
            fill_gap $y $fx $x
        }
        if {$fx1 > $x + $width} {
            fill_gap $y [expr {$x + $width}] $fx1
        }
    }
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The run splits around the cell; refilled pieces are not taken again.
    set ::free [lreplace $::free $index $index]
    if {[llength $left]} {
        set end [lindex [lsort -integer [lmap fill $left {expr {[lindex [$fill getLocation] 0] + [[$fill getMaster] getWidth]}}]] end]
        lappend ::free [list $y $x0 $end $left]
    }
    if {[llength $right]} {
        set begin [lindex [lsort -integer [lmap fill $right {lindex [$fill getLocation] 0}]] 0]
        lappend ::free [list $y $begin $x1 $right]
    }
    return $cost
}

proc place_new {cells} {
    set far 0
    foreach inst $cells {
        set cost [place_on_fill $inst [dict get $::place [$inst getName]]]
        set far [expr {max($far, $cost)}]
    }
    return $far
}

# Flip-flops first, then the trees from the root down, and each tie beside its flop.
set order {}
foreach inst $observe_flops {
    lappend order $inst
}
foreach inst $new_cells {
    if {$inst ni $observe_flops && ![string match *_tie [$inst getName]]} {
        lappend order $inst
    }
}
foreach inst $new_cells {
    if {[string match *_tie [$inst getName]]} {
        dict set place [$inst getName] [dict get $place [string range [$inst getName] 0 end-4]]
        lappend order $inst
    }
}
set far [place_new $order]
puts [format "ECO %d cells placed on fill, farthest %.1f um from its target, %d fill cells removed, %d added" \
    [llength $order] [microns $far] [llength $removed_fill] $refill]

# CLOCK
# Each observe flip-flop joins the nearest ungated leaf with room under the
# fanout limit of 8 whose registers arrive within 0.1 ns of the mean of the
# eight registers nearest the flip-flop. Failing that, a new leaf buffer like
# the nearest leaf's is fed from that leaf's input net.
set fanout_limit 8
set clock_lines {}
set leaf_load [dict create]
foreach leaf $leaves {
    lassign $leaf net driver sinks
    dict set leaf_load [$net getName] $sinks
}
set new_leaves 0
foreach flop $observe_flops {
    set here [centre $flop]
    set nearest [lsort -integer -index 0 [lmap register $registers {
        list [distance $here [lindex $register 1]] [lindex $register 0]
    }]]
    set neighbour_sum 0.0
    foreach item [lrange $nearest 0 7] {
        set iterm [lindex $item 1]
        set neighbour_sum [expr {$neighbour_sum + [clock_arrival [[$iterm getInst] getName]/CLK]}]
    }
    set neighbour_mean [expr {$neighbour_sum / 8}]
    set choice {}
    foreach leaf [lsort -integer -index 0 [lmap leaf $leaves {
        list [distance $here [pin_centre [lindex $leaf 1]]] {*}$leaf
    }]] {
        lassign $leaf gap net driver sinks
        if {[dict get $leaf_load [$net getName]] >= $fanout_limit} continue
        if {$gap > [ord::microns_to_dbu 150]} break
        set sink NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
                break
            }
        }
        set arrival [clock_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        if {abs($arrival - $neighbour_mean) <= 0.1} {
            set choice [list $net $arrival $gap]
            break
        }
    }
    if {[llength $choice]} {
        lassign $choice net arrival gap
        [$flop findITerm CLK] connect $net
        touch $net
        dict incr leaf_load [$net getName]
        lappend clock_lines [format "%-42s leaf %-28s %6.1f um, leaf %.3f ns, neighbours %.3f ns" \
            [$flop getName] [$net getName] [microns $gap] $arrival $neighbour_mean]
        continue
    }
    set parent NULL
    foreach leaf [lsort -integer -index 0 [lmap leaf $leaves {
        list [distance $here [pin_centre [lindex $leaf 1]]] {*}$leaf
    }]] {
        lassign $leaf gap net driver sinks
        set candidate [[[$driver getInst] findITerm A] getNet]
        set loads 0
        foreach iterm [$candidate getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads < $fanout_limit} {
            set parent $candidate
            break
        }
    }
    if {$parent eq "NULL"} {
        fail "clock: no tree net with room for a leaf buffer near [$flop getName]"
    }
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "[$flop getName]_clockbuf"]
    set leaf_net [odb::dbNet_create $block "[$flop getName]_clock"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    [$flop findITerm CLK] connect $leaf_net
    touch $parent
    touch $leaf_net
    dict set place [$buffer getName] $here
    place_new [list $buffer]
    lappend new_cells $buffer
    incr new_leaves
    lappend clock_lines [format "%-42s new leaf buffer on %-20s, neighbours %.3f ns" \
        [$flop getName] [$parent getName] $neighbour_mean]
}
puts "ECO [llength $observe_flops] flip-flops on the clock tree, $new_leaves new leaf buffers"

# SHIFT ENABLE
# Each observe flip-flop takes the nearest branch of the shift enable's buffer
# tree that has room under the fanout limit.
set enable_branches {}
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [lsearch -exact $enable_branches $net] >= 0} continue
    lappend enable_branches $net
}
set enable_load [dict create]
foreach net $enable_branches {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    dict set enable_load [$net getName] $loads
}
foreach flop $observe_flops {
    set here [centre $flop]
    set choice NULL
    foreach item [lsort -integer -index 0 [lmap net $enable_branches {
        list [distance $here [pin_centre [driver_of $net]]] $net
    }]] {
        set net [lindex $item 1]
        if {[dict get $enable_load [$net getName]] < $fanout_limit} {
            set choice $net
            break
        }
    }
    if {$choice eq "NULL"} {
        fail "scan: no branch of the shift enable with room near [$flop getName]"
    }
    [$flop findITerm SCE] connect $choice
    dict incr enable_load [$choice getName]
    touch $choice
    lappend clock_lines [format "%-42s shift enable %s" [$flop getName] [$choice getName]]
}

# SCAN CHAINS
# Each chain is traced from its scan input through the SCD pins, seeing
# through buffers, inverters and delay cells. An observe flip-flop goes where
# it adds the least wire, on whichever chain that is.
proc through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
    }
    return NULL
}

proc next_link {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1")} {
                return $iterm
            }
            set out [through $inst]
            if {$out ne "NULL"} {
                lappend pending $out
            }
        }
    }
    return NULL
}

proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set links {}
    while {1} {
        set link [next_link $net]
        if {$link eq "NULL"} {
            fail "scan: chain $chain ends at [$net getName] without its lockup latch"
        }
        lappend links $link
        set inst [$link getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            return $links
        }
        set net [[$inst findITerm Q] getNet]
    }
}

set chain_names {0 1 2}
set chains [dict create]
foreach chain $chain_names {
    dict set chains $chain [trace_chain $chain]
}
proc link_place {chain index} {
    if {$index < 0} {
        set bpin [lindex [[$::block findBTerm "scan_in\[$chain\]"] getBPins] 0]
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    centre [[lindex [dict get $::chains $chain] $index] getInst]
}

# Only between two flip-flops: the nets from the scan input and into the
# chain's latch run to the lane's edge, where the top's wires meet the pins
# and the abstract must stay as it was.
proc best_gap {chain flop} {
    set here [centre $flop]
    set links [dict get $::chains $chain]
    set best {}
    for {set index 1} {$index < [llength $links] - 1} {incr index} {
        set before [link_place $chain [expr {$index - 1}]]
        set after [link_place $chain $index]
        set added [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
        if {![llength $best] || $added < [lindex $best 0]} {
            set best [list $added $index]
        }
    }
    return $best
}

set stitch_lines {}
set shift_ends {}
foreach flop $observe_flops {
    set best {}
    foreach chain $chain_names {
        lassign [best_gap $chain $flop] added index
        if {![llength $best] || $added < [lindex $best 0]} {
            set best [list $added $index $chain]
        }
    }
    lassign $best added index chain
    set link [lindex [dict get $chains $chain] $index]
    set net [$link getNet]
    $link disconnect
    [$flop findITerm SCD] connect $net
    $link connect [[$flop findITerm Q] getNet]
    touch $net
    touch [[$flop findITerm Q] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $index [$flop findITerm SCD]]
    lappend stitch_lines [format "%-42s chain %s at %4d, %6.1f um added" [$flop getName] $chain $index [microns $added]]
    lappend shift_ends [$flop findITerm SCD] $link
}
foreach chain $chain_names {
    set links [dict get $chains $chain]
    if {[llength [trace_chain $chain]] != [llength $links]} {
        fail "scan: chain $chain traces [llength [trace_chain $chain]] links after stitching, not [llength $links]"
    }
}

# Chain report in the form of the flow's stitch report
set scan_flops 0
set lines {}
foreach chain {0 1 2 3} {
    set links [lrange [trace_chain $chain] 0 end-1]
    set wire 0
    set previous [link_place $chain -1]
    foreach link [concat $links [lindex [trace_chain $chain] end]] {
        set wire [expr {$wire + [distance $previous [centre [$link getInst]]]}]
        set previous [centre [$link getInst]]
    }
    incr scan_flops [llength $links]
    lappend lines [format "%-5s %6d %5d %9.0f  %-40s %s" $chain [llength $links] 0 [microns $wire] \
        [[[lindex $links 0] getInst] getName] [[[lindex $links end] getInst] getName]]
    puts "SCAN chain $chain: [llength $links] flip-flops"
}
set file [open $reports/chains.rpt w]
puts $file "level lane"
puts $file "scan_flops $scan_flops"
puts $file "shift_enable [$scan_enable getName]"
puts $file [format "%-5s %6s %5s %9s  %-40s %s" chain length locks wire_um first last]
puts $file [join $lines \n]
close $file

# SUPPLIES
global_connect

# SLEW AT THE SRAM INPUTS
# A tap lengthens the wire of the SRAM input net that it joins, and the pin's
# net may already carry a boundary diode. On placement estimates at the slow
# corner, in the functional mode, each SRAM input pin on a net that the ECO
# changed whose slew exceeds a share of its Liberty limit gets the ECO's loads
# on that net fed by a buffer beside the pin, so that the pin's net gains a
# stub alone. The placement estimate of such a net read 0.54 ns where its
# extracted wire gave 0.74 ns, hence the share of 70%.
set slew_share 0.7
set slew_buffer_master sg13g2_buf_2
set sram_slew_limits [dict create]
foreach lib $::env(LIBS_SLOW) {
    if {![regexp {(RM_IHPSG13_[^/]*?)_slow_} [file tail $lib] -> cell]} continue
    set source [open $lib]
    set text [read $source]
    close $source
    set limits [lmap {whole value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} $text] {set value}]
    if {![llength $limits]} {
        fail "slew: no max_transition in $lib"
    }
    dict set sram_slew_limits $cell [tcl::mathfunc::min {*}$limits]
}

proc pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc sram_slew_pins {} {
    set found {}
    dict for {name net} $::touched {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] || ![$iterm isInputSignal]} continue
            if {![dict exists $::sram_slew_limits [$master getName]]} {
                fail "slew: no Liberty limit for [$master getName]"
            }
            set limit [dict get $::sram_slew_limits [$master getName]]
            lappend found [list $iterm $net [pin_slew $iterm] $limit]
        }
    }
    return $found
}

estimate_parasitics -placement
set slew_buffers {}
set slew_lines {}
set new_names [lmap inst $new_cells {$inst getName}]
set slew_nets [dict create]
foreach item [sram_slew_pins] {
    lassign $item iterm net slew limit
    if {$slew <= $slew_share * $limit || [dict exists $slew_nets [$net getName]]} continue
    dict set slew_nets [$net getName] 1
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[$other getInst] getName] in $new_names} {
            lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
    }
    if {![llength $loads]} {
        fail "slew: $pin_name at [format %.3f $slew] ns on a changed net with no new load"
    }
    set name "eco_slew_[llength $slew_buffers]"
    set inst [insert_buffer -buffer_cell $slew_buffer_master -load_pins $loads \
        -buffer_name $name -net_name "${name}_net"]
    set inst [$block findInst [get_full_name $inst]]
    dict set place [$inst getName] [pin_centre $iterm]
    place_new [list $inst]
    lappend slew_buffers $inst
    lappend new_cells $inst
    lappend new_names [$inst getName]
    foreach other [$inst getITerms] {
        touch [$other getNet]
    }
    lappend slew_lines [list $pin_name $slew [llength $loads] $name]
}
global_connect
estimate_parasitics -placement
set slew_worst 0.0
foreach item [sram_slew_pins] {
    lassign $item iterm net slew limit
    set slew_worst [expr {max($slew_worst, $slew / $limit)}]
    if {$slew > $slew_share * $limit} {
        fail "slew: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns after its buffer"
    }
}
set slew_lines [lmap line $slew_lines {
    lassign $line pin_name slew loads name
    format "%-48s slew %.3f ns on placement estimates, %d loads behind %s" $pin_name $slew $loads $name
}]
puts [join $slew_lines \n]
puts [format "ECO %d buffers for SRAM input slew; worst SRAM input then at %.0f%% of its limit on placement estimates" \
    [llength $slew_buffers] [expr {100 * $slew_worst}]]

# HOLD BEFORE ROUTING
# The new shift paths are timed with the shift mode's case analysis on
# placement estimates, and delay cells go before each SCD pin short of the
# margin, one at a time.
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set hold_margin 0.1
set delay_master sg13g2_dlygate4sd3_1
set delay_cells {}

proc hold_slack {pin} {
    with_output_to_variable text { report_checks -to $pin -path_delay min -corner fast -digits 4 }
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "hold: no hold check at $pin"
    }
    return $slack
}

set hold_lines {}
foreach iterm $shift_ends {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set before [hold_slack $pin]
    set slack $before
    set added 0
    while {$slack < $hold_margin} {
        if {$added == 4} {
            fail "hold: $pin at [format %.3f $slack] ns after four delay cells"
        }
        set name "eco_hold_[llength $delay_cells]"
        set inst [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pin] \
            -buffer_name $name -net_name "${name}_net"]
        set inst [$block findInst [get_full_name $inst]]
        dict set place [$inst getName] [pin_centre $iterm]
        place_new [list $inst]
        lappend delay_cells $inst
        lappend new_cells $inst
        foreach other [$inst getITerms] {
            touch [$other getNet]
        }
        estimate_parasitics -placement
        set slack [hold_slack $pin]
        incr added
    }
    lappend hold_lines [format "%-48s shift hold %.3f ns, %d delay cells, then %.3f ns" $pin $before $added $slack]
}
puts [join $hold_lines \n]
puts "ECO [llength $delay_cells] delay cells for shift hold"

# SUPPLIES
global_connect
check_supplies 0
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}
pass placement "new cells legal among the locked start cells"

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the router
# also moves neighbours as it needs, but not the held nets.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO [dict size $touched] nets to route"
dict for {name net} $held {
    $net setSpecial
}
global_route -end_incremental
set_thread_count $::env(ROUTER_THREADS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set_thread_count $::env(THREADS)

# ANTENNAS OF THE ROUTED ECO
# A net routed again may carry more metal to a gate than it did. Each gate
# pin that the router's check finds over a limit gets a sg13g2_antennanp diode
# on fill beside it, and its net is routed once more, the held nets still
# held. The check below then counts what is left.
proc antenna_pins {report} {
    set found [dict create]
    set net {}
    set pin {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                fail "antennas: a violation outside a net and pin in $report"
            }
            dict set found "$net $pin" [list $net $pin]
        }
    }
    close $file
    dict values $found
}
# The router moves neighbouring wires as it routes the diodes' nets, which
# can put other gates over a limit: the rounds go on until the check is clean
# or four have run.
set eco_diodes {}
set antenna_rounds 0
set diode_pins 0
while {$antenna_rounds < 4} {
    check_antennas -report_file $reports/route.eco_antenna_$antenna_rounds.rpt
    set violations [antenna_pins $reports/route.eco_antenna_$antenna_rounds.rpt]
    if {![llength $violations]} break
    incr antenna_rounds
    incr diode_pins [llength $violations]
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    foreach violation $violations {
        lassign $violation net_name pin_name
        set net [$block findNet $net_name]
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            fail "antennas: no net $net_name or pin $pin_name in the lane"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set diode [odb::dbInst_create $block $diode_master eco_antenna_[llength $eco_diodes]]
        place_on_fill $diode [pin_centre $iterm]
        [$diode findITerm A] connect $net
        lappend eco_diodes $diode
        lappend new_cells $diode
        touch $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    set_thread_count $::env(ROUTER_THREADS)
    detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    set_thread_count $::env(THREADS)
}
puts "ECO [llength $eco_diodes] antenna diodes on $diode_pins gate pins over a limit after routing, in $antenna_rounds rounds"

dict for {name boxes} $held_boxes {
    foreach obstruction $boxes {
        odb::dbObstruction_destroy $obstruction
    }
}
dict for {name net} $held {
    $net clearSpecial
    if {[wire_shapes $net] ne [dict get $held_shapes $name]} {
        fail "eco: the routing changed the held net $name"
    }
}
puts "ECO [dict size $held] held nets kept their wires; [llength $released] neighbours and port nets that the change reaches were routed again: [join $released {, }]"

# CHECKS
detailed_route -check_only -output_drc $reports/route.drc.rpt
set report [open $reports/route.drc.rpt]
set drc_count [llength [regexp -all -inline {violation type:} [read $report]]]
close $report
set antenna_count [check_antennas -report_file $reports/route.antenna.rpt]

foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}

# START CELLS
# Each start cell keeps its place; the fill cells removed under the new cells
# are listed for the frozen check.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}
set file [open $reports/eco_removed_fill.txt w]
puts $file [join [lsort $removed_fill] \n]
close $file

set summary [join [list \
    "cells_added [llength $new_cells]" \
    "observe_flops [llength $observe_flops]" \
    "clock_leaf_buffers $new_leaves" \
    "shift_hold_delay_cells [llength $delay_cells]" \
    "slew_buffers [llength $slew_buffers]" \
    "fill_removed [llength $removed_fill]" \
    "fill_added $refill" \
    "nets_routed [dict size $touched]" \
    "held_nets [dict size $held]" \
    "router_violations $drc_count" \
    "antenna_diodes [llength $eco_diodes]" \
    "antenna_rounds $antenna_rounds" \
    "antenna_violations $antenna_count"] \n]
set file [open $reports/eco.rpt w]
puts $file $summary
puts $file [join $clock_lines \n]
puts $file [join $stitch_lines \n]
puts $file [join $hold_lines \n]
puts $file [join $slew_lines \n]
close $file
puts $summary
if {$drc_count || $antenna_count} {
    fail "route: $drc_count router violations, $antenna_count antenna violations after the ECO"
}

save_stage route
