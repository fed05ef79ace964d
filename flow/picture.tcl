source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $notch notch_x0 notch_y0
set margin 8.0
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
set pixel [expr {($die_x1 - $die_x0 + 2 * $margin) / $width}]
set label_size 11
set leading [expr {16 * $pixel}]

# cells and macros over the top supply straps; a routed layout shows its signal wires too
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set view {{Misc/Instances/Names false}}
if {!$wires} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} { lappend view [list Layers/$layer false] }
    lappend view {Nets/Signal false} {Nets/Clock false}
}
set label_colour [expr {$wires ? "black" : "white"}]

# the L, three pixels wide just outside the die, as marker lines, which the viewer draws over every layer
set category [odb::dbMarkerCategory_create $block picture]
proc draw_lines {marker points} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set ends [lmap point [list $from $to] { odb::new_Point {*}[lmap value $point { expr {round($value * $::dbu)} }] }]
        $marker addShape [odb::new_Line {*}$ends]
    }
}
set outline [odb::dbMarker_create $category]
foreach step {0.5 1.5 2.5} {
    set offset [expr {$step * $pixel}]
    set low_x [expr {$die_x0 - $offset}]
    set low_y [expr {$die_y0 - $offset}]
    set high_x [expr {$die_x1 + $offset}]
    set high_y [expr {$die_y1 + $offset}]
    set corner_x [expr {$notch_x0 + $offset}]
    set corner_y [expr {$notch_y0 + $offset}]
    draw_lines $outline [list [list $low_x $low_y] [list $high_x $low_y] [list $high_x $corner_y] \
        [list $corner_x $corner_y] [list $corner_x $high_y] [list $low_x $high_y] [list $low_x $low_y]]
}

# memories by function, and the clock gate of each, found from its clock pin back through the tree's buffers
set functions {
    u_map_bank0 {map bank 0} u_map_bank1 {map bank 1} u_map_bank2 {map bank 2} u_map_bank3 {map bank 3}
    u_point_buffer0 {point buffer 0} u_point_buffer1 {point buffer 1} u_pose_table {pose table}
}
source [file join [file dirname [info script]] macro_gate.tcl]

set labels {}
set gates {}
set missing {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set unit [lindex [split $name ./] 0]
    if {![dict exists $functions $unit]} { error "memory $name belongs to no known unit" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # the first word on a line of its own, so that every name fits across a memory at 600 pixels
    set words [dict get $functions $unit]
    foreach row [list [lindex $words 0] [lrange $words 1 end]] shift {0.5 -0.5} {
        lappend labels [list $x [expr {$y + $shift * $leading}] [join $row] center]
    }
    set gate [macro_gate [$inst findITerm clk]]
    if {$gate eq ""} {
        lappend missing $name
        continue
    }
    lappend gates [list $name $gate]
}

# gate markers, a square ring 24 pixels across round each gate, with its label beside it
foreach entry $gates {
    lassign $entry name gate
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set marker [odb::dbMarker_create $category]
    foreach half {10 11 12} {
        set low_x [expr {$x - $half * $pixel}]
        set low_y [expr {$y - $half * $pixel}]
        set high_x [expr {$x + $half * $pixel}]
        set high_y [expr {$y + $half * $pixel}]
        draw_lines $marker [list [list $low_x $low_y] [list $high_x $low_y] [list $high_x $high_y] \
            [list $low_x $high_y] [list $low_x $low_y]]
    }
    # to the west where the east side leaves no room inside the picture
    if {$x + 50 * $pixel < [lindex $area 2]} {
        lappend labels [list [expr {$x + 15 * $pixel}] $y gate {left center}]
    } else {
        lappend labels [list [expr {$x - 15 * $pixel}] $y gate {right center}]
    }
    puts "picture: $name clocked through [$gate getName] at [format {%.1f %.1f} $x $y]"
}
if {[llength $gates] == 0} {
    puts "picture: no clock gate in front of any memory, none marked"
} elseif {[llength $missing]} {
    puts "picture: no clock gate in front of [join $missing {, }]"
}
# PICTURE_GATES=1 asks for a gate at every memory, as release 3.1 has
if {[llength $missing] && [info exists ::env(PICTURE_GATES)] && $::env(PICTURE_GATES)} {
    error "[llength $missing] memories have no clock gate to mark: [join $missing {, }]"
}

gui::show {
    gui::select_marker_category picture
    foreach label $labels {
        lassign $label x y text anchor
        add_label -position [list $x $y] -anchor $anchor -color $label_colour -size $label_size $text
    }
    save_image -area $area -width $width {*}[concat {*}[lmap item $view { list -display_option $item }]] $::env(PICTURE_PNG)
} false
