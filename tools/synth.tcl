set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out $out/stages

set_thread_count $::env(THREADS)

# slow corner, rvt first so that flops and clock gates come from it
foreach vt {RVT LVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
read_liberty $libs/fakeram7_256x256.lib
read_liberty $libs/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef

source $platform/setRC.tcl

# every flop is a DFFHQNx1, which the floorplan swaps for SDFHx1; the reset synchronizers keep DFFASRHQNx1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers keep the names and polarity of the rtl, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
if {$::env(ISSUE_INTERVAL) ne ""} { set parameters [list -parameter ISSUE_INTERVAL=$::env(ISSUE_INTERVAL)] }
read_rtl -top smr {*}$parameters {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
