# opens and other wiring faults by metal, for flow/trial/trial_top.tcl
# the listing is read back and must agree with the returned count, so that a changed format stops the run
sta::with_output_to_variable listing { set wiring_faults [check_wiring -verbose] }
puts -nonewline $listing
set wiring_opens 0
set listed 0
set summary ""
foreach line [split $listing \n] {
    if {[regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults\.$} $line - summary]} continue
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\w[\w ]*?) \S+ \S+ \([-\d.]+, [-\d.]+\)$} $line - kind]} {
        error "unparsed line of check_wiring: $line"
    }
    incr listed
    if {$kind eq "Open"} { incr wiring_opens }
}
if {$summary eq "" || $summary != $wiring_faults || $listed != $wiring_faults} {
    error "check_wiring returned $wiring_faults faults, listed $listed and summed up '$summary'"
}
