source [file join [file dirname [info script]] common.tcl]

# fast and typical corners
foreach {corner tag} {fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt {RVT LVT} {
        lappend ${corner}_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend ${corner}_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib.gz
        }
    }
    lappend ${corner}_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_64x256.lib
}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 20
set clock_balance_buffer BUFx4_ASAP7_75t_L
set coarse_gates {*u_gate_unit.u_icg *u_unit_gate.u_icg}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_feed_radius 30
# the memories' fakeram view asks 50 ps of hold; a lead covers it up to this slack at the fast corner
set macro_hold_goal 10
set macro_write_keep 20
set macro_lead_max 80
# estimate of the macro gate, of the buffer after it and of the gate's input wire per micron, at the slow corner;
# the gate and buffer took 70 to 83 ps from the gate's clock pin to the macro's in the first 3.1 layout
set macro_gate_delay 53
set macro_buffer_delay 22
set macro_wire_delay 0.25

# repair
set port_buffer BUFx4_ASAP7_75t_R
# percent of each slew limit kept in hand for what routing adds
set slew_margin 10
# setup slack that repair aims for before routing. Release 2.x aimed 30 ps at 1.0 ns. At 0.909 ns that aim made
# the repair after the tree and on the global routes add 5,500 cells and rebuild the bank loop's logic above
# map bank 0, whose gcells then stayed over capacity (second 3.0 layout, 6 edges), while the sign-off read
# +34.5 ps; at 15 ps the sign-off reads +35.8 ps and one edge stays over (fourth 3.0 layout)
set setup_margin 15
# the eco round aims a little above zero, for the wires of the nets that it changes, which it estimates
set eco_setup_margin 15
# a hold margin of zero or more also pads every endpoint that meets hold narrowly, for coupling that no limit
# asks for, and that took most of the hold buffers on the scan chains; just under zero repairs the misses alone
set hold_margin -0.01
# the eco rounds time on the sign-off's extraction and keep 1 ps in hand, on top of the 8 ps of hold uncertainty
# in the constraints, for the wires of the nets that they change, which they estimate until the extraction after
# the round. Release 2.1 kept 3 ps for the gap between the router's extraction and the sign-off's, which read the
# scan inputs' hold about 7 ps better than the sign-off.
set eco_hold_uncertainty 9
# the kit's delay cells, which the general dont_use list bars, give hold repair more delay per cell
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set grt_adjustment 0.3
# each threshold has its own fill, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# final
# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# electrical repair
# the functional constraints hold scan_en at 0, which leaves its whole buffer tree with no slew in the timer,
# while shift switches it; the case analysis is lifted for the repair and put back after it
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -case_ports -slew_margin $::slew_margin
    set_case_analysis 0 [get_ports scan_en]
}

# shift mode
# the layout tool passes no clock edge through a clock gate whose test enable is held at 1, so the registers
# behind the gates would go untimed under the shift constraints as written; the shift stages time them with
# scan_en left free, which opens every gate and selects both data pins of each scan flop
proc use_shift_constraints {} {
    set ::env(SDC_FUNC) $::env(SDC_SHIFT)
}
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# eco rounds
# the state of every net's pins and every cell before a round, and after it the wires of every net whose pins
# changed, moved or were resized are taken off and routed again, with fill put back
proc net_state {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc eco_begin {} {
    set block [ord::get_db_block]
    set ::nets_before {}
    set ::cells_before {}
    foreach net [$block getNets] { dict set ::nets_before [$net getName] [net_state $net] }
    foreach inst [$block getInsts] { dict set ::cells_before [$inst getName] [cell_state $inst] }
}
proc eco_route {name} {
    set block [ord::get_db_block]
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net_name [$net getName]
        set changed [expr {![dict exists $::nets_before $net_name] || [dict get $::nets_before $net_name] ne [net_state $net]}]
        if {!$changed} {
            foreach pin [$net getITerms] {
                set inst_name [[$pin getInst] getName]
                if {![dict exists $::cells_before $inst_name] || [dict get $::cells_before $inst_name] ne [cell_state [$pin getInst]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "nets routed again: $touched"

    set_global_routing_layer_adjustment $::signal_layers $::grt_adjustment
    route_globally $::reports/${name}_congestion.rpt
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::reports/${name}_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
}

# a route without overflow writes no report and keeps the markers of the route before, so both are cleared
# first and the report then says so
proc route_globally {report args} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    file delete $report
    global_route -congestion_report_file $report {*}$args
    if {![file exists $report]} {
        set file [open $report w]
        puts $file "no gcell edge over its derated capacity"
        close $file
    }
}

# both corners, with the memories' typical view in each; behind the tree the port budgets follow it
proc load_corners {name {tree_built 1}} {
    define_corners slow fast
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $::build/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_timing_stage {name} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -format slack_only > $::reports/${name}_${corner}_setup.rpt
        report_checks -path_delay min -corner $corner -format slack_only > $::reports/${name}_${corner}_hold.rpt
    }
    report_checks -path_delay max -group_path_count 5 -format end > $::reports/${name}_setup_ends.rpt
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $::reports/${name}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format end -corner fast > $::reports/${name}_hold_ends.rpt
    report_checks -path_delay min -group_path_count 1 -corner fast > $::reports/${name}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.rpt
    report_clock_skew > $::reports/${name}_clock_skew.rpt
}

# extraction as the sign-off makes it, in the open timer: the kit's rules, with the via resistances of the
# platform's RC settings (in ohm), which the technology LEF leaves at zero. The rules hold one corner, so every
# corner reads the same parasitics. The eco rounds time on this extraction, which the router reads back.
proc extract_as_signoff {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

# the parasitics of a stage's database, extracted by the step after it, for both corners
proc read_stage_parasitics {name} {
    foreach corner {slow fast} { read_spef -corner $corner $::build/$name.spef }
}

