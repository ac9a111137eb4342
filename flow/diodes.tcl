# BOUNDARY DIODES
# The router's antenna check knows a hardened block (an SRAM in the lane, a
# lane in the top) by its abstract alone: its pins' gate and diffusion areas
# and part of its metal. It takes a block's driver as joined at the pin, where
# inside the block only a higher metal may join it, and it sees none of the
# metal inside the block that the block's own gates carry. A net that crosses
# a block's edge therefore gets a sg13g2_antennanp diode placed where Metal1
# or Metal2 joins it to the crossing:
#
# - ports: one diode beside each signal pin of the level, inside it, so that
#   the parent's wire on the pin meets the diode before any gate of the level;
# - block inputs: one diode beside each input pin of each block instance;
# - block output loads: one diode beside each cell input that a block's output
#   drives.
#
# The diodes are placed at their targets and then legalized with the rest;
# the audit at the end of routing fails a diode that left its net or lies
# more than boundary_diode_reach from its target.
# The layout antenna check (scripts/antenna_gds.sh) measures the result on the
# final GDS with the blocks drawn in.

# Targets, each {kind label net x y} with the place in database units
proc boundary_diode_targets {kinds} {
    set block [ord::get_db_block]
    set targets {}
    if {"ports" in $kinds} {
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            set bpins [$bterm getBPins]
            if {![llength $bpins]} continue
            set box [lindex [[lindex $bpins 0] getBoxes] 0]
            lappend targets [list port [$bterm getName] $net \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set mterm [$iterm getMTerm]
            if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            set io [$mterm getIoType]
            if {$io eq "INPUT" && "block_inputs" in $kinds} {
                set box [$iterm getBBox]
                lappend targets [list block_input "[$inst getName]/[$mterm getName]" $net \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {$io eq "OUTPUT" && "block_output_loads" in $kinds} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    set load_master [$load_inst getMaster]
                    if {[$load_master isBlock] || [[$load getMTerm] getIoType] ne "INPUT"} continue
                    if {[$load_master getName] eq "sg13g2_antennanp"} continue
                    set box [$load_inst getBBox]
                    lappend targets [list block_output_load "[$load_inst getName]/[[$load getMTerm] getName]" $net \
                        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    return $targets
}

# Places one diode a target, legalizes, and returns {diode kind label net x y} for
# each. The caller brackets this with incremental global routing.
proc insert_boundary_diodes {targets} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        fail "boundary diodes: no sg13g2_antennanp"
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set core [$block getCoreArea]
    set records {}
    set grouped [dict create]
    set index 0
    foreach target $targets {
        lassign $target kind label net x y
        set name boundary_diode_$index
        incr index
        if {[$block findInst $name] ne "NULL"} {
            fail "boundary diodes: $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        # Near the target, within the core; legalization finds the site.
        set px [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set px [expr {$px - ($px - [$core xMin]) % $site_width}]
        set py [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        set group [diode_group $kind $label $x $y]
        if {$group ne "NULL"} {
            $group addInst $inst
            dict incr grouped [$group getName]
        }
        # A net held from repair (an SRAM clock chain's last net) is released
        # for the connection alone.
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $held
        lappend records [list $name $kind $label [$net getName] $x $y]
    }
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
        fail "boundary diodes: placement: $message"
    }
    dict for {name count} $grouped {
        puts "BOUNDARY DIODES $count in the region of $name"
    }
    return $records
}

# A placement region in front of a block's pins (the lane's capture strips)
# takes no other cells, so a diode whose target lies just outside one, or
# whose load is held in one, joins that region's group and is placed in it.
proc diode_group {kind label x y} {
    set block [ord::get_db_block]
    if {$kind eq "block_output_load"} {
        set inst [$block findInst [string range $label 0 [expr {[string last / $label] - 1}]]]
        return [$inst getGroup]
    }
    set reach [ord::microns_to_dbu $::boundary_diode_region_reach]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            if {$y - [$box yMax] >= 0 && $y - [$box yMax] <= $reach} {
                foreach group [$block getGroups] {
                    if {[$group getRegion] eq $region} {
                        return $group
                    }
                }
            }
        }
    }
    return NULL
}

# Each diode must still be on its target's net and near it: a repair that
# split the net, or a legalization that took a diode far, fails the stage.
proc audit_boundary_diodes {records limit_um} {
    set block [ord::get_db_block]
    set faults {}
    set counts [dict create]
    set distances [dict create]
    set farthest 0.0
    set total 0.0
    foreach record $records {
        lassign $record name kind label net_name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name for $label is gone"
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            lappend faults "$name for $label left its net $net_name"
            continue
        }
        set box [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
        set total [expr {$total + $distance}]
        set farthest [expr {max($farthest, $distance)}]
        dict lappend distances $kind $distance
        if {$distance > $limit_um} {
            lappend faults [format "%s for %s is %.1f um from it" $name $label $distance]
        }
        dict incr counts $kind
    }
    dict for {kind list} $distances {
        set sorted [lsort -real $list]
        puts [format "BOUNDARY DIODES %s: %d, %.1f um from their targets at most, median %.1f um" \
            $kind [llength $sorted] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
    }
    foreach fault [lrange $faults 0 19] {
        puts "BOUNDARY DIODE FAULT: $fault"
    }
    if {[llength $faults]} {
        fail "boundary diodes: [llength $faults] of [llength $records] diodes off their nets or over $limit_um um from their targets"
    }
    set mean [expr {[llength $records] ? $total / [llength $records] : 0.0}]
    set kinds [join [lmap {kind count} $counts {format "%d %s" $count [string map {_ " "} $kind]}] ", "]
    pass boundary_diodes [format "%d diodes (%s) on their nets, %.1f um from their targets at most, %.1f um on average" \
        [llength $records] $kinds $farthest $mean]
}

# The farthest a diode may lie from its target, in um. Along an SRAM's pin
# edge the diodes of about 280 input pins fill several rows beyond the halo;
# the layout antenna check judges whether each still protects its net.
set boundary_diode_reach 60.0

# How far above a placement region's top edge a block input's pin may lie for
# its diode to be placed in that region, in um: the macro halo of two rows and
# one row more.
set boundary_diode_region_reach 11.4
