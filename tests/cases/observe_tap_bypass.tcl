# Writes a lane database in which the tree input behind one macro pin's tap
# takes the net ahead of the pin's driver, so that the driver is unobserved.
read_db $::env(OBSERVE_DB)
set block [ord::get_db_block]

lassign $::env(OBSERVE_BAD_PIN) wrapper pin
set pin_net [[[$block findInst $wrapper.u_macro] findITerm $pin] getNet]
set driver NULL
set tap NULL
foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    } elseif {[string match observe_tap_* [[$iterm getInst] getName]]} {
        set tap [$iterm getInst]
    }
}
if {$driver eq "NULL" || $tap eq "NULL"} {
    puts "CASE FAILED: $wrapper $pin has no driver or no tap"
    exit 1
}
set ahead [[$driver findITerm A] getNet]

set moved 0
foreach output [$tap getITerms] {
    if {![$output isOutputSignal]} continue
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $ahead
            incr moved
        }
    }
}
write_db $::env(OBSERVE_BAD_DB)
puts "CASE: $moved tree inputs of $wrapper $pin moved from [$tap getName] to [$ahead getName], ahead of [$driver getName]"
