# The clock gate of a memory: from the memory's clock pin back through the buffers of the tree to the
# integrated clock gate that drives them; empty where the pin is fed otherwise.
proc macro_gate {pin} {
    while {[set net [$pin getNet]] ne "NULL"} {
        set drivers [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }]
        if {[llength $drivers] != 1} { return "" }
        set cell [[lindex $drivers 0] getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return $cell }
        if {![string match BUF* $master]} { return "" }
        set pin [$cell findITerm A]
    }
    return ""
}
