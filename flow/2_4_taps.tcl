source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_pins

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_taps
