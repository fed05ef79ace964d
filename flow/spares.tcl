# spare cells
# gates and tie cells are dont_touch, which keeps them from the resizer and from removal; the flops and the
# clock gate stay free, because the tree builder stops on a dont_touch sink

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc spare_dbu {value} { expr {round($value * $::dbu)} }
lassign [lmap value $die { spare_dbu $value }] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $notch { spare_dbu $value }] notch_x0 notch_y0
lassign $spare_grid columns rows
set pitch_x [expr {($die_x1 - $die_x0) / double($columns)}]
set pitch_y [expr {($die_y1 - $die_y0) / double($rows)}]
set margin [spare_dbu $spare_keep]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# areas closed to a group: each memory with its halo and its pin strip, widened by the margin
set closed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] eq "MY" ? 0 : [spare_dbu $macro_pin_keep]}]
    set east [expr {[$inst getOrient] eq "MY" ? [spare_dbu $macro_pin_keep] : 0}]
    set halo [spare_dbu $macro_halo]
    lappend closed [list [expr {[$box xMin] - $halo - $west - $margin}] [expr {[$box yMin] - $halo - $margin}] \
        [expr {[$box xMax] + $halo + $east + $margin}] [expr {[$box yMax] + $halo + $margin}]]
}
proc spare_open {x y} {
    global die_x0 die_y0 die_x1 die_y1 notch_x0 notch_y0 margin closed
    if {$x < $die_x0 + $margin || $x > $die_x1 - $margin || $y < $die_y0 + $margin || $y > $die_y1 - $margin} { return 0 }
    if {$x > $notch_x0 - $margin && $y > $notch_y0 - $margin} { return 0 }
    foreach box $closed {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# group points
set step [spare_dbu 1.0]
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round($die_x0 + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($die_y0 + ($row + 0.5) * $pitch_y)}]
        # points of the grid over the notch have no group
        if {$x > $notch_x0 && $y > $notch_y0} continue
        if {![spare_open $x $y]} {
            set best ""
            for {set radius 1} {$radius * $step <= $pitch_x && $best eq ""} {incr radius} {
                set best_distance inf
                for {set dx -$radius} {$dx <= $radius} {incr dx} {
                    foreach dy [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]] {
                        set candidate_x [expr {$x + $dx * $step}]
                        set candidate_y [expr {$y + $dy * $step}]
                        if {![spare_open $candidate_x $candidate_y]} continue
                        set distance [expr {hypot($dx, $dy)}]
                        if {$distance < $best_distance} { set best [list $candidate_x $candidate_y]; set best_distance $distance }
                    }
                }
            }
            if {$best eq ""} { error "no free place for the spare group at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]" }
            lassign $best x y
        }
        lappend points [list $column $row $x $y]
    }
}

# groups
set db [ord::get_db]
proc spare_master {kind} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} { error "no spare master $kind" }
    return $master
}
set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set group_count 0
set cell_count 0
foreach point $points {
    lassign $point column row x y
    set group [format "spare_g%d%d" $column $row]
    set cells {}

    set tie [odb::dbInst_create $block [spare_master $spare_tie] ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm $spare_tie_pin] connect $low
    $tie setDoNotTouch 1
    lappend cells $tie
    set tie_high [odb::dbInst_create $block [spare_master $spare_tie_high] ${group}_tiehi]
    set high [odb::dbNet_create $block ${group}_high]
    [$tie_high findITerm $spare_tie_high_pin] connect $high
    $tie_high setDoNotTouch 1
    lappend cells $tie_high

    set gate [odb::dbInst_create $block [spare_master $spare_gate] ${group}_icg]
    set gated [odb::dbNet_create $block ${group}_gclk]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    # a constant enable would leave the spare flops with no clock in either mode's timing, and the chain
    # inputs after them unconstrained; the gate is enabled instead while either spare flop holds a 0, and
    # with both D inputs tied high the first clock edge closes it for good, so the flops' next state is 1
    # whatever they hold
    set enable [odb::dbNet_create $block ${group}_enable]
    set either [odb::dbInst_create $block [spare_master $spare_enable_gate] ${group}_enable_or]
    [$either findITerm Y] connect $enable
    [$gate findITerm ENA] connect $enable
    lappend cells $either
    set flop_inputs [lmap pin {A B} { $either findITerm $pin }]
    [$gate findITerm SE] connect $scan_en_net
    [$gate findITerm GCLK] connect $gated
    lappend cells $gate

    foreach {kind count} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set name [format "%s_%s_%d" $group [string tolower $kind] $index]
            set inst [odb::dbInst_create $block [spare_master $kind] $name]
            if {[string match ${scan_flop_to}* [[$inst getMaster] getName]]} {
                # the stitch stage connects SI and SE and takes QN into the chain
                set state [odb::dbNet_create $block ${name}_qn]
                [$inst findITerm QN] connect $state
                [lindex $flop_inputs $index] connect $state
                [$inst findITerm D] connect $high
                [$inst findITerm CLK] connect $gated
            } else {
                foreach term [$inst getITerms] {
                    if {[$term isInputSignal]} { $term connect $low }
                }
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }

    $low setDoNotTouch 1
    $high setDoNotTouch 1
    $either setDoNotTouch 1

    # the cells stand in a block of rows round the point; detailed placement makes them legal
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set rows [expr {max(1, int(ceil(sqrt($width / double($row_height)) * 0.5)))}]
    set row_width [expr {$width / $rows}]
    set cursor_x 0
    set cursor_row 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor_x > 0 && $cursor_x + $cell_width > $row_width} { set cursor_x 0; incr cursor_row }
        $inst setLocation [expr {$x - $row_width / 2 + $cursor_x}] [expr {$y + ($cursor_row - $rows / 2) * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor_x $cell_width
        incr cell_count
    }
    incr group_count
}
puts "spare groups: $group_count, spare cells: $cell_count"
