source [file join [file dirname [info script]] backend.tcl]

# the delivered layout timed on the router's own extraction, beside the sign-off's, whose parasitics the ECO
# rounds read: worst setup at the slow corner and worst hold at the fast corner, functional constraints
load_corners 7_eco
foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
set file [open $reports/router_timing.rpt w]
puts $file [format "setup_slow %.3f" [sta::worst_slack -max]]
puts $file [format "hold_fast %.3f" [sta::worst_slack -min]]
close $file
report_worst_slack -max
report_worst_slack -min
