source [file join [file dirname [info script]] backend.tcl]

# eco round in shift mode on the routed database, ahead of the functional round
use_shift_constraints
load_corners 6_1_final
free_scan_enable
foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }

# parasitics of the routed database, as the sign-off extracts them
read_stage_parasitics 6_1_final
report_timing_stage 7_0_shift_eco_before

# repair
# hold alone, with the same margin in hand as the functional round
eco_begin
remove_fillers
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
repair_hold $hold_margin
detailed_placement
check_placement -verbose
eco_route 7_0_shift_eco

report_design_area
report_cell_usage
report_stage 7_0_shift_eco
save_stage 7_0_shift_eco

