set design $::env(READ_DESIGN)
set corner $::env(READ_CORNER)
set sdc $::env(READ_SDC)

proc fail {message} {
    puts "READ FAILED: $message"
    exit 1
}

# Any warning or error while a view is read fails the read, since it stands
# for a name that matches nothing or a line that did nothing.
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

# VIEWS
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
quietly "netlist" {
    read_verilog $::env(READ_NETLIST)
    link_design $design
}
quietly "parasitics" {
    read_spef $::env(READ_SPEF)
}
quietly "constraints [file tail $sdc]" {
    read_sdc $sdc
}

# CHECKS
# One corner a session, as at sign-off, so setup is read at the slow corner
# and hold at the fast one.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set slack [worst_slack -$side]
if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "no constrained path at the $corner corner"
}
puts [format "READ %s %s %s %s %.6f" $design [file rootname [file tail $sdc]] $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $slack]
