source [file join [file dirname [info script]] backend.tcl]

load_corners 5_1_global_route
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

check_antennas

report_stage 5_2_detail_route
save_stage 5_2_detail_route

# timing on extracted wires, after the save because extraction drops the router's patches; shorts that
# the router left are counted in its report above, and would otherwise stop the extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
report_timing_stage 5_2_detail_route
