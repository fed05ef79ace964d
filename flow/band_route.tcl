# The band dump of a layout whose global-route stage wrote none: BAND_ROUTE=first loads the database before
# global routing and routes it as the stage first does; BAND_ROUTE=repaired loads the saved stage, whose guides
# are those of its repaired route. Writes into $BAND_OUT.
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] band_dump.tcl]

set route $::env(BAND_ROUTE)
set out $::env(BAND_OUT)
file mkdir $out
if {$route eq "first"} {
    load_corners 4_2_shift_hold
    set_global_routing_layer_adjustment $signal_layers $grt_adjustment
    route_globally $out/first_congestion.rpt -verbose
    band_dump $out $out/first_congestion.rpt
} elseif {$route eq "repaired"} {
    load_corners 5_1_global_route
    band_dump $out $reports/5_1_congestion_repaired.rpt
} else {
    error "BAND_ROUTE must be first or repaired, not $route"
}
