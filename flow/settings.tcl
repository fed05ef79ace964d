# kit
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_64x256.lef]
set slow_libs {}
foreach vt {RVT LVT} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
lappend slow_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_64x256.lib
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# floorplan
set die {0 0 279.72 233.28}
set notch {167.832 127.44 279.72 233.28}
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
# half a rail, the via pad above it and the spacing of a wide M5 strap
set notch_clearance 0.11
# whole rows left free along the south and north edges, whose cells would otherwise draw across them
set edge_rows 1
set signal_layers M2-M7
set clock_layers M4-M7

# macros
# the pins of every macro are on its west edge on M4; x lies on the 0.432 um grid of sites and M5 tracks, y on
# the 2.16 um grid that puts the macro pins on M4 tracks and the macro on a row boundary
set macro_grid {0.432 2.16}
set macro_halo 2.0
set channel 30.0
# map banks 0 and 1: bank 1 stands at the east edge from the south edge up, bank 0 against the notch's south
# edge, so that under bank 0 a corridor of 41 um joins bank 1's pins to the core on every layer; the channel
# between them holds only bank 1's pin escapes. With bank 0 on the south edge and a 30 um channel (release 3.1),
# 729 of bank 1's named cells stood west of bank 0, and 257 nets crossed bank 0 on M6, the only horizontal layer
# over a memory, which left gcell edges over their capacity at the first and the repaired global route
set channel_southeast 10.0
# instance, master, orientation, and the slot of its pair that it is pushed into
# the inner bank of each pair faces the core logic and the outer one the channel between them, so that each
# bank's slice sits beside its own pins and no bank's pin wires cross the other macro
set macro_places {
    u_map_bank0     fakeram7_256x256 R0 southeast_west
    u_map_bank1     fakeram7_256x256 R0 southeast_east
    u_map_bank2     fakeram7_256x256 MY northwest_west
    u_map_bank3     fakeram7_256x256 MY northwest_east
    u_point_buffer0 fakeram7_256x256 MY west_below_banks_west
    u_point_buffer1 fakeram7_256x256 R0 west_below_banks_east
    u_pose_table    fakeram7_64x256  R0 north_against_notch
}
set macro_stack_gap 2.4

# pins
# the places come from flow/pins.txt; these name the edges that the floorplan check holds each port to
set notch_ports {pt_*}
set south_ports {map_* s_axi_* irq clk axi_clk rst_n axi_rst_n scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pins_span {20 165}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# spare cells
# a group of these kinds and counts, with a clock gate, its enable gate and two tie cells, at the middle of each
# cell of a 7 by 6 grid over the die but the notch; the kit has no two-input mux, so AO22x1 and an inverter stand
# in for one
set spare_kinds {INVx1 2 INVx3 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 AOI22x1 1 OAI21x1 1 OAI22x1 1
    AO22x1 1 XOR2x1 1 SDFHx1 2}
set spare_vt R
set spare_gate ICGx1
set spare_tie TIELOx1
set spare_tie_pin L
set spare_tie_high TIEHIx1
set spare_tie_high_pin H
set spare_enable_gate OR2x2
set spare_grid {7 6}
# distance that a group point keeps from the outline and from each memory's halo and pin strip
set spare_keep 4.0

# scan
set scan_flop_from DFFHQNx1_ASAP7_75t_
set scan_flop_to SDFHx1_ASAP7_75t_
set scan_chains 8
set scan_band 10.8
set lockup_latch DLLx1_ASAP7_75t_R
# first stage of each synchronizer, and the change of name that gives its second stage
set synchronizer_flops {*u_sync.meta*}
set synchronizer_next {.meta .q}

# power grid
set supply_pin_layers {M8 M9}
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps at half the pitch of release 2.1 (21.6 um): at 1.1 GHz the drop at map bank 1 rose to 1.96% (VDD) and
# 1.99% (VSS) over 1.88% and 1.92%, and M7 was the sparsest layer under M8, one pair per 21.6 um against 5.4 um for
# M5 and M6; the SRAMs draw the most current, so the vertical straps below M8 are doubled over the whole die
set grid_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set grid_m8 {width 1.6 spacing 1.6 pitch 25.0 offset 4.0}
# twelve M9 pairs span the whole width, so that a bump column at either edge finds a strap of its rail
# bands over the memories where the M6 straps give way to signal tracks: instance pattern, and the band's lower
# and upper edge above the memory's lower edge in um. None in the release: every band tried moved the drop at
# the memory it freed over 1.5% or left the overflow where it was (run record r26)
set m6_strap_free_bands {}
set grid_m9 {width 1.6 spacing 1.6 pitch 24.9 offset 1.3}

# constraints
# the reset ports are asynchronous and bounded by set_max_delay, so they carry no input delay
set asynchronous_inputs {rst_n axi_rst_n}
# the first synchronizer stages are bounded by the reset ports' set_max_delay, which the layout timer's
# check_setup still lists as unconstrained
set asynchronous_endpoints {*_sync.meta*/D}

# placement
# utilization counts cells, taps and macros over the L core; the routed design is planned at 53% and held to this band
set utilization_band {52.0 54.0}
set place_density 0.62
# width of the strip along each memory's pin edge that global placement leaves free
set macro_pin_keep 4.0
# side of the square at the notch's inner corner that global placement leaves free
set notch_corner_keep 5.0
# width of the strip along each notch edge, over its pins, that global placement leaves free
set notch_pin_keep 2.0
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
