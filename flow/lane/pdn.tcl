source [file dirname [info script]]/../common.tcl

load_stage scan
set block [ord::get_db_block]

# SUPPLY NETS
# The SRAM array supply is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# TopMetal1 straps run over the whole lane and are its supply pins, so the
# top's straps can sit directly over them. The rails reach them by via stacks
# two cuts wide, since stacks as wide as the strap would close about a
# quarter of the vertical Metal2 and Metal4 tracks. Metal5 straps cross the
# bands midway between two rails, every seven rows, because a strap over a
# rail would leave no room for that rail's stacks.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer Metal5 -width 1.8 -pitch [expr {14 * $row_height}] \
    -offset [expr {$row_height / 2}]
add_pdn_stripe -grid lane -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 14.0 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4, VDD! over the periphery
# (lowest 39 um) and VDDARRAY! above it. Metal5 straps at 20 um cross both
# with a VDD strap twice inside the periphery.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The supply pins are the TopMetal1 straps alone. The grid generator also
# makes pins of rail and strap ends on the die edge, which are dropped by
# building each supply pin again from its TopMetal1 shapes.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
    puts "PDN $net pin: [llength $straps] TopMetal1 shapes"
}
check_supplies 1

save_stage pdn
