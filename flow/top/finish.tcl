source [file dirname [info script]]/../common.tcl

load_stage route
read_libraries
foreach {corner lib} [list slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)] {
    read_liberty -corner $corner $lib
}

# The lane views note at the first timed update that four BIST inputs switch
# as one (STA-3792), which is kept out of the reading on the built tree.
read_constraints $::env(LEVEL_SDC)
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $fill_cells $reports/final.v

# MODES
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

# EXTRACTION
# Read once the scenes of every mode stand, so that each gets the wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/final.spef
read_spef $reports/final.spef

# TIMING
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $reports/final.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/final.hold.rpt
report_checks -corner shift_fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/final.shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.rpt

set timing_lines {}
foreach mode $modes {
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        lappend timing_lines [format "%s_%s setup_wns_ns %.3f tns %.3f hold_wns_ns %.3f tns %.3f" $mode $corner \
            [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
}

# LANE CLOCK PINS
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "clock: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set clock_lines {}
foreach corner $corners {
    set pins [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {format %.3f [clock_arrival $name/clk $corner]}]
    lappend clock_lines [format "clock_%s_ns spine mean %.3f, lane pins %s, ring_clk %.3f, tck %.3f" $corner \
        [mean_clock_arrival clk $corner] [join $pins " "] [mean_clock_arrival ring_clk $corner] [mean_clock_arrival tck $corner]]
}

# SUMMARY
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
with_output_to_variable area { report_design_area }
set summary [join [concat $timing_lines $clock_lines [list \
    [format "cell_area_um2 %.0f" $cell_area] \
    "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/final.rpt w]
puts $file $summary
close $file
