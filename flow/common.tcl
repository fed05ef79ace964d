source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

proc read_views {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc load_stage {name} {
    read_views
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    check_setup -verbose > $::reports/${name}_check_setup.rpt

    global_connect
    set file [open $::reports/${name}_supply.rpt w]
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND} || [$pin getNet] ne "NULL"} continue
            puts $file "unconnected [$inst getName]/[[$pin getMTerm] getName]"
            incr open_pins
        }
    }
    puts $file "unconnected supply pins: $open_pins"
    close $file

    set file [open $::reports/${name}_macros.rpt w]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $file [format "%s %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [$inst getPlacementStatus] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $file
}
