source [file join [file dirname [info script]] backend.tcl]

load_corners 7_0_shift_eco
set block [ord::get_db_block]

# parasitics of the database after the shift round, as the sign-off extracts them
read_stage_parasitics 7_0_shift_eco
report_timing_stage 7_eco_before

# state before the repair
eco_begin

# repair
remove_fillers
repair_electrical
repair_timing -setup -setup_margin $eco_setup_margin
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
repair_hold $hold_margin
detailed_placement
check_placement -verbose

eco_route 7_eco

report_design_area
report_cell_usage
report_stage 7_eco
save_stage 7_eco
write_def $build/eco.def
write_verilog -remove_cells $fill_cells $build/eco.v

