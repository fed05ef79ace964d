source [file join [file dirname [info script]] backend.tcl]

proc subtract_notch {x0 y0 x1 y1} {
    lassign $::notch notch_x0 notch_y0 notch_x1 notch_y1
    if {$x1 <= $notch_x0 || $x0 >= $notch_x1 || $y1 <= $notch_y0 || $y0 >= $notch_y1} { return [list [list $x0 $y0 $x1 $y1]] }
    set pieces {}
    if {$y0 < $notch_y0} { lappend pieces [list $x0 $y0 $x1 $notch_y0] }
    if {$y1 > $notch_y1} { lappend pieces [list $x0 $notch_y1 $x1 $y1] }
    set bottom [expr {max($y0, $notch_y0)}]
    set top [expr {min($y1, $notch_y1)}]
    if {$x0 < $notch_x0} { lappend pieces [list $x0 $bottom $notch_x0 $top] }
    if {$x1 > $notch_x1} { lappend pieces [list $notch_x1 $bottom $x1 $top] }
    return $pieces
}

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# one corner in the session, since with several the fast model takes the slow clock-to-output
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/7_eco.odb

# constraints without the port drivers, which the model would count into every arc
set file [open $::env(SDC_FUNC)]
set lines [lmap line [split [read $file] \n] { if {[string match set_driving_cell* $line]} continue; set line }]
close $file
set file [open $build/views.sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $build/views.sdc
source $platform/setRC.tcl
read_spef $build/eco.spef

dict set liberty_names slow ss
dict set liberty_names typical tt
dict set liberty_names fast ff
set name smr_[dict get $liberty_names $corner]
write_timing_model -library_name $name -cell_name smr $views/$name.lib

# abstract, netlist, parasitics and constraints, once
if {$corner eq "slow"} {
    # every used layer is closed over the die, and the notch is cut out of each closed rectangle again, so
    # that the top may route and place through the notch on every layer
    write_abstract_lef -bloat_occupied_layers $views/smr_full.lef
    set file [open $views/smr_full.lef]
    set text [read $file]
    close $file
    set out {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(OBS|PIN \S+)\s*$} $line -> section]} {}
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$section eq "OBS"} {
                foreach piece [subtract_notch $x0 $y0 $x1 $y1] { lappend out "${indent}RECT  [join $piece { }] ;" }
                continue
            }
            if {[subtract_notch $x0 $y0 $x1 $y1] ne [list [list $x0 $y0 $x1 $y1]]} { error "pin $section reaches into the notch" }
        }
        lappend out $line
    }
    set file [open $views/smr.lef w]
    puts -nonewline $file [join $out \n]
    close $file
    file delete $views/smr_full.lef

    # netlist, parasitics and constraints
    file copy -force $build/final.v $views/smr.v
    file copy -force $build/eco.spef $views/smr.spef
    write_sdc $views/smr.sdc
}
