source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# pin edges of the memories
# each memory brings about 520 pins out on M4 along one edge, and their escapes need the tracks next to it,
# so global placement keeps logic out of a strip along that edge; the strip is soft, because taps stand in
# it and repair may still put buffers there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set keep [expr {round($macro_pin_keep * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keep}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - $keep}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set blockage [odb::dbBlockage_create $block {*}$strip]
    $blockage setSoft
}

# inner corner of the notch
# the routing cells at the corner lose most of their tracks to the notch blockage, so logic keeps clear of it
lassign $notch notch_x0 notch_y0
set keep [expr {round($notch_corner_keep * $dbu)}]
set corner_x [expr {round($notch_x0 * $dbu)}]
set corner_y [expr {round($notch_y0 * $dbu)}]
[odb::dbBlockage_create $block [expr {$corner_x - $keep}] [expr {$corner_y - $keep}] $corner_x $corner_y] setSoft

# notch pins
# the pins end on the notch edges, in gcells that the notch blockage takes almost whole, so the tracks to each
# pin are few; logic keeps clear of a strip along each edge over the span of its pins
set keep [expr {round($notch_pin_keep * $dbu)}]
set west_top $corner_y
set south_end $corner_x
foreach port [get_ports $notch_ports] {
    set box [lindex [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBoxes] 0]
    if {[$box xMax] == $corner_x} { set west_top [expr {max($west_top, [$box yMax])}] }
    if {[$box yMax] == $corner_y} { set south_end [expr {max($south_end, [$box xMax])}] }
}
[odb::dbBlockage_create $block [expr {$corner_x - $keep}] $corner_y $corner_x [expr {$west_top + $keep}]] setSoft
[odb::dbBlockage_create $block $corner_x [expr {$corner_y - $keep}] [expr {$south_end + $keep}] $corner_y] setSoft

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

report_stage 3_1_global_place
save_stage 3_1_global_place
