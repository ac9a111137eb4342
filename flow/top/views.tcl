source [file dirname [info script]]/../common.tcl

# One corner a session, as for the lane, since with several loaded every view
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set reports $::env(LEVEL_DIR)

load_stage final
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(VIEW_LANE_LIB)] {
    read_liberty $lib
}

# ABSTRACT
# Written once, from the slow corner's session.
if {$corner eq "slow"} {
    write_abstract_lef -edge_detail 10 $reports/trk_top.lef
}

# CONSTRAINTS
# The input drivers are left out, or the model would count the driver of each
# clock port into every arc.
set sdc $reports/views_$corner.sdc
set source [open $::env(LEVEL_SDC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set target [open $sdc w]
puts $target [join $kept \n]
close $target

# The lane views note at the first timed update that four BIST inputs switch
# as one (STA-3792), which a first reading takes.
read_constraints $sdc
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The finish stage extracts at nominal capacitance; the slow and fast corners
# take it 12% up and down, as the sign-off's maximum and minimum RC do.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set source [open $reports/final.spef]
set text [read $source]
close $source
set spef $reports/views_$corner.spef
set target [open $spef w]
puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
close $target
unset text
read_spef $spef

# MODEL
write_timing_model -library_name trk_top_$corner -cell_name trk_top $reports/trk_top_$corner.lib
puts [format "VIEW %s: setup %.3f ns, hold %.3f ns, mean clock arrival %.3f ns" $corner \
    [worst_slack -max] [worst_slack -min] [mean_clock_arrival clk]]
