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
# pin are few; logic keeps clear of a strip along each edge over the span of its pins. The west strip is hard, so
# that no later legalization or repair puts a cell there either, and stops short of the end caps that close its
# rows: in the first 3.0 layout, with a soft strip, an inverter of the synthesized logic stood in it, and four
# gcell edges beside the pins stayed one track over capacity through every global route. The south strip crosses
# the tap columns, which a hard blockage may not cover, and stays soft.
set keep [expr {round($notch_pin_keep * $dbu)}]
set west_top $corner_y
set south_end $corner_x
foreach port [get_ports $notch_ports] {
    set box [lindex [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBoxes] 0]
    if {[$box xMax] == $corner_x} { set west_top [expr {max($west_top, [$box yMax])}] }
    if {[$box yMax] == $corner_y} { set south_end [expr {max($south_end, [$box xMax])}] }
}
set strip_east $corner_x
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $corner_x - $keep && [$box xMin] < $corner_x && [$box yMin] >= $corner_y && [$box yMin] < $west_top + $keep} {
        set strip_east [expr {min($strip_east, [$box xMin])}]
    }
}
if {$strip_east <= $corner_x - $keep} { error "a fixed cell stands across the whole west notch pin strip" }
odb::dbBlockage_create $block [expr {$corner_x - $keep}] $corner_y $strip_east [expr {$west_top + $keep}]
[odb::dbBlockage_create $block $corner_x [expr {$corner_y - $keep}] [expr {$south_end + $keep}] $corner_y] setSoft

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

report_stage 3_1_global_place
save_stage 3_1_global_place
