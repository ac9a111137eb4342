source [file dirname [info script]]/../common.tcl

load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# SHIFT ENABLE
# The spine's own flip-flops shift on the net that feeds the lanes' scan_en
# pins, which is scan_en qualified by test_mode.
set shift_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm scan_en] getNet]
    if {$net ne "NULL" && [$net getName] ni $shift_nets} {
        lappend shift_nets [$net getName]
    }
}
if {[llength $shift_nets] != 1} {
    fail "scan: the lanes' scan_en pins are on [llength $shift_nets] nets: $shift_nets"
}
set shift_enable [$block findNet [lindex $shift_nets 0]]
puts "SCAN shift enable net [$shift_enable getName]"

# SWAP
# The TAP controller, its instruction register, the mode decode and the tdo
# flip-flop hold scan mode while the chains shift, so u_tap.u_control stays
# out of the chains. Every other flip-flop becomes its scan twin on the same
# nets, with SCD on its own Q until the chains are stitched.
set unscanned {u_tap.u_control.*}
set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    if {[string match $unscanned [$inst getName]]} {
        incr kept
        continue
    }
    lappend flops $inst
}
set swapped [dict create]
foreach inst $flops {
    set name [$inst getName]
    set twin_name [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        fail "scan: $name has no scan twin"
    }
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $shift_enable
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    dict incr swapped $twin_name
}

# COUNT
dict for {twin count} $swapped {
    puts [format "SCAN %-16s %6d" $twin $count]
}
set scan_flops [llength $flops]
puts "SCAN spine scan flip-flops T = $scan_flops, $kept TAP flip-flops unscanned"
set report [open $::env(LEVEL_DIR)/scan.rpt w]
puts $report "scan_flops $scan_flops"
puts $report "unscanned_flops $kept"
puts $report "shift_enable [$shift_enable getName]"
close $report
pass scan "$scan_flops flip-flops replaced by scan twins, $kept in the TAP left as they are"

save_stage scan
