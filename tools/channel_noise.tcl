source [file dirname [info script]]/../flow/common.tcl

# INPUTS
foreach name {CHANNEL_NOISE_DB CHANNEL_NOISE_SPEF CHANNEL_NOISE_REPORT LEVEL_SDC LANE_LIB LANE_LIB_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "channel noise: $name is not set"
    }
}
foreach name {CHANNEL_NOISE_DB CHANNEL_NOISE_SPEF} {
    if {![file readable $::env($name)]} {
        fail "channel noise: cannot read $::env($name)"
    }
}
if {[catch {read_db $::env(CHANNEL_NOISE_DB)} message]} {
    fail "channel noise: $message"
}
read_libraries
foreach {corner lib} [list slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)] {
    read_liberty -corner $corner $lib
}
set_wire_values
read_constraints $::env(LEVEL_SDC)
if {[catch {with_output_to_variable messages {
        read_spef -keep_capacitive_coupling $::env(CHANNEL_NOISE_SPEF)
    }} message]} {
    fail "channel noise: $::env(CHANNEL_NOISE_SPEF) was not read ($message)"
}

# CHANNEL
# The channel lies between the lane columns, above and below the arm.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set west [$die xMin]
set east [$die xMax]
set arm_bottom [$die yMin]
set arm_top [$die yMax]
set lanes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $centre_x} {
        set west [expr {max($west, [$box xMax])}]
    } else {
        set east [expr {min($east, [$box xMin])}]
    }
    if {[$box yMax] <= $centre_y} {
        set arm_bottom [expr {max($arm_bottom, [$box yMax])}]
    } else {
        set arm_top [expr {min($arm_top, [$box yMin])}]
    }
    incr lanes
}
if {$lanes != 4 || $east <= $west || $arm_top <= $arm_bottom} {
    fail "channel noise: no channel between $lanes blocks"
}

# Top wires may also run over the lanes' edges beside the channel.
set margin [ord::microns_to_dbu 20]
set channel_boxes [list \
    [list [expr {$west - $margin}] [$die yMin] [expr {$east + $margin}] $arm_bottom] \
    [list [expr {$west - $margin}] $arm_top [expr {$east + $margin}] [$die yMax]]]
puts [format "CHANNEL x %.2f to %.2f um, arm y %.2f to %.2f um" \
    [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] \
    [ord::dbu_to_microns $arm_bottom] [ord::dbu_to_microns $arm_top]]

# A net runs along the channel if at least this much of its wire lies in it.
set least_run [ord::microns_to_dbu 100]
set channel_nets {}
set runs [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set layers [dict create]
    set length 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        foreach box $channel_boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
            set dy [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
            if {$dx <= 0 || $dy <= 0} continue
            set along [expr {max($dx, $dy)}]
            dict incr layers [[$shape getTechLayer] getName] $along
            incr length $along
        }
    }
    if {$length >= $least_run} {
        lappend channel_nets [$net getName]
        dict set runs [$net getName] [list $length $layers]
    }
}
if {![llength $channel_nets]} {
    fail "channel noise: no routed net runs along the channel"
}
set channel_nets [lsort -dictionary $channel_nets]

# COUPLINGS
# Each net's capacitance and its largest aggressor, from the parasitics read.
set couplings [dict create]
foreach name $channel_nets {
    with_output_to_variable text { report_net_couplings -digits 2 $name }
    set total ""
    set largest {- 0}
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING)} $line]} continue
        if {[regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} $line -> net total coupled unnamed]} {
            continue
        }
        if {$total ne "" && [regexp {^  (\S+) ([0-9.]+)$} $line -> aggressor value]} {
            if {$value > [lindex $largest 1]} {
                set largest [list $aggressor $value]
            }
            continue
        }
        fail "channel noise: unread line in the couplings of $name: '$line'"
    }
    if {$total eq ""} {
        fail "channel noise: no capacitance for $name in $::env(CHANNEL_NOISE_SPEF)"
    }
    dict set couplings $name [list $total $coupled {*}$largest]
}

# ROUTER FIGURE
# repair_design names only the worst net of those that switching neighbours
# could flip (RSZ-9971), so each net it names is quietened by a strong driver
# in a trial and the repair asked again. Every trial is taken back.
proc sdc_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc worst_noise {quiet {loaded {}}} {
    begin_trial
    foreach name $quiet {
        set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports [sdc_name $name]]
    }
    if {[llength $loaded]} {
        lassign $loaded name load
        set port [get_ports -quiet [sdc_name $name]]
        if {[llength $port]} {
            set_load $load $port
        } else {
            set_load $load [get_nets [sdc_name $name]]
        }
    }
    with_output_to_variable text { repair_design }
    end_trial -undo
    if {![regexp -line {^Iteration \|} $text]} {
        fail "channel noise: repair_design printed no repair table"
    }
    set warnings [regexp -all -line -inline {^.*RSZ-9971.*$} $text]
    if {![llength $warnings]} {
        return {}
    }
    if {[llength $warnings] > 1 || ![regexp {: (\S+) may move by ([0-9.]+) of the supply} [lindex $warnings 0] -> net figure]} {
        fail "channel noise: unread noise warning '[join $warnings { | }]'"
    }
    return [list $net $figure]
}

set warned [dict create]
while {[llength [set worst [worst_noise [dict keys $warned]]]]} {
    lassign $worst net figure
    if {[dict exists $warned $net]} {
        fail "channel noise: $net is still named after its driver was made strong"
    }
    if {![llength [get_ports -quiet [sdc_name $net]]]} {
        fail "channel noise: $net ($figure) is no port, so the nets behind it cannot be listed"
    }
    dict set warned $net $figure
}

# Nets below the threshold get the least load, to 2 fF, that makes the router
# warn of them. The loads climb in steps of 20 fF, since a repair buffers a
# net under a heavy load and so hides its figure (trst_n warned at 100 and
# 120 fF and not at 140 fF). A net that stays quiet up to 400 fF is one that
# the router does not judge: it judges nets ahead of set or reset pins and
# into blocks.
set loads {0.02 0.04 0.06 0.08 0.10 0.12 0.14 0.16 0.18 0.20 0.30 0.40}

proc first_warning {name quiet} {
    set low 0.0
    foreach load $::loads {
        set worst [worst_noise $quiet [list $name $load]]
        if {[llength $worst]} {
            break
        }
        set low $load
    }
    if {![llength $worst]} {
        return {}
    }
    if {[lindex $worst 0] ne $name} {
        fail "channel noise: a load on $name made the router name [lindex $worst 0]"
    }
    set high $load
    set figure [lindex $worst 1]
    while {$high - $low > 0.002} {
        set middle [expr {($low + $high) / 2}]
        set worst [worst_noise $quiet [list $name $middle]]
        if {[llength $worst] && [lindex $worst 0] eq $name} {
            set high $middle
            set figure [lindex $worst 1]
        } else {
            set low $middle
        }
    }
    return [list [expr {1000 * $high}] $figure]
}

# REPORT
set report [open $::env(CHANNEL_NOISE_REPORT) w]
set header [format "%-18s %-22s %8s %8s %-18s %8s %7s %12s %9s" \
    net layers run_um total_fF largest_aggressor fF figure headroom_fF at_figure]
puts $report $header
puts $header
set failed {}
foreach name $channel_nets {
    lassign [dict get $runs $name] length layers
    set layer_list {}
    foreach {layer along} $layers {
        lappend layer_list [format "%s:%.0f" $layer [ord::dbu_to_microns $along]]
    }
    lassign [dict get $couplings $name] total coupled aggressor value
    set headroom -
    set at_figure -
    if {[dict exists $warned $name]} {
        set figure [dict get $warned $name]
        lappend failed $name
    } else {
        set probe [first_warning $name [dict keys $warned]]
        if {[llength $probe]} {
            set figure below
            lassign $probe headroom at_figure
            set headroom [format %.0f $headroom]
        } else {
            set figure none
        }
    }
    set line [format "%-18s %-22s %8.1f %8.1f %-18s %8.1f %7s %12s %9s" $name [join $layer_list ,] \
        [ord::dbu_to_microns $length] $total $aggressor $value $figure $headroom $at_figure]
    puts $report $line
    puts "CHANNEL $line"
}
dict for {net figure} $warned {
    if {$net ni $channel_nets} {
        puts "CHANNEL note: $net, outside the channel, may move by $figure of the supply"
    }
}
close $report

if {[llength $failed]} {
    fail "channel noise: [llength $failed] of [llength $channel_nets] nets in the channel may flip ([join $failed {, }])"
}
pass channel_noise "[llength $channel_nets] nets in the channel, none that the router warns of"
