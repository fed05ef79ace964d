source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

report_stage 3_1_global_place
save_stage 3_1_global_place
