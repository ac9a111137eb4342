# KIT
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005
set rail_width 0.44                      ;# Metal1 supply pins of the cells

# TRACKS
# The kit's default tracks miss the cells' pin grid. Vertical tracks every site
# and horizontal tracks at the Metal1 pitch put every pin on a crossing.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# CORNERS
set corners {slow fast}

# TIMING MARGINS
# The specification's derates and setup uncertainty, applied on top of every SDC
# so that placement and its reports see the sign-off margins.
set derate_early 0.95
set derate_late 1.05
set setup_uncertainty_share 0.03

# SRAM CLOCK LEAD
# Each SRAM's clock runs ahead of the mean register arrival by a lead inside
# this window at the slow corner, aiming at its middle. A grade at another
# period gives its own window as SRAM_LEAD, minimum and maximum in ns.
if {[info exists ::env(SRAM_LEAD)] && $::env(SRAM_LEAD) ne ""} {
    lassign $::env(SRAM_LEAD) sram_lead_min sram_lead_max
} else {
    set sram_lead_min 0.5
    set sram_lead_max 0.7
}
set sram_lead_aim [expr {($sram_lead_min + $sram_lead_max) / 2.0}]

# SETUP MARGIN
# A grade with little slack to spare may give SETUP_MARGIN in ns, which setup
# repair then aims beyond zero slack.
proc setup_margin {} {
    if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
        return [list -setup_margin $::env(SETUP_MARGIN)]
    }
    return {}
}

# CELLS
# Repair may use hold cells but never scan twins, spare clock gates or keepers.
set dont_use_cells {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}
set tie_cells {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# STAGE HELPERS
proc fail {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

proc pass {check details} {
    puts "CHECK $check: pass, $details"
}

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use_cells
}

proc set_wire_values {} {
    source $::env(WIRE_RC)
}

# Every warning while the SDC is read fails the stage, since it stands for a
# name that matches nothing or a command that did nothing.
proc read_constraints {sdc} {
    if {$sdc eq "" || ![file exists $sdc]} {
        fail "constraints: no SDC at '$sdc'"
    }
    with_output_to_variable messages { read_sdc $sdc }
    puts $messages
    set faults [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $messages]
    if {[llength $faults]} {
        fail "constraints: [llength $faults] warnings while reading $sdc"
    }
    set_timing_derate -early $::derate_early
    set_timing_derate -late $::derate_late
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        set_clock_uncertainty -setup [expr {$::setup_uncertainty_share * $period}] $clock
    }
    pass constraints "$sdc read without warnings, [llength [all_clocks]] clocks"
}

# Every supply pin must sit on a net, and each net's grid must be joined.
proc check_supplies {floorplanning} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        fail "supply: $open supply pins on no net"
    }
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            fail "supply: $net grid is not connected ($message)"
        }
    }
    pass supply "every supply pin on VDD or VSS, both grids connected"
}

proc load_stage {stage} {
    read_db $::env(LEVEL_DIR)/$stage.odb
}

proc save_stage {stage} {
    write_db $::env(LEVEL_DIR)/$stage.odb
    write_def $::env(LEVEL_DIR)/$stage.def
}
