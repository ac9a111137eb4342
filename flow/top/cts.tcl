source [file dirname [info script]]/../common.tcl

load_stage place
read_libraries
foreach {corner lib} [list slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)] {
    if {$lib eq ""} {
        fail "clock: the lane has no $corner timing view"
    }
    read_liberty -corner $corner $lib
}
set_wire_values
read_constraints $::env(LEVEL_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LEVEL_DIR)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set clock_net [$block findNet clk]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Midpoint of the early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "clock: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc clock_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner $pin }
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
        fail "clock: no slew at $pin"
    }
    return $slew
}

source [file dirname [info script]]/../fanout.tcl

proc tree_loads {net {skip ""}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ($skip eq "" || ![string match $skip [[$iterm getInst] getName]])} {
            lappend loads $iterm
        }
    }
    return $loads
}

# LANE INSERTION DELAY
# Each lane view gives the latency from the clock pin to the lane's latest
# register as max_clock_tree_path, against the slew at the pin. The spine's
# registers are aimed at that, which puts them at most about 0.1 ns behind the
# lane's mean register, on the safe side for hold into the lanes.
proc read_numbers {text} {
    split [string map {" " ""} $text] ,
}

proc insertion_table {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set at [string first {pin("clk")} $text]
    if {$at >= 0} {
        set at [string first {timing_type : max_clock_tree_path;} $text $at]
    }
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        fail "clock: no max_clock_tree_path on the clock pin in $lib"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
        fail "clock: no index of $template in $lib"
    }
    list [read_numbers $index] [read_numbers $values]
}

set insertion_tables [dict create slow [insertion_table $::env(LANE_LIB)] fast [insertion_table $::env(LANE_LIB_FAST)]]

proc lane_insertion {corner slew} {
    lassign [dict get $::insertion_tables $corner] slews delays
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i $i+1] s0 s1
    lassign [lrange $delays $i $i+1] d0 d1
    set t [expr {max(0.0, min(1.0, ($slew - $s0) / ($s1 - $s0)))}]
    expr {$d0 + $t * ($d1 - $d0)}
}

# Latency of the lane registers at a corner: the pin's arrival plus the view's insertion
proc lane_register_arrival {name corner} {
    set pin $name/clk
    expr {[clock_arrival $pin $corner] + [lane_insertion $corner [clock_slew $pin $corner]]}
}

proc lane_mean_arrival {corner} {
    set sum 0.0
    foreach name $::lanes {
        set sum [expr {$sum + [lane_register_arrival $name $corner]}]
    }
    expr {$sum / [llength $::lanes]}
}

# PORT BUFFERS
# Every port that switches must meet a buffer before any logic. Placement's
# repairs gave most of them one, and this gives the rest theirs. Clock inputs
# and ports under case analysis are left as they are.
buffer_ports -inputs -outputs
detailed_placement

# LANE CLOCK PINS
# The lanes leave the clock net before the tree is built, so that the tree
# balances the spine's registers alone. Branches of their own join them again.
foreach name $lanes {
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
        fail "clock: $name/clk is not on clk"
    }
    $iterm disconnect
}

# TREES
# Leaf clusters of eight at most, for the cells' fanout limit of eight, which
# holds on clock nets too. The skew bound keeps later repairs from spending
# skew on data paths. ring_clk and tck get their small trees in the same call.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.tree.rpt
set ::clock_tree_built 1

# TRUNK
# From the west pin the tree is a single line of cells to the spine's centre,
# where it first branches. The lanes' branches start from that net.
set trunk {}
set inverted 0
set branch_net $clock_net
while 1 {
    set loads [tree_loads $branch_net]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} break
    set inst [[lindex $loads 0] getInst]
    lappend trunk $inst
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
    set branch_net [[repeater_output $inst] getNet]
}
# Where the trunk ends on an inverter, the lanes branch off the upright net
# before it.
while {$inverted && [llength $trunk]} {
    set inst [lindex $trunk end]
    set trunk [lrange $trunk 0 end-1]
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
    set branch_net [expr {[llength $trunk] ? [[repeater_output [lindex $trunk end]] getNet] : $clock_net}]
}
if {$inverted || ![llength $trunk]} {
    fail "clock: no upright trunk net before the tree's first branch"
}
set branch_driver [lindex $trunk end]
lassign [$branch_driver getLocation] x y
set branch_x [microns $x]
set branch_y [microns $y]
foreach inst $trunk {
    lassign [$inst getLocation] x y
    puts [format "TRUNK %-24s %-14s at %7.1f %7.1f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts [format "TRUNK branches on %s at %.1f %.1f um, %.3f ns" [$branch_net getName] $branch_x $branch_y \
    [clock_arrival [$branch_driver getName]/[[[repeater_output $branch_driver] getMTerm] getName] slow]]

# Each chain starts at the branch point, runs upright to the row beside the
# lane's clock pin and along that row to the pin.
set core [$block getCoreArea]
proc lane_path {name} {
    set pin [[[$::block findInst $name] findITerm clk] getBBox]
    set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[microns [$pin yMin]] > $::branch_y} {
        set row_y [expr {[microns [$::core yMax]] - $::row_height}]
    } else {
        set row_y [microns [$::core yMin]]
    }
    list $::branch_x $::branch_y $::branch_x $row_y $pin_x $row_y
}

proc along_path {path share} {
    set length 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set left [expr {$share * $length}]
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$left <= $step && $step > 0} {
            set t [expr {$left / $step}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        }
        set left [expr {$left - $step}]
    }
    lrange $path end-1 end
}

proc new_repeater {cell name x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_clock]
    [$inst findITerm X] connect $net
    return $net
}

# Chains and their nets are PREFIX_STAGE and PREFIX_STAGE_clock.
proc remove_chain {prefix} {
    for {set stage 0} {[set inst [$::block findInst ${prefix}_$stage]] ne "NULL"} {incr stage} {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# LANE BRANCHES
# Stages and drive are chosen by trials on global routes, which come close to
# the extracted arrivals where placement estimates do not over these lengths.
# A first round finds each lane's earliest arrival, and a second brings every
# lane to the latest of those, so that the four lanes are clocked alike.
proc build_lane_chain {name stages cell} {
    remove_chain lane_clock_$name
    set path [lane_path $name]
    set input $::branch_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [along_path $path [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]] x y
        set input [new_repeater $cell lane_clock_${name}_$stage $x $y $input]
    }
    [[$::block findInst $name] findITerm clk] connect $input
}

proc lane_chain_arrivals {name stages cell} {
    global_route -start_incremental
    [[$::block findInst $name] findITerm clk] disconnect
    build_lane_chain $name $stages $cell
    global_route -end_incremental
    estimate_parasitics -global_routing
    lmap corner $::corners {clock_arrival $name/clk $corner}
}

foreach name $lanes {
    build_lane_chain $name 2 sg13g2_buf_8
}
global_route -allow_congestion

# The first round takes the earliest slow arrival, the second the smallest
# miss against the latest lane's arrivals at either corner. The second round
# runs again once the spine's delay line has lightened the branch net.
set chain_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set earliest [dict create]

proc balance_lanes {round} {
    global earliest aims
    foreach name $::lanes {
        set best {}
        foreach stages {1 2 3 4} {
            foreach cell $::chain_cells {
                set arrivals [lane_chain_arrivals $name $stages $cell]
                if {$round == 1} {
                    set miss [lindex $arrivals 0]
                } else {
                    set miss [tcl::mathfunc::max {*}[lmap arrival $arrivals aim $aims {expr {abs($arrival - $aim)}}]]
                }
                if {[clock_slew $name/clk slow] < 0.15 && (![llength $best] || $miss < [lindex $best 0])} {
                    set best [list $miss $stages $cell $arrivals]
                }
            }
        }
        if {![llength $best]} {
            fail "clock: no chain to $name/clk keeps the slew under 0.15 ns"
        }
        lassign $best miss stages cell arrivals
        lane_chain_arrivals $name $stages $cell
        if {$round == 1} {
            dict set earliest $name $arrivals
        }
        puts [format "LANE round %d %s %d x %s, pin at %.3f ns slow, %.3f ns fast on global routes" \
            $round $name $stages $cell {*}$arrivals]
    }
    if {$round == 1} {
        set aims [lmap index {0 1} {tcl::mathfunc::max {*}[lmap {name arrivals} $earliest {lindex $arrivals $index}]}]
    }
}

balance_lanes 1
balance_lanes 2

# DELAY LINES
# A line of buffers between a tree net and its loads holds the tree behind it
# back. The last stage is the buffer of the size of the net's own driver, which
# the tree chose for these loads. The length is the one with the smallest
# miss at the worse of the two corners, since the buffers and the lanes scale
# differently between them.
proc build_delay {prefix source loads stages cell last_cell x y} {
    remove_chain $prefix
    set input $source
    for {set stage 0} {$stage < $stages} {incr stage} {
        set master [expr {$stage == $stages - 1 ? $last_cell : $cell}]
        set input [new_repeater $master ${prefix}_$stage [expr {$x + 6.0 * ($stage + 1)}] $y $input]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}

# The miss at each corner is the clock's mean register arrival less the aim
# that the command prefix gives for the corner.
proc delay_misses {prefix source loads stages cell last_cell x y clock aim} {
    global_route -start_incremental
    build_delay $prefix $source $loads $stages $cell $last_cell $x $y
    global_route -end_incremental
    estimate_parasitics -global_routing
    lmap corner $::corners {expr {[mean_clock_arrival $clock $corner] - [{*}$aim $corner]}}
}

proc choose_delay {prefix source loads last_cell x y clock aim most} {
    set best {}
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        for {set stages 0} {$stages <= $most} {incr stages} {
            set misses [delay_misses $prefix $source $loads $stages $cell $last_cell $x $y $clock $aim]
            set worst [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
            if {![llength $best] || $worst < [lindex $best 0]} {
                set best [list $worst $stages $cell $misses]
            }
            if {[lindex $misses 0] > 0} break
        }
    }
    lassign $best worst stages cell misses
    delay_misses $prefix $source $loads $stages $cell $last_cell $x $y $clock $aim
    puts [format "DELAY %s: %d stages of %s ending in %s, %s against its aim %+.3f ns slow, %+.3f ns fast" \
        $prefix $stages $cell $last_cell $clock {*}$misses]
}

proc driver_buffer {inst} {
    regsub {^sg13g2_inv_} [[$inst getMaster] getName] sg13g2_buf_
}

# SPINE DELAY
# The lane registers sit a lane insertion delay behind their pins, longer
# than the spine's whole tree, so the spine's tree is held back at the branch
# point by the difference.
set spine_loads [tree_loads $branch_net lane_clock_*]
choose_delay spine_delay $branch_net $spine_loads [driver_buffer $branch_driver] $branch_x $branch_y clk lane_mean_arrival 24
balance_lanes 3
choose_delay spine_delay $branch_net $spine_loads [driver_buffer $branch_driver] $branch_x $branch_y clk lane_mean_arrival 24

# RING AND TEST CLOCK DELAY
# In scan shift the tester drives all three clocks with one waveform and the
# paths between them are timed, the functional crossings included. The small
# ring_clk and tck trees are therefore held back to the spine's mean arrival,
# by a line at the first cell of each tree.
proc spine_arrival {corner} {
    mean_clock_arrival clk $corner
}

foreach clock {ring_clk tck} {
    set port_net [[$block findBTerm $clock] getNet]
    set loads [tree_loads $port_net]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
        fail "clock: the $clock tree does not start with one cell"
    }
    set first [[lindex $loads 0] getInst]
    lassign [$first getLocation] x y
    choose_delay ${clock}_delay $port_net $loads [driver_buffer $first] [microns $x] [microns $y] $clock spine_arrival 32
}

# Repairs keep the branches and the delay lines as built.
foreach inst [$block getInsts] {
    if {[regexp {^(lane_clock_|spine_delay_|ring_clk_delay_|tck_delay_)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}

# FANOUT TREES
# The shift enable (scan_en qualified by test_mode) and the reset nets reach
# over a thousand pins across the arm and into the lanes, and placement strung
# buffers on them up to 14 deep.
set roots [list [tree_root [[[$block findInst u_lane0] findITerm scan_en] getNet]]]
foreach inst [$block getInsts] {
    set pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "rst_n" : "RESET_B"}]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [tree_root [$pin getNet]]
    set tied 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied && $root ni $roots} {
        lappend roots $root
    }
}
set rebuilt 0
foreach root $roots {
    if {[llength [lindex [tree_sinks $root] 0]] > 8} {
        rebuild_fanout_tree $root [expr {$rebuilt ? "reset_tree_$rebuilt" : "shift_enable_tree"}]
        incr rebuilt
    }
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets count from the mean register arrival, so the constraints
# are read again on the built tree.
read_constraints $::env(LEVEL_SDC)

# MODES
# Scan shift times the paths between the three clocks, which the tester then
# drives with one waveform, and capture holds test_mode high. Both join the
# functional mode with scenes of their own at each corner, so that repairs
# see them too. The functional scenes keep the corner names.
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
pass modes "[llength $modes] modes on [llength [sta::scenes]] scenes"
estimate_parasitics -placement
repair_design

repair_timing -setup {*}[setup_margin]

# PORT BUFFERS AFTER REPAIR
# Repair can take out a reset tree's first buffer and hang its loads on the
# port's own net. Such a port gets a buffer again, beside its pin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {![is_repeater [$iterm getInst]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set name [$bterm getName]
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] port_buffer_$name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    puts "PORT $name buffered again, [llength $loads] loads"
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}
pass placement "check_placement found no fault"
check_supplies 0
estimate_parasitics -placement

# AREA
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set hold_share [expr {100 * $hold_area / $cell_area}]
puts [format "AREA cells %.0f um2, %d hold cells %.0f um2 (%.1f%%)" $cell_area $hold_count $hold_area $hold_share]

# LANE CLOCK BALANCE
# Judged on global routes, as the branches were built.
global_route -allow_congestion
estimate_parasitics -global_routing
set balance_lines {}
foreach corner $corners {
    set spine [mean_clock_arrival clk $corner]
    lappend balance_lines [format "spine_mean_arrival_%s_ns %.3f" $corner $spine]
    foreach name $lanes {
        set pin [clock_arrival $name/clk $corner]
        set insertion [lane_insertion $corner [clock_slew $name/clk $corner]]
        lappend balance_lines [format "lane_clock_%s_%s_ns pin %.3f + insertion %.3f = %.3f, spine %+.3f" \
            $name $corner $pin $insertion [expr {$pin + $insertion}] [expr {$spine - $pin - $insertion}]]
    }
    foreach clock {ring_clk tck} {
        lappend balance_lines [format "%s_mean_arrival_%s_ns %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts [join $balance_lines \n]
estimate_parasitics -placement

# REPORTS
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $reports/cts.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/cts.hold.rpt
report_checks -corner shift_fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/cts.shift_hold.rpt

set timing_lines {}
foreach mode $modes {
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        lappend timing_lines [format "%s_%s setup_wns_ns %.3f tns %.3f hold_wns_ns %.3f tns %.3f" $mode $corner \
            [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
}
with_output_to_variable area { report_design_area }
set summary [join [concat $timing_lines $balance_lines [list \
    [format "hold_cells %d" $hold_count] \
    [format "hold_area_um2 %.0f (%.1f%% of %.0f um2 of cells)" $hold_area $hold_share $cell_area] \
    "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/cts.rpt w]
puts $file $summary
close $file

if {$hold_share >= 10} {
    fail [format "hold: the hold cells take %.1f%% of the cell area" $hold_share]
}

save_stage cts
