set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x256 fakeram7_64x256} { read_lef $platform/lef/$macro.lef }
read_def $::env(OWN_DEF)
write_verilog $::env(OWN_NETLIST)
