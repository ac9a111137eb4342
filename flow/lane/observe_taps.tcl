# OBSERVE TREES AND THEIR MACRO PINS
# Placement and clock tree repair rebuild the buffer and inverter trees of the
# write data, which every 512x64 SRAM shares, and hang the observe trees' loads
# and the pins' chains on whichever branch suits them, the trees' own
# inverters and another lane SRAM's branch included. Neither names nor a walk
# from the pins then tell which input of a tree stands for which pin. Each
# tree is therefore found from its parity flip-flop back through its XOR cells,
# and each of its inputs is paired with the pin of the flip-flop's group that
# has the same source.

set observe_wrappers {u_w0 u_w1 u_w2 u_t u_p}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc is_tree_gate {inst} {
    expr {[regexp {^sg13g2_x(n)?or2_} [[$inst getMaster] getName]] && [string match *.u_observe/* [$inst getName]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The first net up a chain of buffers, inverters and delay cells that some
# other cell drives, with the number of inversions to it modulo two
proc net_source {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return [list $net $inversions]
        }
        if {[is_inverter [$driver getInst]]} {
            set inversions [expr {1 - $inversions}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    fail "observe taps: no source within 64 repeaters of [$net getName]"
}

# EDGE ORDER
# The functional inputs of each SRAM along its edge, LSB first, as the RTL
# cuts them into groups of ceil(width / groups).
proc observe_groups {master} {
    if {[string match *512x64* $master]} {
        lassign {64 4 {A_ADDR[8]}} data groups extra
    } elseif {[string match *256x48* $master]} {
        lassign {48 3 {}} data groups extra
    } else {
        fail "observe taps: no edge order for $master"
    }
    set order {}
    for {set bit 0} {$bit < $data / 2} {incr bit} {
        lappend order "A_DIN\[$bit\]"
    }
    lappend order {A_ADDR[6]} {A_ADDR[7]} A_MEN {A_ADDR[1]} {A_ADDR[0]} A_WEN A_REN \
        {A_ADDR[3]} {A_ADDR[2]} {A_ADDR[5]} {A_ADDR[4]} {*}$extra
    for {set bit [expr {$data / 2}]} {$bit < $data} {incr bit} {
        lappend order "A_DIN\[$bit\]"
    }
    set size [expr {([llength $order] + $groups - 1) / $groups}]
    set group_of [dict create]
    set position 0
    foreach pin $order {
        dict set group_of $pin [expr {$position / $size}]
        incr position
    }
    return [list $groups $group_of]
}

# The database keeps the brackets of a flattened register name escaped.
proc observe_flop {wrapper group} {
    set flop [$::block findInst "$wrapper.u_observe/parity_held\\\[$group\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
        fail "observe taps: no parity flip-flop $group in $wrapper"
    }
    return $flop
}

# TREE INPUTS
# From the flip-flop's D back through XOR cells of the observe trees, passing
# repeaters on the way. An XOR input whose chain ends on any other driver is a
# tree input: the list holds the pin, its source net and the inversions.
proc tree_inputs {flop} {
    set inputs {}
    set sinks [list [$flop findITerm D]]
    while {[llength $sinks]} {
        set sinks [lassign $sinks sink]
        lassign [net_source [$sink getNet]] source inversions
        set driver [net_driver $source]
        if {$driver ne "NULL" && [is_tree_gate [$driver getInst]]} {
            lappend sinks [[$driver getInst] findITerm A] [[$driver getInst] findITerm B]
        } elseif {$sink eq [$flop findITerm D]} {
            fail "observe taps: [$flop getName] takes no XOR tree"
        } else {
            lappend inputs [list $sink $source $inversions]
        }
    }
    return $inputs
}

# PAIRS
# Each tree input with the pin of its flip-flop's group that has the same
# source. A source that no pin or two pins of the group share, and a pin that
# no input or two inputs take, stop the stage.
proc observe_pairs {} {
    set pairs {}
    foreach wrapper $::observe_wrappers {
        set macro [$::block findInst $wrapper.u_macro]
        lassign [observe_groups [[$macro getMaster] getName]] groups group_of
        set by_source [dict create]
        dict for {pin group} $group_of {
            set iterm [$macro findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail "observe taps: $wrapper $pin is not connected"
            }
            lassign [net_source [$iterm getNet]] source inversions
            dict lappend by_source "$group [$source getName]" [list $pin $inversions]
        }
        for {set group 0} {$group < $groups} {incr group} {
            set taken [dict create]
            foreach input [tree_inputs [observe_flop $wrapper $group]] {
                lassign $input sink source inversions
                set key "$group [$source getName]"
                set where "[[$sink getInst] getName]/[[$sink getMTerm] getName] of $wrapper group $group"
                if {![dict exists $by_source $key]} {
                    fail "observe taps: $where comes from [$source getName], which no pin of the group has"
                }
                if {[llength [dict get $by_source $key]] != 1} {
                    fail "observe taps: $where comes from [$source getName], which several pins of the group share"
                }
                lassign [lindex [dict get $by_source $key] 0] pin pin_inversions
                if {[dict exists $taken $pin]} {
                    fail "observe taps: $wrapper $pin feeds group $group twice"
                }
                dict set taken $pin 1
                lappend pairs [list $wrapper $pin $sink [expr {$inversions ^ $pin_inversions}]]
            }
            dict for {pin group_of_pin} $group_of {
                if {$group_of_pin == $group && ![dict exists $taken $pin]} {
                    fail "observe taps: $wrapper $pin feeds no input of group $group"
                }
            }
        }
    }
    return $pairs
}

# TAPS
# Each tree input moves to a tap of its own pin: a buffer, or an inverter where
# the input took the inverted signal, placed at the pin's driver and fed from
# the net at the pin. Repeaters left without a load are then removed.
proc place_observe_taps {} {
    set taps [dict create]
    set moved 0
    foreach pair [observe_pairs] {
        lassign $pair wrapper pin sink inverted
        set pin_net [[[$::block findInst $wrapper.u_macro] findITerm $pin] getNet]
        set key "$wrapper $pin $inverted"
        if {![dict exists $taps $key]} {
            set master [expr {$inverted ? "sg13g2_inv_2" : "sg13g2_buf_2"}]
            set index [expr {[dict size $taps] + 1}]
            set tap [odb::dbInst_create $::block [[ord::get_db] findMaster $master] observe_tap_$index]
            $tap setLocation {*}[[[net_driver $pin_net] getInst] getLocation]
            $tap setPlacementStatus PLACED
            set tap_net [odb::dbNet_create $::block observe_tap_net_$index]
            [$tap findITerm A] connect $pin_net
            [$tap findITerm [expr {$inverted ? "Y" : "X"}]] connect $tap_net
            dict set taps $key $tap_net
        }
        set tap_net [dict get $taps $key]
        if {[$sink getNet] ne $tap_net} {
            $sink disconnect
            $sink connect $tap_net
            incr moved
        }
    }

    set removed 0
    set swept 1
    while {$swept} {
        set swept 0
        foreach inst [$::block getInsts] {
            if {![is_repeater $inst] || [string match observe_tap_* [$inst getName]]} continue
            set output [[$inst findITerm A] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set swept 1
        }
    }
    return [list [dict size $taps] $moved $removed]
}

# CHECK FROM THE PINS
# For every functional input pin of the five SRAMs, the net at the pin itself
# must reach the parity flip-flop of the pin's group through a tap
# (observe_tap_*) that it drives, and no other parity flip-flop, nor its own
# except through a tap. The search runs forward through every cell but
# flip-flops, latches and SRAMs, and stops at the net of another observed pin,
# which has its own entry.
proc is_sequential {inst} {
    expr {[[$inst getMaster] isBlock]
          || [regexp {^sg13g2_(s?dfr|sdfbb|dl[lh]|s?lgcp)} [[$inst getMaster] getName]]}
}

proc load_reach {iterm} {
    set inst [$iterm getInst]
    if {[regexp {^(u_\w+)\.u_observe/parity_held\\?\[(\d+)\\?\]\$_DFF_P_$} [$inst getName] -> wrapper group]} {
        return [expr {[[$iterm getMTerm] getName] eq "D" ? [list "$wrapper $group"] : {}}]
    }
    if {[is_sequential $inst]} {
        return {}
    }
    set reached {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reached {*}[net_reach [$output getNet]]
        }
    }
    return [lsort -unique $reached]
}

proc net_reach {net} {
    if {[dict exists $::observe_pin_nets $net]} {
        return {}
    }
    if {![dict exists $::observe_reach_memo $net]} {
        set reached {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend reached {*}[load_reach $iterm]
            }
        }
        dict set ::observe_reach_memo $net [lsort -unique $reached]
    }
    return [dict get $::observe_reach_memo $net]
}

# Returns the number of pins and the faults, each with its kind: unobserved,
# untapped or stray.
proc check_observe_taps {} {
    set ::observe_reach_memo [dict create]
    set ::observe_pin_nets [dict create]
    foreach wrapper $::observe_wrappers {
        set macro [$::block findInst $wrapper.u_macro]
        lassign [observe_groups [[$macro getMaster] getName]] groups group_of
        dict for {pin group} $group_of {
            set net [[$macro findITerm $pin] getNet]
            if {$net eq "NULL"} {
                fail "observe taps: $wrapper $pin is not connected"
            }
            dict lappend ::observe_pin_nets $net [list $wrapper $pin $group]
        }
    }
    set faults {}
    set pins 0
    dict for {net entries} $::observe_pin_nets {
        set flops [lsort -unique [lmap entry $entries {list [lindex $entry 0] [lindex $entry 2]}]]
        set through_tap {}
        set direct {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set reached [load_reach $iterm]
            if {[string match observe_tap_* [[$iterm getInst] getName]] && [is_repeater [$iterm getInst]]} {
                lappend through_tap {*}$reached
            } else {
                lappend direct {*}$reached
            }
        }
        foreach entry $entries {
            lassign $entry wrapper pin group
            incr pins
            if {[list $wrapper $group] in $through_tap} continue
            if {[list $wrapper $group] in $direct} {
                lappend faults [list untapped "$wrapper $pin: net [$net getName] reaches parity flip-flop $group only without a tap"]
            } else {
                lappend faults [list unobserved "$wrapper $pin: net [$net getName] does not reach parity flip-flop $group"]
            }
        }
        foreach flop [lsort -unique [concat $through_tap $direct]] {
            if {$flop ni $flops} {
                set names [join [lmap entry $entries {concat [lindex $entry 0] [lindex $entry 1]}] {, }]
                lappend faults [list stray "$names: net [$net getName] also reaches parity flip-flop [lindex $flop 1] of [lindex $flop 0]"]
            }
        }
    }
    return [list $pins $faults]
}
