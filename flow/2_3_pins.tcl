source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_macros
lassign $notch notch_x0 notch_y0
lassign $die die_x0 die_y0 die_x1 die_y1

# point stream
# the front-end abuts the notch, so its pins sit on the two notch edges next to the inner corner: half
# climb the west edge on the horizontal layer and the rest run east along the south edge, each held
# 0.1 um off the notch blockage to keep the spacing to it
set notch_pins [lsort -dictionary [lmap port [get_ports $notch_ports] { get_name $port }]]
set half [expr {([llength $notch_pins] + 1) / 2}]
set west_edge_pins [lrange $notch_pins 0 $half-1]
set south_edge_pins [lrange $notch_pins $half end]

set y [expr {$notch_y0 + $notch_pin_offset}]
foreach name $west_edge_pins {
    set track_y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$notch_x0 - 0.2}] $track_y] \
        -pin_size {0.2 0.024}
    set y [expr {$y + $notch_pin_pitch}]
}
set x [expr {$notch_x0 + $notch_pin_offset}]
foreach name $south_edge_pins {
    set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track_x [expr {$notch_y0 - 0.2}]] \
        -pin_size {0.024 0.2}
    set x [expr {$x + $notch_pin_pitch}]
}

# south edge
# map, axi, interrupt, clock, reset and scan pins share the south edge west of map banks 0 and 1
lassign $south_pins_span south_x0 south_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude left:* -exclude right:* -exclude top:* \
    -exclude bottom:$die_x0-$south_x0 -exclude bottom:$south_x1-$die_x1

save_stage 2_3_pins
