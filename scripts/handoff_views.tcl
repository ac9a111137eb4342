set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)

proc fail {message} {
    puts "VIEWS FAILED: $message"
    exit 1
}

# A warning while a view is read fails, as the integrator's tools would stop
# or guess there.
proc quietly {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        fail "$what: $error"
    }
    set faults [regexp -all -line -inline -nocase {^.*\m(warning|error)\M.*$} $messages]
    if {[llength $faults]} {
        fail "$what: [llength $faults] warnings, the first: [lindex $faults 0]"
    }
}

# ABSTRACT
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(HANDOFF_BLOCK_LEFS)] {
    read_lef $lef
}
quietly "abstract" {
    read_lef $views/$design.lef
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
    fail "$views/$design.lef gives no block macro $design"
}
set pins 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        incr pins
    }
}
if {[llength $supplies] < 2} {
    fail "$design.lef has supply pins {$supplies}, not both VDD and VSS"
}
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} {
    fail "$design.lef has no obstruction"
}

# TIMING VIEWS
foreach corner {slow typ fast} {
    quietly "$design\_$corner.lib" {
        read_liberty $views/${design}_$corner.lib
    }
    if {[get_lib_cells ${design}_$corner/$design] eq ""} {
        fail "${design}_$corner.lib has no cell $design"
    }
}
puts "VIEWS $design: LEF with $pins signal pins, supplies {$supplies}, $obstructions obstructions; Liberty at slow, typ and fast"
