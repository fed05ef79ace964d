source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells and macros over the top supply straps; a routed layout shows its signal wires too
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set view {}
if {!$wires} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} { lappend view [list Layers/$layer false] }
    lappend view {Nets/Signal false} {Nets/Clock false}
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] {*}[concat {*}[lmap item $view { list -display_option $item }]] $::env(PICTURE_PNG)
