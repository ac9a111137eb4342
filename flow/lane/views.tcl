source [file dirname [info script]]/../common.tcl

# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set reports $::env(LEVEL_DIR)

load_stage final
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
}

# CONSTRAINTS
# The input drivers are left out, or the model would count the driver of the
# clock port into every arc and the top would read hold too kindly.
set sdc $reports/views_$corner.sdc
set source [open $::env(LEVEL_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set target [open $sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $reports/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]

# MODEL
write_timing_model -library_name trk_lane_$corner -cell_name trk_lane $reports/trk_lane_$corner.lib
puts [format "VIEW %s: setup %.3f ns, hold %.3f ns, mean clock arrival %.3f ns" $corner \
    [worst_slack -max] [worst_slack -min] [mean_clock_arrival clk]]

# ABSTRACT AND PIN TABLE
# The slow session alone writes them, so that the three sessions never write
# one file together. The table lists what each signal pin's net joins inside
# the lane, and scripts/lane_pin_antenna.py adds the areas to the abstract.
if {$corner eq "slow"} {
    write_abstract_lef -edge_detail 10 $reports/trk_lane_abstract.lef
    set table [open $reports/trk_lane_pins.txt w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        if {![llength $iterms]} {
            puts $table "[$bterm getName] [$bterm getIoType]"
        }
        foreach iterm $iterms {
            set mterm [$iterm getMTerm]
            puts $table "[$bterm getName] [$bterm getIoType] [[$mterm getMaster] getName] [$mterm getName]"
        }
    }
    close $table
}
