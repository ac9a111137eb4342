source [file dirname [info script]]/../common.tcl

load_stage route
read_libraries
set ::clock_tree_built 1
read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $reports/final.v
write_abstract_lef -edge_detail 10 $reports/trk_lane.lef

# EXTRACTION
# Vias take the technology LEF's resistance, which the kit's flow setup cuts
# to a tenth in the database. The slow corner takes the extracted capacitance
# 12% up and the fast corner 12% down, as the sign-off's maximum and minimum
# RC do. The views read the same files.
foreach {layer ohms} $::env(CUT_OHMS) {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/final.spef
set source [open $reports/final.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    set target [open $reports/final_$corner.spef w]
    puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $target
    read_spef -corner $corner $reports/final_$corner.spef
}
unset text

# TIMING
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $reports/final.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.rpt

# SRAM CLOCK LEAD
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "clock: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set lead_lines {}
set off_window {}
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    lappend lead_lines [format "clock_mean_arrival_%s_ns %.3f" $corner $mean]
    foreach name {u_w0 u_w1 u_w2 u_t u_p} {
        set lead [expr {$mean - [clock_arrival $name.u_macro/A_CLK $corner]}]
        lappend lead_lines [format "sram_lead_%s_%s_ns %.3f" $name $corner $lead]
        if {$corner eq "slow" && ($lead < $sram_lead_min || $lead > $sram_lead_max)} {
            lappend off_window [format "%s %.3f ns" $name $lead]
        }
    }
}

# SUMMARY
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
with_output_to_variable area { report_design_area }
set summary [join [concat [list \
    [format "setup_wns_ns %.3f" [worst_slack -max -corner slow]] \
    [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]] \
    [format "setup_wns_fast_ns %.3f" [worst_slack -max -corner fast]] \
    [format "hold_wns_ns %.3f" [worst_slack -min -corner slow]] \
    [format "hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]] \
    [format "hold_tns_fast_ns %.3f" [total_negative_slack -min -corner fast]] \
    [format "cell_area_um2 %.0f" $cell_area]] \
    $lead_lines \
    [list "area [string trim $area]"]] \n]
puts $summary
set file [open $reports/final.rpt w]
puts $file $summary
close $file

if {[llength $off_window]} {
    fail "clock: SRAM lead outside $sram_lead_min to $sram_lead_max ns at the slow corner after extraction: [join $off_window {, }]"
}
pass sram_clock "every SRAM clocked $sram_lead_min to $sram_lead_max ns ahead of the mean register arrival after extraction"
