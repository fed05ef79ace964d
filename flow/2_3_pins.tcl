source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the notch blockage of the pin layers is drawn again round the pins below
lassign [lmap value $notch { expr {round($value * $dbu)} }] block_x0 block_y0 block_x1 block_y1
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in [list $pin_layer_horizontal $pin_layer_vertical] && [$box xMin] == $block_x0 \
        && [$box yMin] == $block_y0} {
        odb::dbObstruction_destroy $obstruction
    }
}

# signal pins
# the chip's top integrates the abstract of release 1.1, so every signal pin goes where that abstract has it,
# from the table that flow/pin_table.py writes from it, and lands there to the database unit
set file [open [file join [file dirname [info script]] pins.txt]]
set placed 0
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name direction layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$name of the pin table is no port" }
    if {[$bterm getIoType] ne $direction} { error "$name is [$bterm getIoType], the pin table says $direction" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set want [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want || [[$box getTechLayer] getName] ne $layer} {
        error "$name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax] on [[$box getTechLayer] getName], the table has $want on $layer"
    }
    incr placed
}
close $file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} { error "[$bterm getName] has no pin" }
}
puts "signal pins placed from the table: $placed"
set notch_pins [lsort -dictionary [lmap port [get_ports $notch_ports] { get_name $port }]]

# notch blockage round the pins
# a pin on the notch edge would abut the blockage of its own layer, so on that layer alone the blockage gives
# way round each pin by the 0.072 um that the kit's rules ask between wide metal, which a blockage counts as,
# and a minimum-width wire: a strip of that depth along the edge is cut at the pins, the rest stays whole
set line_end [expr {round(0.072 * $dbu)}]
foreach {layer_name edge} [list $pin_layer_horizontal west $pin_layer_vertical south] {
    set slots {}
    foreach name $notch_pins {
        set bpin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {$edge eq "west"} {
            if {[$box xMax] != $block_x0} { error "$name does not end on the west notch edge" }
            lappend slots [list [expr {[$box yMin] - $line_end}] [expr {[$box yMax] + $line_end}]]
        } else {
            if {[$box yMax] != $block_y0} { error "$name does not end on the south notch edge" }
            lappend slots [list [expr {[$box xMin] - $line_end}] [expr {[$box xMax] + $line_end}]]
        }
    }
    set slots [lsort -integer -index 0 $slots]
    set tech_layer [$tech findLayer $layer_name]
    set from [expr {$edge eq "west" ? $block_y0 : $block_x0}]
    foreach slot $slots {
        lassign $slot low high
        if {$low > $from} {
            if {$edge eq "west"} {
                odb::dbObstruction_create $block $tech_layer $block_x0 $from [expr {$block_x0 + $line_end}] $low
            } else {
                odb::dbObstruction_create $block $tech_layer $from $block_y0 $low [expr {$block_y0 + $line_end}]
            }
        }
        set from $high
    }
    if {$edge eq "west"} {
        odb::dbObstruction_create $block $tech_layer $block_x0 $from [expr {$block_x0 + $line_end}] $block_y1
        odb::dbObstruction_create $block $tech_layer [expr {$block_x0 + $line_end}] $block_y0 $block_x1 $block_y1
    } else {
        odb::dbObstruction_create $block $tech_layer $from $block_y0 $block_x1 [expr {$block_y0 + $line_end}]
        odb::dbObstruction_create $block $tech_layer $block_x0 [expr {$block_y0 + $line_end}] $block_x1 $block_y1
    }
    puts "$layer_name notch blockage opened at [llength $slots] pins"
}

save_stage 2_3_pins
