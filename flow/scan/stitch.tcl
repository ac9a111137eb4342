# SETTINGS
# The caller sets scan_level (lane or top) and, for the lane, either
# scan_segment, the length of chain 3, or scan_top_flops, the top's count T,
# from which the segment follows. The environment can give them instead.
set db [ord::get_db]
set block [ord::get_db_block]
foreach {name setting} {scan_level SCAN_LEVEL scan_segment SCAN_SEGMENT scan_top_flops SCAN_TOP_FLOPS} {
    if {![info exists $name] && [info exists ::env($setting)]} {
        set $name $::env($setting)
    }
}
if {![info exists scan_report]} {
    set scan_report $::env(LEVEL_DIR)/chains.rpt
}
if {![info exists scan_level] || $scan_level ni {lane top}} {
    error "scan: set scan_level to lane or top before stitching"
}

# NETLIST WALKS
# Clock, data and reset nets are followed back through buffers, inverters
# and clock gates. A clock ends at its port, with the number of inversions
# on the way, and gated clocks thereby belong to their master.
proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_through {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

proc clock_domain {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm GATE_N]
    }
    set net [$pin getNet]
    set inversions 0
    while {$net ne "NULL"} {
        if {[input_port $net] ne ""} {
            return "[input_port $net][expr {$inversions % 2 ? "-" : ""}]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set through [input_through [$driver getInst]]
        if {$through eq "NULL"} {
            return "[$net getName] (driven by [[$driver getInst] getName])"
        }
        if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [$through getNet]
    }
    return "open"
}

# Source of a data or reset pin: a flip-flop, a port, a constant or logic.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[input_port $net] ne ""} {
            return [list port [input_port $net]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list constant]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return [list constant]
        }
        if {[string match sg13g2_*df* $master]} {
            return [list flop $inst]
        }
        set through [input_through $inst]
        if {$through eq "NULL" || [string match sg13g2_*lgcp_* $master]} {
            return [list logic]
        }
        set net [$through getNet]
    }
    return [list constant]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through a set of flip-flops, in bands of one width across one
# axis. For evenly spread cells the walk is shortest at a band width of
# sqrt(3 A / N), but placed logic comes in clusters, so both axes and a few
# widths around that are tried and the shortest walk is kept.
proc walk {points across band} {
    set along [expr {3 - $across}]
    set origin [tcl::mathfunc::min {*}[lmap point $points {lindex $point $across}]]
    set keyed {}
    foreach point $points {
        set index [expr {([lindex $point $across] - $origin) / $band}]
        set position [lindex $point $along]
        if {$index % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list $point $index $position]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item $keyed {lindex $item 0}]
}

proc walk_length {points} {
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    }
    return $length
}

proc serpentine {flops} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set points [lmap inst $flops {concat $inst [centre $inst]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set even [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set row [ord::microns_to_dbu 3.78]
    set best {}
    foreach across {1 2} {
        foreach factor {0.25 0.5 1 2 4} {
            set band [expr {max($row, int($even * $factor))}]
            set candidate [walk $points $across $band]
            set length [walk_length $candidate]
            if {$best eq "" || $length < $best_length} {
                set best $candidate
                set best_length $length
            }
        }
    }
    return [lmap point $best {lindex $point 0}]
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# FLIP-FLOPS
# The TAP controller holds scan mode during the shift and stays off the chains.
set unscanned {u_tap.u_control.* u_tap/u_control/*}
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kept 0
    foreach pattern $unscanned {
        if {[string match $pattern [$inst getName]]} {
            set kept 1
        }
    }
    if {[string match sg13g2_sdf* $master]} {
        if {$kept} {
            error "scan: [$inst getName] belongs to the TAP controller but is a scan flip-flop"
        }
        lappend flops $inst
    } elseif {[string match sg13g2_df* $master] && !$kept} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] flip-flops were not swapped, first [lindex $plain 0]"
}
set flop_count [llength $flops]
puts "SCAN $scan_level: $flop_count scan flip-flops"

# CHAIN ENDS
# Every chain already runs from its input through a lockup latch to its
# output. The flip-flops go between the chain's head net, the latch's D, and
# the latch. Buffers that repair may have put on the way are seen through.
proc origin {net} {
    while {$net ne "NULL"} {
        if {[input_port $net] ne ""} {
            return [list port [input_port $net]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return [list iterm $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list iterm NULL]
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
set heads [dict create]
set tails [dict create]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_out\[3\]"] ne "NULL"} {
        lappend lanes $inst
    }
}
set chains [expr {$scan_level eq "lane" ? {0 1 2 3} : {12 13 14 15}}]
foreach chain $chains {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        error "scan: no port scan_out\[$chain\]"
    }
    lassign [origin [$output getNet]] kind driver
    if {$kind ne "iterm" || $driver eq "NULL" || [[$driver getInst] getMaster] ne $lockup_master} {
        error "scan: scan_out\[$chain\] is not driven by a lockup latch"
    }
    set latch [$driver getInst]
    dict set tails $chain $latch
    set head [[$latch findITerm D] getNet]
    lassign [origin $head] kind source
    if {$scan_level eq "lane"} {
        if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
            error "scan: the latch of chain $chain is not fed by scan_in\[$chain\], so the chain is stitched already"
        }
        set bpin [lindex [[$block findBTerm $source] getBPins] 0]
        dict set heads $chain [list $head [pin_centre [$bpin getBBox]]]
    } else {
        if {$kind ne "iterm" || $source eq "NULL" || [$source getInst] ni $lanes ||
            [[$source getMTerm] getName] ne "scan_out\[3\]"} {
            error "scan: the latch of chain $chain is not fed by a lane's scan_out\[3\], so the chain is stitched already"
        }
        dict set heads $chain [list $head [pin_centre [$source getBBox]]]
        puts "SCAN chain $chain threads the segment of [[$source getInst] getName]"
    }
}

# SHIFT ENABLE
# The lane shifts on its scan_en port. At the top the scan flip-flops share
# the lanes' scan_en net, which is scan_en qualified by test_mode.
if {$scan_level eq "lane"} {
    set shift_enable [[$block findBTerm scan_en] getNet]
} else {
    set shift_enable [[[lindex $lanes 0] findITerm scan_en] getNet]
}
if {$shift_enable eq "NULL"} {
    error "scan: no shift enable net"
}

# PLAN
# In the lane, chain 3 is the top chain's segment and the other three share
# the rest. At the top the four chains share the spine's flip-flops evenly,
# since every lane brings the same segment.
set lengths [dict create]
if {$scan_level eq "lane"} {
    # With L lane flip-flops and T top flip-flops, a segment of (4L - 3T) / 16
    # brings every chain to (4L + T) / 16.
    if {![info exists scan_segment] && [info exists scan_top_flops]} {
        set scan_segment [expr {round((4.0 * $flop_count - 3.0 * $scan_top_flops) / 16)}]
        puts "SCAN segment (4 x $flop_count - 3 x $scan_top_flops) / 16 = $scan_segment"
    }
    if {![info exists scan_segment] || ![string is integer -strict $scan_segment] ||
        $scan_segment < 0 || $scan_segment > $flop_count} {
        error "scan: set scan_segment to the segment length, 0 to $flop_count"
    }
    set rest [expr {$flop_count - $scan_segment}]
    foreach chain {0 1 2} {
        dict set lengths $chain [expr {$rest / 3 + ($chain < $rest % 3)}]
    }
    dict set lengths 3 $scan_segment
} else {
    foreach chain $chains {
        set index [expr {$chain - 12}]
        dict set lengths $chain [expr {$flop_count / 4 + ($index < $flop_count % 4)}]
    }
}

# DOMAINS
set domains [dict create]
set domain_of [dict create]
foreach inst $flops {
    set domain [clock_domain $inst]
    dict lappend domains $domain $inst
    dict set domain_of $inst $domain
}
dict for {domain members} $domains {
    puts "SCAN domain $domain: [llength $members] flip-flops"
}

# SYNCHRONIZERS
# A first stage takes a foreign flip-flop, a port that also resets, or a
# constant, and feeds only flip-flops of its own clock. No chain may end on
# one and no lockup latch may follow one, since the crossing check would see
# the stage's output leave the synchronizer.
set reset_ports {}
foreach inst $flops {
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL"} {
        lassign [source_of $reset] kind port
        if {$kind eq "port"} {
            lappend reset_ports $port
        }
    }
}
set reset_ports [lsort -unique $reset_ports]
set first_stages [dict create]
foreach inst $flops {
    set domain [dict get $domain_of $inst]
    set source [source_of [$inst findITerm D]]
    switch [lindex $source 0] {
        flop { set foreign [expr {[clock_domain [lindex $source 1]] ne $domain}] }
        port { set foreign [expr {[lindex $source 1] in $reset_ports}] }
        constant { set foreign 1 }
        default { set foreign 0 }
    }
    if {!$foreign} {
        continue
    }
    set loads 0
    set others 0
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getInst] eq $inst || $pin eq "SCD"} {
            continue
        }
        set load [$iterm getInst]
        if {$pin eq "D" && [dict exists $domain_of $load] && [dict get $domain_of $load] eq $domain} {
            incr loads
        } else {
            incr others
        }
    }
    if {$loads && !$others} {
        dict set first_stages $inst 1
    }
}
puts "SCAN [dict size $first_stages] synchronizer first stages"

# ORDER
# Each domain is walked on its own and the domains follow each other, the
# domain of the chain-end latches last, so that few lockups are needed.
set end_domain [clock_domain [dict get $tails [lindex $chains 0]]]
set order {}
foreach domain [lsort [dict keys $domains]] {
    if {$domain ne $end_domain} {
        lappend order {*}[serpentine [dict get $domains $domain]]
    }
}
if {[dict exists $domains $end_domain]} {
    lappend order {*}[serpentine [dict get $domains $end_domain]]
}

# PIECES
# The walk is cut into consecutive pieces, and the pieces go to the chains
# in the order that keeps the wires from the chain heads and to the latches
# shortest.
set best_cost {}
foreach permutation [permutations $chains] {
    set start 0
    set cost 0
    foreach chain $permutation {
        set length [dict get $lengths $chain]
        if {$length} {
            set first [lindex $order $start]
            set last [lindex $order [expr {$start + $length - 1}]]
            set cost [expr {$cost + [distance [lindex [dict get $heads $chain] 1] [centre $first]] +
                [distance [centre $last] [centre [dict get $tails $chain]]]}]
        }
        incr start $length
    }
    if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $permutation
    }
}
set pieces [dict create]
set start 0
foreach chain $best {
    set length [dict get $lengths $chain]
    dict set pieces $chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# Within a piece, a synchronizer first stage that stands before a latch
# changes place with the nearest earlier flip-flop of its own domain.
dict for {chain piece} $pieces {
    for {set index 0} {$index < [llength $piece]} {incr index} {
        set inst [lindex $piece $index]
        set domain [dict get $domain_of $inst]
        set next [lindex $piece [expr {$index + 1}]]
        if {![dict exists $first_stages $inst] || ($next ne "" && [dict get $domain_of $next] eq $domain)} {
            continue
        }
        set other [expr {$index - 1}]
        while {$other >= 0 && [dict get $domain_of [lindex $piece $other]] eq $domain &&
               [dict exists $first_stages [lindex $piece $other]]} {
            incr other -1
        }
        if {$other < 0 || [dict get $domain_of [lindex $piece $other]] ne $domain} {
            error "scan: chain $chain would end a run on the synchronizer stage [$inst getName]"
        }
        lset piece $index [lindex $piece $other]
        lset piece $other $inst
    }
    dict set pieces $chain $piece
}

# STITCH
# Each flip-flop's SCD takes the previous net of its chain. Where the clock
# domain changes, a lockup latch on the launching flip-flop's clock net goes
# between, with its own tie cell for RESET_B, and likewise before a chain-end
# latch of another clock.
proc insert_lockup {block name launch location net} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
    foreach cell [list $latch $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
    }
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    set tie_net [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    return $output
}

proc midpoint {a b} {
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

set lockups [dict create]
set wires [dict create]
foreach chain $chains {
    set piece [dict get $pieces $chain]
    set net [lindex [dict get $heads $chain] 0]
    set location [lindex [dict get $heads $chain] 1]
    set previous {}
    set wire 0
    dict set lockups $chain {}
    foreach inst $piece {
        if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
            set name "scan_lockup_${chain}_[llength [dict get $lockups $chain]]"
            set net [insert_lockup $block $name $previous [midpoint $location [centre $inst]] $net]
            dict lappend lockups $chain $name
        }
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne $shift_enable} {
            $enable disconnect
            $enable connect $shift_enable
        }
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $net
        }
        set wire [expr {$wire + [distance $location [centre $inst]]}]
        set location [centre $inst]
        set previous $inst
    }
    if {![llength $piece]} {
        dict set wires $chain 0
        continue
    }
    set latch [dict get $tails $chain]
    if {[dict get $domain_of $previous] ne $end_domain} {
        set name "scan_lockup_${chain}_[llength [dict get $lockups $chain]]"
        set net [insert_lockup $block $name $previous [midpoint $location [centre $latch]] $net]
        dict lappend lockups $chain $name
    }
    set data [$latch findITerm D]
    $data disconnect
    $data connect $net
    dict set wires $chain [expr {$wire + [distance $location [centre $latch]]}]
}

# REPORT
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set report [open $scan_report w]
set lines [list [format "%-5s %6s %5s %9s  %-40s %s" chain length locks wire_um first last]]
foreach chain $chains {
    set piece [dict get $pieces $chain]
    set first [expr {[llength $piece] ? [plain_name [lindex $piece 0]] : "-"}]
    set last [expr {[llength $piece] ? [plain_name [lindex $piece end]] : "-"}]
    lappend lines [format "%-5s %6d %5d %9.0f  %-40s %s" $chain [llength $piece] \
        [llength [dict get $lockups $chain]] [ord::dbu_to_microns [dict get $wires $chain]] $first $last]
}
puts $report "level $scan_level"
puts $report "scan_flops $flop_count"
puts $report "shift_enable [$shift_enable getName]"
foreach line $lines {
    puts $report $line
    puts "SCAN $line"
}
foreach inst [dict keys $first_stages] {
    puts $report "synchronizer [plain_name $inst]"
}
dict for {chain names} $lockups {
    foreach name $names {
        puts $report "lockup $chain $name [clock_domain [$block findInst $name]]"
    }
}
close $report
set inserted 0
dict for {chain names} $lockups {
    incr inserted [llength $names]
}
puts "CHECK stitch: pass, $flop_count flip-flops on chains $chains, $inserted lockup latches added, report $scan_report"
