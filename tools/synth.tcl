set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only, since synthesis times one corner. The SRAM views come after
# the cells, which set the units, and a hardened lane's view after those.
foreach lib [concat $::env(LIBS_SLOW) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}

# Scan twins, hold cells, latches and clock gates are left to later steps or
# to the wrappers that instantiate them.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dllr_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_fill_* sg13g2_decap_*
}

# Without the technology LEF the library's wire load model is used, which
# more than doubles a large block.
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(SYNTH_MACRO_LEFS)]

# REGISTERS
# Registers keep their names, polarity and number, since the outline and the
# scan chains are sized from this netlist and checked against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay even where the RTL holds them open. The kit's Liberty bars
# the cell, which only the wrapper instantiates.
unset_dont_use sg13g2_slgcp_1
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $reports/$top.stages

# REPORTS
report_results > $reports/$top.results.rpt
report_cell_usage > $reports/$top.cells.rpt
report_estimate -path_count 4 > $reports/$top.estimate.rpt
report_checks -path_count 10 > $reports/$top.paths.rpt
write_netlist $::env(SYNTH_NETLIST)
