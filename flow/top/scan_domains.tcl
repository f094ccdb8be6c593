# the clock port behind a flop, found by walking back from its clock pin through
# buffers, inverters and clock gates.
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 32} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            foreach candidate [$cell getITerms] {
                if {[$candidate isInputSignal]} { set iterm $candidate; break }
            }
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# synchronizer stages and the TAP stay off the chains: a chain that ends on a first
# stage breaks the crossing, and the TAP must keep working while scan runs.
proc scan_member {inst} {
    if {[string match *sync_stage* [$inst getName]]} { return 0 }
    return [expr {[clock_port $inst] in {gclk fill_clk}}]
}
