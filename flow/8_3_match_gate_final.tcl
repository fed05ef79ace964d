source [file join [file dirname [info script]] backend.tcl]

# the 2.1 layout: the patched database with the changed nets' new wiring
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_def $build/match_gate.def
set clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }

global_connect
check_placement -verbose
report_design_area
report_cell_usage
report_stage 8_match_gate
write_db $build/8_match_gate.odb
write_verilog -remove_cells $fill_cells $build/match_gate.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/match_gate.spef
foreach corner {slow fast} { read_spef -corner $corner $build/match_gate.spef }
report_timing_stage 8_match_gate
