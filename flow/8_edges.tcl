source [file join [file dirname [info script]] backend.tcl]

load_corners 7_eco
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }

proc dbu {value} { expr {round($value * $::dbu)} }
lassign [lmap value $die { dbu $value }] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $notch { dbu $value }] notch_x0 notch_y0 notch_x1 notch_y1

# state before the change
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }

# notch pins onto the notch edges
# each pin keeps its layer, track and size and slides 0.1 um outward until its end touches the edge; the
# net's wire gets a segment on the pin's layer from the inner end of the old shape to the middle of the new one
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {![string match $notch_ports [$bterm getName]]} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "[$bterm getName]: one pin of one shape expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x1 < $notch_x0 && $y1 > $notch_y0} {
        set shift [expr {$notch_x0 - $x1}]
        set new [list [expr {$x0 + $shift}] $y0 $notch_x0 $y1]
        set half [expr {($y1 - $y0) / 2}]
        set path [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$notch_x0 - ($x1 - $x0) / 2}] [expr {$y0 + $half}]]
        set edge west
    } elseif {$y1 < $notch_y0 && $x1 > $notch_x0} {
        set shift [expr {$notch_y0 - $y1}]
        set new [list $x0 [expr {$y0 + $shift}] $x1 $notch_y0]
        set half [expr {($x1 - $x0) / 2}]
        set path [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$notch_y0 - ($y1 - $y0) / 2}]]
        set edge south
    } else {
        error "[$bterm getName]: not beside a notch edge"
    }
    if {$shift <= 0 || $shift > [dbu 0.2]} { error "[$bterm getName]: [expr {$shift / double($dbu)}] um from its edge" }
    lappend edge_pins [list $bterm $layer $edge $new $path]
}
if {[llength $edge_pins] != 66} { error "[llength $edge_pins] notch pins, where 66 are due" }

foreach pin $edge_pins {
    lassign $pin bterm layer edge new path
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$new
    $bpin setPlacementStatus FIRM

    # the reserved point bits are read by no cell and have no wire
    set net [$bterm getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]]} { error "[$net getName] has no wire" }
        continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint {*}[lrange $path 0 1]
    $encoder addPoint {*}[lrange $path 2 3]
    $encoder end
}
puts "pins moved onto the notch edges: [llength $edge_pins]"

# notch blockage
# a pin that touches the notch would abut the blockage of its own layer, so the blockage gives way around each
# pin on that layer alone, by the 0.072 um that the kit's rules ask between wide metal, which a blockage counts
# as, and a minimum-width wire
set line_end [dbu 0.072]
foreach {layer_name edge} {M4 west M5 south} {
    set slots {}
    foreach pin $edge_pins {
        lassign $pin bterm layer pin_edge new
        if {[$layer getName] ne $layer_name} continue
        if {$pin_edge ne $edge} { error "[$bterm getName]: $layer_name pin on the $pin_edge edge" }
        lassign $new x0 y0 x1 y1
        if {$edge eq "west"} {
            lappend slots [list [expr {$y0 - $line_end}] [expr {$y1 + $line_end}]]
        } else {
            lappend slots [list [expr {$x0 - $line_end}] [expr {$x1 + $line_end}]]
        }
    }
    set slots [lsort -integer -index 0 $slots]
    set tech_layer [$tech findLayer $layer_name]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $notch_x0 && [$box yMin] == $notch_y0} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    # the strip beside the edge, cut at the slots, and the rest of the notch whole
    if {$edge eq "west"} {
        set from $notch_y0
        foreach slot $slots {
            lassign $slot low high
            if {$low > $from} { odb::dbObstruction_create $block $tech_layer $notch_x0 $from [expr {$notch_x0 + $line_end}] $low }
            set from $high
        }
        odb::dbObstruction_create $block $tech_layer $notch_x0 $from [expr {$notch_x0 + $line_end}] $notch_y1
        odb::dbObstruction_create $block $tech_layer [expr {$notch_x0 + $line_end}] $notch_y0 $notch_x1 $notch_y1
    } else {
        set from $notch_x0
        foreach slot $slots {
            lassign $slot low high
            if {$low > $from} { odb::dbObstruction_create $block $tech_layer $from $notch_y0 $low [expr {$notch_y0 + $line_end}] }
            set from $high
        }
        odb::dbObstruction_create $block $tech_layer $from $notch_y0 $notch_x1 [expr {$notch_y0 + $line_end}]
        odb::dbObstruction_create $block $tech_layer $notch_x0 [expr {$notch_y0 + $line_end}] $notch_x1 $notch_y1
    }
    puts "$layer_name notch blockage opened at [llength $slots] pins"
}

# supply straps and pins clipped to the die
# the grid builder ends the M9 straps 9 nm beyond the south and north edges, where the first and last rows
# have their M1 rails. The rails and their via stacks up to M5 stay, since the cells of those rows draw the
# same rail, and the M5 straps end under the pads of those stacks.
proc inside_die {x0 y0 x1 y1} {
    expr {$x0 >= $::die_x0 && $y0 >= $::die_y0 && $x1 <= $::die_x1 && $y1 <= $::die_y1}
}
proc clip_to_die {x0 y0 x1 y1} {
    list [expr {max($x0, $::die_x0)}] [expr {max($y0, $::die_y0)}] [expr {min($x1, $::die_x1)}] [expr {min($y1, $::die_y1)}]
}
set clipped 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M6 M7 M8 M9}} continue
            if {[inside_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            set layer [$box getTechLayer]
            set type [$box getWireShapeType]
            set direction [$box getDir]
            set clip [clip_to_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            if {$direction == 1} {
                odb::dbSBox_create $swire $layer {*}$clip $type HORIZONTAL
            } elseif {$direction == 2} {
                odb::dbSBox_create $swire $layer {*}$clip $type VERTICAL
            } else {
                odb::dbSBox_create $swire $layer {*}$clip $type
            }
            incr clipped
        }
    }
}
puts "supply straps clipped to the die: $clipped"

set clipped 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {![llength [lmap box $boxes { if {[inside_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue; set box }]]} continue
        set shapes [lmap box $boxes { list [$box getTechLayer] {*}[clip_to_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
        $bpin setPlacementStatus $status
        incr clipped
    }
}
puts "pins clipped to the die: $clipped"

# nothing outside the L but the edge rails
# signal wires are left to the check of the stream, which sees every shape
proc outside {x0 y0 x1 y1} {
    if {![inside_die $x0 $y0 $x1 $y1]} { return 1 }
    expr {$x1 > $::notch_x0 && $y1 > $::notch_y0}
}
set rail_shapes 0
set faults 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {![outside $x0 $y0 $x1 $y1]} continue
                set layer [[$shape getTechLayer] getName]
                set edge_rail [expr {($y0 < $die_y0 && $y1 > $die_y0) || ($y0 < $die_y1 && $y1 > $die_y1)}]
                if {$edge_rail && $x0 >= $die_x0 && $x1 <= $die_x1 && $layer in {M1 M2 M3 M4 M5 V1 V2 V3 V4}} {
                    incr rail_shapes
                    continue
                }
                puts "outside the L: [$net getName] $layer $x0 $y0 $x1 $y1"
                incr faults
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                puts "outside the L: pin [$bterm getName]"
                incr faults
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts "outside the L: [$inst getName]"
        incr faults
    }
}
puts "rail and rail via shapes across the south and north edges: $rail_shapes"
if {$faults} { error "$faults shapes outside the L" }

# cells untouched
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} { incr moved }
}
if {$moved || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "cells changed: $moved, count [dict size $cells_before] before and [llength [$block getInsts]] after"
}

check_placement -verbose
report_stage 8_edges
save_stage 8_edges
write_def $build/edges.def
write_verilog -remove_cells $fill_cells $build/edges.v

# timing after the change, with the parasitics that the hand-off views carry
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/edges.spef
foreach corner {slow fast} { read_spef -corner $corner $build/edges.spef }
report_timing_stage 8_edges
