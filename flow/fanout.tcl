# REPEATERS
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    $inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
}

# FANOUT TREES
# A net that reaches over a thousand pins gets a balanced tree in place of the
# buffers that placement strung on it: the sinks are split in turn along the
# longer side of their box into groups of eight at most per driver, each group
# driven from its centre.
proc tree_sinks {root} {
    set sinks {}
    set repeaters {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        if {$net ne $root && [llength [$net getBTerms]]} {
            fail "fanout tree: [$net getName] below [$root getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
                lappend repeaters $inst
                set next [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
                lappend nets [list [[repeater_output $inst] getNet] $next]
            } elseif {$inverted} {
                fail "fanout tree: [$inst getName]/[[$iterm getMTerm] getName] takes [$root getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $repeaters
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs [lmap iterm $sinks {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [pin_centre $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [pin_centre $iterm] $axis] $iterm}]
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set low [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $low / $count)}]
    concat [split_groups [lrange $sorted 0 $cut-1] $low] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $low}]]
}

proc build_tree {net sinks prefix} {
    if {[llength $sinks] <= 8} {
        foreach iterm $sinks {
            $iterm connect $net
        }
        return
    }
    set span 8
    while {$span * 8 < [llength $sinks]} {
        set span [expr {$span * 8}]
    }
    set index 0
    foreach group [split_groups $sinks [expr {int(ceil(double([llength $sinks]) / $span))}]] {
        set points [lmap iterm $group {pin_centre $iterm}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set name ${prefix}_$index
        set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] $name]
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set output [odb::dbNet_create $::block ${name}_net]
        [$inst findITerm X] connect $output
        build_tree $output $group $name
        incr index
    }
}

proc tree_depth {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            set depth [expr {max($depth, 1 + [tree_depth [[repeater_output $inst] getNet]])}]
        }
    }
    return $depth
}

proc rebuild_fanout_tree {root prefix} {
    lassign [tree_sinks $root] sinks repeaters
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $repeaters {
        set net [[repeater_output $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    build_tree $root $sinks $prefix
    puts [format "FANOUT %-12s %-28s %5d sinks, %3d buffers replaced, depth %d" \
        $prefix [$root getName] [llength $sinks] [llength $repeaters] [tree_depth $root]]
}

# The root of a net is its first driver that is not a repeater.
proc tree_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
