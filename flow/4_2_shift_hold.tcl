source [file join [file dirname [info script]] backend.tcl]

# hold repair in shift mode, after the functional repair of the tree stage
use_shift_constraints
load_corners 4_1_cts
free_scan_enable
estimate_parasitics -placement
report_timing_stage 4_2_shift_hold_before

repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_timing_stage 4_2_shift_hold
report_stage 4_2_shift_hold
save_stage 4_2_shift_hold
