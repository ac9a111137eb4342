source [file dirname [info script]]/../common.tcl

load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# SHIFT ENABLE
# The flip-flops shift on the same net as the clock gates' test enable.
# Without clock gates the scan_en port stands in.
set shift_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [$net getName] ni $shift_nets} {
        lappend shift_nets [$net getName]
    }
}
if {[llength $shift_nets] > 1} {
    fail "scan: the clock gates have [llength $shift_nets] test enables: $shift_nets"
}
if {![llength $shift_nets]} {
    set shift_nets scan_en
}
set shift_enable [$block findNet [lindex $shift_nets 0]]
if {$shift_enable eq "NULL"} {
    fail "scan: no net [lindex $shift_nets 0] for the shift enable"
}
puts "SCAN shift enable net [$shift_enable getName]"

# SWAP
# Each flip-flop is rebuilt as its scan twin (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1,
# and so on) on the same nets and place. Until the chains are stitched after
# the first global placement, SCD takes the flop's own Q, since an open SCD
# would count as an unconstrained endpoint.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped [dict create]
foreach inst $flops {
    set master [$inst getMaster]
    set twin_name [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        fail "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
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
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [llength $flops]} {
    fail "scan: [llength $flops] flip-flops but $scan_flops scan flip-flops after the swap"
}
dict for {twin count} $swapped {
    puts [format "SCAN %-16s %6d" $twin $count]
}
puts "SCAN scan flip-flops per lane L = $scan_flops"
set report [open $::env(LEVEL_DIR)/scan.rpt w]
puts $report "scan_flops $scan_flops"
puts $report "shift_enable [$shift_enable getName]"
close $report
pass scan "$scan_flops flip-flops replaced by scan twins"

save_stage scan
