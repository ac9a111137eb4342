source [file dirname [info script]]/../common.tcl

load_stage place
read_libraries
set_wire_values

# The kit's flow setup gives the vias a tenth of the technology LEF's
# resistance. Sign-off extracts with the LEF's, so the estimates take it too.
foreach {layer ohms} $::env(CUT_OHMS) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

read_constraints $::env(LEVEL_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LEVEL_DIR)

set clock_net [$block findNet clk]
set halo_y [expr {2 * $row_height}]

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

# SRAM CLOCK PINS
# Both clock pins of every macro leave the clock net before the tree is built,
# so the tree balances the registers alone.
set macros {}
foreach name {u_w0 u_w1 u_w2 u_t u_p} {
    set macro [$block findInst $name.u_macro]
    if {$macro eq "NULL"} {
        fail "clock: no macro $name.u_macro"
    }
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$macro findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            fail "clock: $name.u_macro/$pin is not on clk"
        }
        $iterm disconnect
    }
    lappend macros $name $macro
}

# PORT BUFFERS
# Every port that reaches a cell other than a buffer gets a buffer of its own
# beside its pin, so the top meets each lane pin through one known cell.
# The clock port has the tree's root buffer, and an unread port needs none.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq $clock_net || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {max([$box yMin], [[$block getCoreArea] yMin])}]]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_net]
    lappend port_buffers [get_full_name $buffer]
}
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
}
puts "PORT BUFFERS [llength $port_buffers] added"

# GAP MOUTH
# Below the central gap the north row's buses meet the south row's outputs,
# and global routing overflowed there at full cell density. The cells in the mouth, a gap's width either side of it and 100 um
# deep, keep one free site on each side, and the placement is then improved
# for room to route as well as wire length and timing.
set west_box [[$block findInst u_w2.u_macro] getBBox]
set east_box [[$block findInst u_t.u_macro] getBBox]
set gap [expr {[microns [$east_box xMin]] - [microns [$west_box xMax]]}]
set mouth [list [expr {[microns [$west_box xMax]] - $gap / 2}] [expr {[microns [$west_box yMin]] - 100.0}] \
    [expr {[microns [$east_box xMin]] + $gap / 2}] [microns [$west_box yMin]]]
set padded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lassign $mouth x0 y0 x1 y1
    if {[microns $x] > $x0 && [microns $x] < $x1 && [microns $y] > $y0 && [microns $y] < $y1} {
        lappend padded [$inst getName]
    }
}
puts "GAP MOUTH [llength $padded] cells padded in {$mouth}"
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
detailed_placement
estimate_parasitics -placement
improve_placement

# TREE
# Leaf clusters of eight at most, since the cells' fanout limit of eight holds
# on clock nets too. The skew bound keeps the builder and later repairs from
# spending skew on data paths.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.tree.rpt

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Tree nets that carry the clock upright, in order from the root
proc upright_tree_nets {} {
    set found {}
    set queue [list [list $::clock_net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            set next_inverted [expr {$inverted ^ ($kind eq "inv")}]
            if {!$next_inverted} {
                lappend found [$output getNet]
            }
            lappend queue [list [$output getNet] $next_inverted]
        }
    }
    return $found
}

# SRAM CLOCK BRANCH
# The macros take their clock 0.5 to 0.7 ns ahead of the mean register arrival
# at the slow corner, which lengthens the read path and covers most of the
# macros' input hold. Each macro gets a chain of repeaters from the first
# upright tree net with room for five more loads. A chain starts at the pin of
# that net nearest to the macro, or at the central gap below the south row,
# whichever way is shorter and passes no macro. It runs upright to the row
# below the macro's pin edge and along that row to the clock pins. Its length
# and drive are chosen by timing trials, twice round, since the chains share
# their source net.
set source_net ""
foreach net [upright_tree_nets] {
    if {[llength [$net getITerms]] + [llength $macros] / 2 <= 8} {
        set source_net $net
        break
    }
}
if {$source_net eq ""} {
    fail "clock: no upright tree net with room for the SRAM branch"
}

set starts [list \
    [expr {([microns [$west_box xMax]] + [microns [$east_box xMin]]) / 2}] \
    [expr {[microns [$west_box yMin]] - $halo_y - $row_height / 2}]]
foreach iterm [$source_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend starts [microns $x] [microns $y]
}

proc path_is_clear {path} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        foreach {name macro} $::macros {
            set box [$macro getBBox]
            if {max($x0, $x1) > [microns [$box xMin]] && min($x0, $x1) < [microns [$box xMax]] &&
                max($y0, $y1) > [microns [$box yMin]] - $::halo_y &&
                min($y0, $y1) < [microns [$box yMax]] + $::halo_y} {
                return 0
            }
        }
    }
    return 1
}

proc chain_path {macro} {
    set a_clk [[$macro findITerm A_CLK] getBBox]
    set bist_clk [[$macro findITerm A_BIST_CLK] getBBox]
    set pin_x [expr {([microns [$a_clk xMin]] + [microns [$bist_clk xMax]]) / 2}]
    set row_y [expr {[microns [[$macro getBBox] yMin]] - $::halo_y - $::row_height / 2}]
    set best {}
    foreach {x y} $::starts {
        set path [list $x $y $x $row_y $pin_x $row_y]
        set length [expr {abs($row_y - $y) + abs($pin_x - $x)}]
        if {[path_is_clear $path] && (![llength $best] || $length < [lindex $best 0])} {
            set best [list $length $path]
        }
    }
    if {![llength $best]} {
        fail "clock: no clear way for the clock chain of [$macro getName]"
    }
    lindex $best 1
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

proc remove_chain {name} {
    set insts {}
    set nets {}
    for {set stage 0} {[set inst [$::block findInst sram_repeater_${name}_$stage]] ne "NULL"} {incr stage} {
        lappend insts $inst
    }
    for {set stage 0} {[set net [$::block findNet sram_clock_${name}_$stage]] ne "NULL"} {incr stage} {
        lappend nets $net
    }
    foreach object [concat $insts $nets] {
        $object setDoNotTouch 0
    }
    foreach inst $insts {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# The first repeater stands at the start and the last beside the clock pins,
# which its net sram_clock_NAME_LAST carries. The nets are marked as clock
# nets, since as plain signals their global routes grew longer once hold
# cells came in, and the SRAMs lost up to 0.07 ns of their lead.
proc build_chain {name macro stages cell} {
    remove_chain $name
    set path [chain_path $macro]
    set input $::source_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [along_path $path [expr {double($stage) / ($stages - 1)}]] x y
        set inst [odb::dbInst_create $::block [$::db findMaster $cell] sram_repeater_${name}_$stage]
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::block sram_clock_${name}_$stage]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        set input $net
    }
    foreach pin {A_CLK A_BIST_CLK} {
        [$macro findITerm $pin] connect $input
    }
}

proc sram_lead {macro corner} {
    expr {[mean_clock_arrival clk $corner] - [clock_arrival [$macro getName]/A_CLK $corner]}
}

# Chains are judged on global routes, whose arrivals came within 0.07 ns of
# the extracted ones, where placement estimates were up to 0.19 ns off.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {name macro} $macros {
    build_chain $name $macro 3 sg13g2_buf_4
}
global_route -allow_congestion

proc chain_lead {name macro stages cell} {
    global_route -start_incremental
    build_chain $name $macro $stages $cell
    global_route -end_incremental
    estimate_parasitics -global_routing
    sram_lead $macro slow
}

set chain_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc tune_chains {rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        foreach {name macro} $::macros {
            set best {}
            for {set stages 2} {$stages <= 6} {incr stages} {
                foreach cell $::chain_cells {
                    set lead [chain_lead $name $macro $stages $cell]
                    set miss [expr {abs($lead - $::sram_lead_aim)}]
                    if {![llength $best] || $miss < [lindex $best 0]} {
                        set best [list $miss $stages $cell $lead]
                    }
                }
            }
            lassign $best miss stages cell lead
            chain_lead $name $macro $stages $cell
            puts [format "SRAM %-4s %d x %s from %s, lead %.3f ns on global routes" \
                $name $stages $cell [lrange [chain_path $macro] 0 1] $lead]
        }
    }
}

# Repairs keep the branch as built.
proc keep_branch {} {
    foreach inst [$::block getInsts] {
        if {[string match sram_repeater_* [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach net [$::block getNets] {
        if {[string match sram_clock_* [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
}

tune_chains 2
keep_branch
detailed_placement
estimate_parasitics -placement

# TREE CHECKS
# Every register clock pin hangs on a tree cell, never on the port's net.
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        fail "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on clk without a tree"
    }
}

# The registers behind the clock gate against the free ones
proc gated_pins {} {
    set found {}
    set nets {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

set gated [gated_pins]
set gated_sum 0.0
foreach pin $gated {
    set gated_sum [expr {$gated_sum + [clock_arrival $pin slow]}]
}
set free_mean [mean_clock_arrival clk slow]
set gated_mean [expr {[llength $gated] ? $gated_sum / [llength $gated] : $free_mean}]
puts [format "CLOCK mean register arrival %.3f ns, %d registers behind the clock gate at %.3f ns" \
    $free_mean [llength $gated] $gated_mean]
if {abs($gated_mean - $free_mean) > 0.1} {
    fail "clock: the gated branch is [format %.3f [expr {$gated_mean - $free_mean}]] ns off the mean"
}
pass tree "every register on a tree, the gated branch within 0.1 ns of the mean"

# RESET TREE
# A grade may give LANE_RESET_TREE, which replaces the reset buffers from
# placement with a balanced tree, since their chain, up to 20 buffers deep,
# decides the recovery slack at 7.5 ns.
if {[info exists ::env(LANE_RESET_TREE)] && $::env(LANE_RESET_TREE) ne ""} {
    source [file dirname [info script]]/../fanout.tcl
    rebuild_fanout_tree [tree_root [$block findNet rst_n]] reset_tree
    detailed_placement
}

# TIMING REPAIR
# The port budgets count from the mean register arrival, so the constraints are
# read again on the built tree. Hold gets 0.1 ns in hand, which the SRAM inputs
# need at the fast corner.
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slew and load limits keep 20% and 15% in hand, since sign-off reads the
# slow corner with 12% more capacitance than these estimates.
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup {*}[setup_margin]

# The repairs move the register arrivals, so the chains are tuned once more
# before hold, which depends on them at every SRAM input, is repaired.
global_route -allow_congestion
tune_chains 1
keep_branch
estimate_parasitics -placement

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1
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

# SRAM CLOCK LEAD
global_route -allow_congestion
estimate_parasitics -global_routing
set mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
set lead_lines {}
foreach {name macro} $macros {
    set lead [sram_lead $macro slow]
    lappend lead_lines [format "sram_lead_%s_ns %.3f (fast %.3f)" $name $lead [sram_lead $macro fast]]
    if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
        fail [format "clock: %s is clocked %.3f ns ahead of the registers (%.3f ns mean), not %.1f to %.1f" \
            $name $lead $mean $sram_lead_min $sram_lead_max]
    }
}
pass sram_clock "every SRAM clocked $sram_lead_min to $sram_lead_max ns ahead of the mean register arrival at the slow corner"

# REPORTS
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $reports/cts.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/cts.hold.rpt

with_output_to_variable area { report_design_area }
set summary [join [concat [list \
    [format "setup_wns_ns %.3f" [worst_slack -max -corner slow]] \
    [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]] \
    [format "setup_wns_fast_ns %.3f" [worst_slack -max -corner fast]] \
    [format "hold_wns_ns %.3f" [worst_slack -min -corner slow]] \
    [format "hold_tns_ns %.3f" [total_negative_slack -min -corner slow]] \
    [format "hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]] \
    [format "hold_tns_fast_ns %.3f" [total_negative_slack -min -corner fast]] \
    [format "clock_mean_arrival_ns %.3f (fast %.3f)" $mean $fast_mean] \
    [format "gated_mean_arrival_ns %.3f" $gated_mean] \
    [format "hold_cells %d" $hold_count] \
    [format "hold_area_um2 %.0f (%.1f%% of %.0f um2 of cells)" $hold_area $hold_share $cell_area]] \
    $lead_lines \
    [list "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/cts.rpt w]
puts $file $summary
close $file

save_stage cts
