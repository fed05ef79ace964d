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

# one report a window
foreach {name saif} $::env(OWN_WINDOWS) {
    read_saif -scope smr_tb/dut $saif
    set report $::env(OWN_REPORTS)/${name}_power.rpt
    tee -file $report -quiet { report_activity_annotation }
    tee -file $report -append -quiet { report_power -digits 5 }
}
