source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] band_dump.tcl]

load_corners 4_2_shift_hold

# routes
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
route_globally $reports/5_1_congestion.rpt -verbose
# the guides and geometry of each route, for the band report over the memories (flow/band_demand.py)
band_dump $reports/band_first $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_timing_stage 5_1_global_route_first

# repair on the routes
# the incremental update reported no touched net after this repair, although it adds buffers,
# so the whole design is routed again, which takes seconds
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
route_globally $reports/5_1_congestion_repaired.rpt -verbose
band_dump $reports/band_repaired $reports/5_1_congestion_repaired.rpt

# antennas
# the kit's LEFs give no antenna ratios, so the repair finds nothing today; it stays for a kit that has them
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_cell_usage
report_clock_latency
report_timing_stage 5_1_global_route
report_stage 5_1_global_route
save_stage 5_1_global_route
