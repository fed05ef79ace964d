source [file join [file dirname [info script]] backend.tcl]

load_corners 5_2_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
report_cell_usage
report_stage 5_3_fill
save_stage 5_3_fill
