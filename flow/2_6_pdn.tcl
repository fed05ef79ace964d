source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_scan_swap

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M8 and M9 straps are the block's supply pins, which the top joins from above
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set grid_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the cut spacing of V6 and of the top metals, so their pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the memories have their supply pins on M4, which the core grid reaches from its M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# straps inside the die
# the grid builder runs the M6 to M9 straps out to the extent of the grid, which may pass the die edge by part
# of a rail; they are cut back to the die, so that no strap or supply pin reaches beyond the outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $die { expr {round($value * $dbu)} }] die_x0 die_y0 die_x1 die_y1
proc inside_die {box} {
    expr {[$box xMin] >= $::die_x0 && [$box yMin] >= $::die_y0 && [$box xMax] <= $::die_x1 && [$box yMax] <= $::die_y1}
}
set clipped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M6 M7 M8 M9} || [inside_die $box]} continue
            set clip [list [expr {max([$box xMin], $die_x0)}] [expr {max([$box yMin], $die_y0)}] \
                [expr {min([$box xMax], $die_x1)}] [expr {min([$box yMax], $die_y1)}]]
            set args [list $swire [$box getTechLayer] {*}$clip [$box getWireShapeType]]
            set direction [$box getDir]
            odb::dbSBox_destroy $box
            if {$direction == 1} {
                odb::dbSBox_create {*}$args HORIZONTAL
            } elseif {$direction == 2} {
                odb::dbSBox_create {*}$args VERTICAL
            } else {
                odb::dbSBox_create {*}$args
            }
            incr clipped
        }
    }
}
puts "supply straps cut back to the die: $clipped"

# M6 straps over the memories
# over a memory M6 is the only horizontal signal layer; in the bands that m6_strap_free_bands names, the M6 straps
# over the memory and its halo give way to signal tracks, and the memory keeps its supply through its M5 straps,
# which join the M6 straps beyond the band
proc via_touches {box layer} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {$via eq "NULL"} { return 0 }
    expr {[[$via getBottomLayer] getName] eq $layer || [[$via getTopLayer] getName] eq $layer}
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
set cut_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {pattern low high} $m6_strap_free_bands {
        if {![string match $pattern [$inst getName]]} continue
        set bbox [$inst getBBox]
        lappend cut_boxes [list [expr {[$bbox xMin] - $halo_dbu}] [expr {[$bbox yMin] + round($low * $dbu)}] \
            [expr {[$bbox xMax] + $halo_dbu}] [expr {min([$bbox yMax], [$bbox yMin] + round($high * $dbu))}]]
    }
}
set m6_cut 0
set m6_vias 0
# a strap cut at one memory may cross another, so the passes repeat until one cuts nothing
while {1} {
    set before [expr {$m6_cut + $m6_vias}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                foreach cut $cut_boxes {
                    lassign $cut cx0 cy0 cx1 cy1
                    if {[$box isVia]} {
                        set x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2}]
                        if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1 && [via_touches $box M6]} {
                            odb::dbSBox_destroy $box
                            incr m6_vias
                            break
                        }
                        continue
                    }
                    if {[[$box getTechLayer] getName] ne "M6"} continue
                    if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} continue
                    set layer [$box getTechLayer]
                    set shape [$box getWireShapeType]
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                    odb::dbSBox_destroy $box
                    if {$x0 < $cx0} { odb::dbSBox_create $swire $layer $x0 $y0 $cx0 $y1 $shape }
                    if {$x1 > $cx1} { odb::dbSBox_create $swire $layer $cx1 $y0 $x1 $y1 $shape }
                    incr m6_cut
                    break
                }
            }
        }
    }
    if {$m6_cut + $m6_vias == $before} break
}
puts "M6 straps cut over the memories: $m6_cut, vias to M6 removed: $m6_vias"

# block pins
# pdngen also pins the ends of the rails and lower straps where they meet the die edge, so each supply pin
# is rebuilt from its M8 and M9 shapes alone, which are the only layers the top may join, cut back to the die
# as the straps are
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach old [$bterm getBPins] {
            set pin [odb::dbBPin_create $bterm]
            foreach box [$old getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] ni $supply_pin_layers} continue
                odb::dbBox_create $pin $layer [expr {max([$box xMin], $die_x0)}] [expr {max([$box yMin], $die_y0)}] \
                    [expr {min([$box xMax], $die_x1)}] [expr {min([$box yMax], $die_y1)}]
            }
            $pin setPlacementStatus FIRM
            odb::dbBPin_destroy $old
        }
    }
}

check_power_grid -net VDD -floorplanning -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports/pdn_vss.rpt

save_stage 2_6_pdn
