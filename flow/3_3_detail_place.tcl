source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair
# the chains add a load to every flop output, and scan_en now reaches every flop, so slews and fanout are
# repaired before the cells are legalized
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end > $reports/3_3_setup_ends.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $reports/3_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format end > $reports/3_3_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt

report_stage 3_3_detail_place
save_stage 3_3_detail_place
write_verilog $build/3_3_detail_place.v
