source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/lane/observe_taps.tcl

read_db $::env(OBSERVE_DB)
set block [ord::get_db_block]

lassign [check_observe_taps] pins faults
set counts [dict create unobserved 0 untapped 0 stray 0]
foreach fault $faults {
    lassign $fault kind message
    dict incr counts $kind
    puts "OBSERVE TAP FAULT ($kind): $message"
}
set summary [join [lmap {kind count} $counts {expr {"$count $kind"}}] {, }]
if {[llength $faults]} {
    fail "observe taps: $summary of $pins macro pins in $::env(OBSERVE_DB)"
}
pass observe_taps "each of $pins macro pins feeds its own parity flip-flop through its tap and no other ($summary)"
