source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_macros
lassign $notch notch_x0 notch_y0
lassign $die die_x0 die_y0 die_x1 die_y1

# strap columns
# the vertical pins share M5 with the supply straps, which run down to the die edge and up to the notch, so
# each pin centre keeps the strap spacing, half a pin and one pin width of slack from every strap pair
set strap_keep [expr {$strap_pin_spacing + 0.012 + 0.024}]
proc strap_columns {x0 x1} {
    global grid_m5 strap_keep
    dict with grid_m5 {}
    set columns {}
    set first [expr {int(floor(($x0 - $offset) / $pitch)) - 1}]
    for {set index $first} {$offset + $index * $pitch < $x1 + $pitch} {incr index} {
        set left [expr {$offset + $index * $pitch - $width / 2.0 - $strap_keep}]
        set right [expr {$offset + $index * $pitch + $width * 1.5 + $spacing + $strap_keep}]
        if {$right > $x0 && $left < $x1} { lappend columns [list $left $right] }
    }
    return $columns
}
proc clear_of_straps {x} {
    foreach column [strap_columns [expr {$x - 1}] [expr {$x + 1}]] {
        lassign $column left right
        if {$x >= $left && $x <= $right} { return [clear_of_straps [expr {0.012 + ceil(($right - 0.012) / 0.048) * 0.048}]] }
    }
    return $x
}

# point stream
# the front-end abuts the notch, so its pins sit on the two notch edges next to the inner corner: half
# climb the west edge on the horizontal layer and the rest run east along the south edge, each held
# 0.1 um off the notch blockage to keep the spacing to it, and the south ones step past the strap columns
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
    set track_x [clear_of_straps [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track_x [expr {$notch_y0 - 0.2}]] \
        -pin_size {0.024 0.2}
    set x [expr {$track_x + $notch_pin_pitch}]
}

# south edge
# map, axi, interrupt, clock, reset and scan pins share the south edge west of map banks 0 and 1
lassign $south_pins_span south_x0 south_x1
set excluded [list -exclude left:* -exclude right:* -exclude top:* \
    -exclude bottom:$die_x0-$south_x0 -exclude bottom:$south_x1-$die_x1]
foreach column [strap_columns $south_x0 $south_x1] {
    lassign $column left right
    lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {max($left, $south_x0)}] [expr {min($right, $south_x1)}]]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excluded

save_stage 2_3_pins
