source [file dirname [info script]]/../common.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(LANE_LEF)] {
    read_lef $lef
}
read_libraries
foreach {corner lib} [list slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)] {
    if {$lib ne ""} {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(TOP_NETLIST)
link_design trk_top
read_constraints $::env(LEVEL_SDC)

# TIE CELLS
repair_tie_fanout -separation 1.0 [lindex $tie_cells 0]
repair_tie_fanout -separation 1.0 [lindex $tie_cells 1]

# LANE SIZE
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [$db findMaster trk_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
if {[$lane_master getWidth] % round($track_pitch_x * $dbu)} {
    fail "floorplan: the lane's width of $lane_width um is off the $track_pitch_x um track pitch"
}

# OUTLINE
# The channel is 81 vertical tracks (38.88 um), so that the pins of the
# mirrored lanes stay on the top's tracks. The lane's n-well reaches 0.24 um
# past its east and west edges, and its edge rails and their via stacks
# 0.63 um past its north and south edges, so each lane stands one track in
# from the die's east or west edge and two from its north or south edge, and
# no shape crosses the top's outline.
set channel [expr {81 * $track_pitch_x}]
set inset_x $track_pitch_x
set inset_y [expr {2 * $track_pitch_y}]
set side [expr {2 * ($inset_x + $lane_width) + $channel}]
set channel_west [expr {$inset_x + $lane_width}]
set channel_east [expr {$channel_west + $channel}]
set arm_bottom [expr {$inset_y + $lane_height}]
set arm_top [expr {$side - $inset_y - $lane_height}]
puts [format "OUTLINE lane %.2f x %.2f um, channel %.2f um, side %.2f um, arm %.2f um tall" \
    $lane_width $lane_height $channel $side [expr {$arm_top - $arm_bottom}]]

# Rows fill the arm alone. They stop a row beyond the lanes' keep-out,
# because the grid drops the via stacks of an edge rail that reach into it.
set lane_keepout [expr {2 * $row_height}]
set row_keepout [expr {$lane_keepout + $row_height}]
set edge_keepout [expr {20 * $site_width}]
set core_bottom [expr {$arm_bottom + $row_keepout}]
set rows [expr {int(($arm_top - $row_keepout - $core_bottom) / $row_height)}]
set core_top [expr {$core_bottom + $rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $side $side] \
    -core_area [list $edge_keepout $core_bottom [expr {$side - $edge_keepout}] $core_top]
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# LANES
# Each lane sits in its corner, just inside the die's outer edges, mirrored so
# that its pins lie on the arm next to the vertical centre line. The lanes
# lie outside the core, which place_macro refuses, so the database places them.
set corners [dict create \
    u_lane0 [list $inset_x $arm_top R0] \
    u_lane1 [list $channel_east $arm_top MY] \
    u_lane2 [list $inset_x $inset_y MX] \
    u_lane3 [list $channel_east $inset_y R180]]
set lanes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $lane_master} {
        lappend lanes [$inst getName]
    }
}
if {[lsort $lanes] ne [lsort [dict keys $corners]]} {
    fail "lanes: found [lsort $lanes], expected [dict keys $corners]"
}
foreach name $lanes {
    lassign [dict get $corners $name] x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set keepout [expr {round($lane_keepout * $dbu)}]
    odb::dbBox_create $inst $keepout $keepout $keepout $keepout
    puts [format "LANE %s %s at %.2f %.2f" $name $orient $x $y]
}

# CHANNEL
# The arm's rows end at the lanes, so these blockages only keep later steps
# from putting cells between the lanes.
create_blockage -region [list $channel_west 0 $channel_east $arm_bottom]
create_blockage -region [list $channel_west $arm_top $channel_east $side]

# PINS
# The pixel port and the tracking output take the arm's ends. The ring, TAP,
# boundary register and scan pins stand at the channel's ends, whose wires
# run down the channel to the arm.
set arm_span "$core_bottom-$core_top"
set channel_span "[expr {$channel_west + 2}]-[expr {$channel_east - 2}]"
set sides [list \
    left   $arm_span     {clk rst_n pix_*} \
    right  $arm_span     {trk_*} \
    top    $channel_span {ring_*} \
    bottom $channel_span {tck tms tdi tdo tdo_en trst_n bsr_* scan_*}]
set placed {}
foreach {edge span patterns} $sides {
    set ports [get_ports $patterns]
    set_io_pin_constraint -pin_names $ports -region $edge:$span
    foreach port $ports {
        lappend placed [get_full_name $port]
    }
    puts "PINS $edge: [llength $ports] ports"
}
set loose {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        lappend loose [get_full_name $port]
    }
}
if {[llength $loose]} {
    fail "pins: ports of no edge: $loose"
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# A grade that keeps an earlier top's pins gives their places as
# TOP_PIN_PLACES, a file of name, layer, centre and size in um.
if {[info exists ::env(TOP_PIN_PLACES)] && $::env(TOP_PIN_PLACES) ne ""} {
    set source [open $::env(TOP_PIN_PLACES)]
    set given {}
    foreach line [split [read $source] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} {
            fail "pins: unread line in $::env(TOP_PIN_PLACES): $line"
        }
        lassign $line name layer x y width height
        if {[get_ports -quiet $name] eq ""} {
            fail "pins: $::env(TOP_PIN_PLACES) names $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
            $bpin setPlacementStatus PLACED
        }
        lappend given $name
    }
    close $source
    set missing [lmap name $placed {expr {$name in $given ? [continue] : $name}}]
    if {[llength $missing]} {
        fail "pins: $::env(TOP_PIN_PLACES) leaves out [llength $missing] ports, first [lindex $missing 0]"
    }
    puts "PINS [llength $given] ports placed as $::env(TOP_PIN_PLACES) gives"
}
pass pins "[llength $placed] ports on their edges"

save_stage floorplan
