source [file join [file dirname [info script]] backend.tcl]

# hold round in one mode on the delivered layout, after the mode was timed afresh in a session of its own
set mode $::env(HOLD_ROUND_MODE)
if {$mode eq "shift"} { use_shift_constraints }
load_corners 7_eco
if {$mode eq "shift"} { free_scan_enable }
foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }

# parasitics of the delivered layout, as the sign-off extracts them
read_stage_parasitics eco
report_timing_stage 7_1_hold_${mode}_before

# repair
eco_begin
remove_fillers
# the goal is kept in hand on top of what the other rounds keep
set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $::env(HOLD_GOAL_PS)}] [all_clocks]
repair_hold $hold_margin
detailed_placement
check_placement -verbose
eco_route 7_1_hold_$mode

report_design_area
report_cell_usage
report_stage 7_1_hold_$mode
save_stage 7_eco
write_def $build/eco.def
write_verilog -remove_cells $fill_cells $build/eco.v
