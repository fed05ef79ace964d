source [file join [file dirname [info script]] backend.tcl]

load_corners 7_eco
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
eco_begin

# connections of the spare cells, written by flow/eco_patch.py
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}
proc eco_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco_connect: no $inst_name or no $net_name" }
    # spare gates and ties are dont_touch, which also bars rewiring them; it is put back afterwards
    set pin [$inst findITerm $pin_name]
    set old_net [$pin getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old_net ne "NULL"} { lappend held $old_net [$old_net isDoNotTouch] }
    foreach {object state} $held { $object setDoNotTouch 0 }
    if {$old_net ne "NULL"} { $pin disconnect }
    $pin connect $net
    foreach {object state} $held { $object setDoNotTouch $state }
}
source $::env(ECO_PATCH)

# a metal-only change: every cell stays where it was
if {[llength [$block getInsts]] != $cell_count} { error "the patch added or removed cells" }
foreach inst [$block getInsts] {
    if {[dict get $::cells_before [$inst getName]] ne [cell_state $inst]} { error "[$inst getName] moved or changed" }
}

# nets whose pins changed lose their wires, and only they are routed again
set file [open $build/match_gate_nets.txt w]
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq [net_state $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $file $name
    incr changed
}
close $file
puts "nets changed by the patch: $changed"

report_stage 8_1_match_gate
save_stage 8_1_match_gate
