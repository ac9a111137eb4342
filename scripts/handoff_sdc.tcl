set design $::env(HANDOFF_DESIGN)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set written $::env(HANDOFF_SDC)
set views $::env(HANDOFF_VIEWS)

proc fail {message} {
    puts "HANDOFF SDC FAILED: $message"
    exit 1
}

# LIBRARIES AND PARASITICS
# One corner a session, so that the helper picks for each clock the register
# nearest the mean arrival at that corner, as sign-off does.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(HANDOFF_BLOCK_VIEWS)]} {
        read_liberty -corner $corner $::env(HANDOFF_BLOCK_VIEWS)/trk_lane_$corner.lib
    }
}
# The flow's databases carry a newer schema than openroad reads, so the
# layout comes from the final DEF, which the sign-off run also read.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(HANDOFF_BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
    read_spef -corner $corner $views/${design}_$corner.spef
}

# CONSTRAINTS
# The mode's SDC sources its neighbours by paths from the project's root.
set ::clock_tree_built 1
source $mode_sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
write_sdc -no_timestamp -digits 6 $written

# HELPER VALUES KEPT
# Every port delay of these constraints counts from a mean clock arrival, so
# each written one must carry the reference pin that the helper picks here.
set source [open $written]
set lines [split [read $source] \n]
close $source

set delays 0
set chosen {}
foreach line $lines {
    if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        fail "$written still calls the helper: $line"
    }
    if {![regexp {^set_(input|output)_delay } $line]} continue
    incr delays
    if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
        fail "$written has a port delay without a clock: $line"
    }
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        fail "$written has a port delay without the tree's reference pin: $line"
    }
    if {![dict exists $chosen $clock]} {
        set words [at_mean_arrival $clock]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            fail "the helper gave no reference pin for $clock: is the clock tree built?"
        }
        dict set chosen $clock [get_full_name [lindex $words [expr {$index + 1}]]]
    }
    if {$pin ne [dict get $chosen $clock]} {
        fail "$written counts $clock from $pin, the helper from [dict get $chosen $clock]"
    }
}
if {$delays == 0} {
    fail "$written holds no port delay"
}
dict for {clock pin} $chosen {
    puts "HANDOFF SDC $design [file tail $written]: $clock from $pin"
}
puts "HANDOFF SDC $design [file tail $written]: $delays port delays, each from the helper's reference pin"
