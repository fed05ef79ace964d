source [file join [file dirname [info script]] backend.tcl]

# a scratch layout, in which every net that the patch left alone is held as special wiring, so that the
# router takes it as fixed and moves none of it; only the changed nets' wiring is kept from here
read_views
read_def $build/8_1_match_gate.def
set block [ord::get_db_block]

set file [open $build/match_gate_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] { dict set changed $name 1 }
close $file

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "nets held: $held, nets to route: [dict size $changed]"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -congestion_report_file $reports/8_2_congestion.rpt -verbose
lassign [split $signal_layers -] bottom_layer top_layer
# a further call goes on from the wires of the one before, where a few violations are left
for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc $reports/8_2_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set file [open $reports/8_2_route_drc.rpt]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    puts "route round $round: $violations violations"
    if {$violations == 0} break
}
# a fault left here would reach the layout, so the stage stops on it
if {$violations > 0} { error "route of the changed nets: $violations violations remain after round 3" }

write_def $build/8_2_match_gate_route.def
