source [file join [file dirname [info script]] backend.tcl]

load_corners 7_0_shift_eco
set block [ord::get_db_block]
foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }

# parasitics
# the layout is extracted here every time, so that the round depends only on committed inputs
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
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

# timing after the round, on the constraints as written, and the parasitics that the hand-off views carry
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build/eco.spef }
report_timing_stage 7_eco
