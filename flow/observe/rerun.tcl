source [file dirname [info script]]/../common.tcl

# THE ROUTE STAGE'S LEAD SIZING AND HOLD REPAIR, RUN AGAIN
# Runs the lane route stage's last two repairs, the SRAM clock lead sizing and
# the hold repair on extracted wires, on a routed database: the ECO's, after
# its detailed route, and for comparison 1.0's own. Nothing is saved. The
# report gives each chain's lead, the drives that the sizing would choose and
# the lead that they give, and what the hold repair would add or resize.
#
# The procedures are the route stage's own, read from flow/lane/route.tcl, so
# that this is its sizing and not a copy; that script stays as it is, since it
# builds the 1.0 lane.

read_db $::env(RERUN_DB)
read_libraries
set_wire_values
foreach {layer ohms} $::env(CUT_OHMS) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RERUN_DIR)
file mkdir $reports

set source [open [file dirname [info script]]/../lane/route.tcl]
set route_stage [read $source]
close $source
foreach name {sram_lead_aim chain_drives chain_names} {
    if {![regexp -line "^set $name \[^\n\]*\$" $route_stage line]} {
        fail "rerun: no 'set $name' in the route stage"
    }
    eval $line
}
# Each procedure runs from its 'proc' line to the first line that completes it.
set route_lines [split $route_stage \n]
foreach name {clock_arrival size_chain best_drives chain_stages extracted_leads} {
    set first [lsearch -regexp $route_lines "^proc $name "]
    if {$first < 0} {
        fail "rerun: no procedure $name in the route stage"
    }
    set text ""
    foreach line [lrange $route_lines $first end] {
        append text $line \n
        if {[info complete $text]} break
    }
    if {![info complete $text]} {
        fail "rerun: procedure $name of the route stage does not end"
    }
    eval $text
}

proc drives_of {name} {
    set drives {}
    for {set stage 0} {$stage < [chain_stages $name]} {incr stage} {
        lappend drives [[[$::block findInst sram_repeater_${name}_$stage] getMaster] getName]
    }
    return $drives
}

set lines [list "database $::env(RERUN_DB)"]

# LEADS AND SIZING
# As the route stage does it: extracted wires, the corners' capacitance 12% up
# and down, and the mix of drives nearest to the aim. The chain keeps its
# drives afterwards.
set leads [extracted_leads]
lappend lines [format "hold_wns_ns fast %.4f slow %.4f" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
lappend lines [format "setup_wns_ns slow %.4f" [worst_slack -max -corner slow]]
set changed 0
foreach name $chain_names {
    set drives [drives_of $name]
    lassign [best_drives $name [chain_stages $name]] best lead
    size_chain $name $drives
    if {[drives_of $name] ne $drives} {
        fail "rerun: chain $name did not take its drives back"
    }
    set verdict [expr {$best eq $drives ? "kept" : "changed"}]
    if {$best ne $drives} {
        incr changed
    }
    lappend lines [format "lead %-4s %.4f ns with %s; sizing picks %s, %.4f ns (%s)" \
        $name [dict get $leads $name] [join $drives ,] [join $best ,] $lead $verdict]
}
lappend lines "chains_resized $changed"

# HOLD REPAIR
# The route stage's call, with its margin, on the extracted wires.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 0.05
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
lappend lines "hold_repair_added $added" "hold_repair_resized $resized"

set file [open $reports/rerun.rpt w]
puts $file [join $lines \n]
close $file
puts [join [lmap line $lines {string cat "RERUN " $line}] \n]
