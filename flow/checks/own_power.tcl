set platform $::env(PLATFORM_DIR)

# views at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x256 fakeram7_64x256} { read_lef $platform/lef/$macro.lef }
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] 0]
    }
}
# the memories have one view, which serves here as their typical corner
foreach macro {fakeram7_256x256 fakeram7_64x256} { read_liberty $platform/lib/NLDM/$macro.lib }

# layout and constraints
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)
source $platform/setRC.tcl
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
} else {
    estimate_parasitics -placement
}

# one report a window, with each memory's power and the activity and slews that the timer took for its clock pin
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $macros] == 0} {
    error "no fakeram7 macro in the layout"
}
foreach {name saif} $::env(OWN_WINDOWS) {
    read_saif -scope smr_tb/dut $saif
    set report $::env(OWN_REPORTS)/${name}_power.rpt
    tee -file $report -quiet { report_activity_annotation }
    tee -file $report -append -quiet { report_power -digits 5 }
    report_power -instances $macros -digits 6 >> $report
    set file [open $report a]
    foreach macro $macros {
        set pin [get_pins [get_full_name $macro]/clk]
        lassign [get_property $pin activity] density duty origin
        set rise [sta::time_ui_sta [get_property $pin slew_max_rise]]
        set fall [sta::time_ui_sta [get_property $pin slew_max_fall]]
        puts $file "clock_pin [get_full_name $macro] [get_property $macro ref_name] $density $duty $origin $rise $fall"
    }

    # the timer leaves the memories' outputs without activity whatever the simulation says, so the load of each
    # output goes to the report and the check charges it with the toggles of the simulation
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                puts $file "output_load [get_full_name $macro] [get_property $pin lib_pin_name] [$net capacitance [sta::cmd_scene] max]"
            }
        }
    }
    close $file
}
