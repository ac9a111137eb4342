source [file dirname [info script]]/../common.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $::env(LANE_NETLIST)
link_design trk_lane
read_constraints $::env(LEVEL_SDC)

# Each tied pin gets a tie cell of its own beside it, so no tie net spans the lane.
repair_tie_fanout -separation 1.0 [lindex $tie_cells 0]
repair_tie_fanout -separation 1.0 [lindex $tie_cells 1]

# AREA COUNT
# Flip-flops count at the area of their scan twins, which replace them
# before placement.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core holds cells and macros at the planned utilization, at 1.6:1. A
# grade that keeps an earlier outline gives it as LANE_OUTLINE, width and
# height in um, which must lie on sites and rows.
set utilization 0.53
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "OUTLINE cells %.0f um2 (flip-flops as scan twins), macros %.0f um2" $cell_area $macro_area]
if {[info exists ::env(LANE_OUTLINE)] && $::env(LANE_OUTLINE) ne ""} {
    lassign $::env(LANE_OUTLINE) width height
    foreach {value step what} [list $width $site_width sites $height $row_height rows] {
        if {abs($value / $step - round($value / $step)) > 1e-6} {
            fail "outline: LANE_OUTLINE $::env(LANE_OUTLINE) is not on the $what"
        }
    }
    puts [format "OUTLINE given: %.2f x %.2f um" $width $height]
} else {
    set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
    set height [expr {ceil($width / $aspect / $row_height) * $row_height}]
    puts [format "OUTLINE core (%.0f + %.0f) / %.2f = %.0f um2" $cell_area $macro_area $utilization $core_area]
    puts [format "OUTLINE width sqrt(%.0f x %.1f) = %.2f um, height %.2f um, on sites and rows" \
        $core_area $aspect $width $height]
}
puts [format "OUTLINE utilization %.1f%%, aspect %.3f" \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# MACROS
# Banks and template by master and instance name, the tile buffer by master.
proc find_macro {master_pattern name_pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $master_pattern [[$inst getMaster] getName]] &&
            [regexp $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "macros: [llength $found] instances of $master_pattern match $name_pattern"
    }
    return [lindex $found 0]
}

set bank_w0 [find_macro RM_IHPSG13_1P_512x64_* {^u_w0[./]}]
set bank_w1 [find_macro RM_IHPSG13_1P_512x64_* {^u_w1[./]}]
set bank_w2 [find_macro RM_IHPSG13_1P_512x64_* {^u_w2[./]}]
set template [find_macro RM_IHPSG13_1P_512x64_* {^u_t[./]}]
set tile_buffer [find_macro RM_IHPSG13_1P_256x48_* {.}]

set bank_width [expr {double([[$bank_w0 getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$bank_w0 getMaster] getHeight]) / $dbu}]
set tile_width [expr {double([[$tile_buffer getMaster] getWidth]) / $dbu}]

# North row against the north edge, its capture band below it, then the south
# row with the central gap through which the north buses reach the datapath.
set north_band 170.0
set tile_lift 120.0                      ;# room under the tile buffer for its port registers
set north_row [expr {$height - $bank_height}]
set south_row [expr {$north_row - $north_band - $bank_height}]
set gap [expr {$width - 2 * $bank_width}]
puts [format "OUTLINE north band %.1f um, south band %.1f um, central gap %.1f um" \
    $north_band $south_row $gap]
if {$gap < 100.0 || $south_row < 300.0} {
    fail "macros: the outline leaves a gap of $gap um or a south band of $south_row um"
}

set east_column [expr {$width - $bank_width}]
set placements [list \
    $bank_w0 0 $north_row \
    $bank_w1 $east_column $north_row \
    $bank_w2 0 $south_row \
    $template $east_column $south_row \
    $tile_buffer [expr {$width - $tile_width}] $tile_lift]
foreach {inst x y} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop a halo short of every macro. The pin side keeps the full halo
# too, since cells against the pins would take their vias' tracks.
set halo_x [expr {20 * $site_width}]
set halo_y [expr {2 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst $macros {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# The central gap carries the north row's buses down to the datapath, so the
# placer may fill only two fifths of it.
create_blockage -region [list $bank_width $south_row $east_column [expr {$south_row + $bank_height}]] \
    -max_density 40

# CAPTURE STRIPS
# Every macro output goes straight into its capture register, which must sit
# against the macro's pin edge to meet the read time. The registers behind
# each macro's outputs, at most two cells on, are held to a strip of eight
# rows below it.
proc capture_registers {macro} {
    set found {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
                    lappend found $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

set strip_height [expr {8 * $row_height}]
foreach inst $macros {
    set box [$inst getBBox]
    set strip_top [expr {[$box yMin] - round($halo_y * $dbu)}]
    set strip_bottom [expr {$strip_top - round($strip_height * $dbu)}]
    set name capture_[lindex [split [$inst getName] .] 0]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $strip_bottom [$box xMax] $strip_top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set registers [capture_registers $inst]
    foreach register $registers {
        $group addInst $register
    }
    puts "CAPTURE $name: [llength $registers] registers"
}

# MACRO LEGALITY
set grid [expr {round($manufacturing_grid * $dbu)}]
set die [$block getDieArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macros: $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macros: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "macros: $name is in [$inst getOrient], not R0"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros: $name overlaps [$other getName]"
        }
    }
}
pass macros "[llength $macros] macros in R0, inside the die, on grid, apart"

# PINS
# All on the south edge in its east third, one slice for each interface in
# the order west to east, four tracks a pin.
set interfaces {
    pixels   {^pix_}
    bist     {^bist_}
    settings {^(cfg|sts)_}
    scan     {^(scan_|test_mode$)}
    results  {^res_}
    clock    {^(clk|rst_n)$}
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort -dictionary $ports]
set pin_pitch [expr {4 * $track_pitch_x}]
set slice_gap 10.0
set east_third [expr {round($width * 2 / 3 / $track_pitch_x) * $track_pitch_x}]
set position $east_third
foreach {interface pattern} $interfaces {
    set members [lsearch -all -inline -regexp $ports $pattern]
    set ports [lsearch -all -inline -not -regexp $ports $pattern]
    if {![llength $members]} {
        fail "pins: no port of the $interface interface"
    }
    set end [expr {$position + [llength $members] * $pin_pitch}]
    set_io_pin_constraint -pin_names $members -region bottom:$position-$end
    set_io_pin_constraint -pin_names $members -group -order
    puts [format "PINS %-8s %3d pins at x %.2f to %.2f" $interface [llength $members] $position $end]
    set position [expr {$end + $slice_gap}]
}
if {[llength $ports]} {
    fail "pins: ports of no interface: $ports"
}
if {$position > $width} {
    fail "pins: the interfaces need [expr {$position - $east_third}] um of the south edge"
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance $pin_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] != [$die yMin] || $centre < round($east_third * $dbu) ||
                $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "pins: [$bterm getName] on $layer at x [expr {$centre / $dbu}] um is off the east third of the south edge"
            }
        }
    }
}
pass pins "[llength [$block getBTerms]] ports on Metal2 to Metal5 in the east third of the south edge"

save_stage floorplan
