source [file join [file dirname [info script]] .. settings.tcl]

set trial $::env(TRIAL_DIR)
set smr_lef $::env(TRIAL_LEF)
set smr_lib $::env(TRIAL_LIB)
set stand_in frontend_stand_in
# a whole number of rows and of M4 and M5 tracks, so that the macro's pins stay on the top's tracks
set south_margin 2.16

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "TRIAL MISS $text"
}
proc cannot {text} {
    puts "TRIAL ERROR $text"
    puts "TRIAL CANNOT RUN"
    exit 2
}

if {[catch {
    set_thread_count $threads
    foreach file [list $trial/tech_overlap.lef $trial/$stand_in.lef $trial/smr_trial_top.v $smr_lef $smr_lib] {
        if {![file readable $file]} { cannot "missing $file" }
    }

    # views
    # the memories' LEFs are left out, so that the abstract has to stand on its own
    read_lef $trial/tech_overlap.lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $smr_lef
    read_lef $trial/$stand_in.lef
    read_liberty $smr_lib

    # lef and liberty pins
    set db [ord::get_db]
    set smr_master [$db findMaster smr]
    set stand_in_master [$db findMaster $stand_in]
    if {$smr_master eq "NULL" || $stand_in_master eq "NULL"} { cannot "no smr or $stand_in among the LEF masters" }
    set lib_cells [get_lib_cells -quiet */smr]
    if {[llength $lib_cells] != 1} { cannot "[llength $lib_cells] Liberty cells named smr in $smr_lib" }
    set lib_directions {}
    foreach pin [get_lib_pins -of_objects $lib_cells] {
        dict set lib_directions [get_name $pin] [string toupper [get_property $pin direction]]
    }
    set lib_pins [lsort [dict keys $lib_directions]]
    set lef_pins {}
    foreach mterm [$smr_master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { lappend lef_pins [$mterm getName] }
    }
    set lef_pins [lsort $lef_pins]
    set unmatched 0
    foreach pin $lef_pins {
        if {$pin ni $lib_pins} {
            miss "LEF pin $pin has no Liberty pin"
            incr unmatched
        } elseif {[set direction [[$smr_master findMTerm $pin] getIoType]] ne [dict get $lib_directions $pin]} {
            miss "pin $pin is $direction in the LEF and [dict get $lib_directions $pin] in the Liberty"
            incr unmatched
        }
    }
    foreach pin $lib_pins {
        if {$pin ni $lef_pins} {
            miss "Liberty pin $pin has no LEF pin"
            incr unmatched
        }
    }
    set pins "[llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in the Liberty, $unmatched without a matching pin or direction"

    read_verilog $trial/smr_trial_top.v
    link_design smr_trial_top

    # outline
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($south_margin * $dbu)}]
    set width [$smr_master getWidth]
    set height [$smr_master getHeight]
    set die [lmap value [list 0 0 $width [expr {$height + $margin}]] { expr {$value / double($dbu)} }]
    initialize_floorplan -die_area $die -core_area $die -site $site
    source $platform/openRoad/make_tracks.tcl

    # macros
    set smr [$block findInst u_smr]
    $smr setLocation 0 $margin
    $smr setPlacementStatus FIRM
    set frontend [$block findInst u_frontend]
    $frontend setLocation [expr {$width - [$stand_in_master getWidth]}] \
        [expr {$height + $margin - [$stand_in_master getHeight]}]
    $frontend setPlacementStatus FIRM

    # top ports, each below its own pin of the macro
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$smr_master findMTerm $name]
        if {$mterm eq "NULL"} { cannot "top port $name has no pin on smr" }
        set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        if {[llength $shapes] != 1} { cannot "pin $name of smr has [llength $shapes] shapes" }
        set shape [lindex $shapes 0]
        if {[$shape yMin] != 0} { cannot "pin $name of smr is not on its south edge" }
        set pin_width [expr {([$shape xMax] - [$shape xMin]) / double($dbu)}]
        set pin_height [expr {([$shape yMax] - [$shape yMin]) / double($dbu)}]
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
            -location [list $centre [expr {$pin_height / 2.0}]] -pin_size [list $pin_width $pin_height]
    }

    # placement
    file delete $trial/placement.rpt
    set illegal [catch {
        sta::with_output_to_variable placement_log { check_placement -verbose -report_file_name $trial/placement.rpt }
    } message]
    puts -nonewline $placement_log
    if {$illegal} {
        set lines [lmap line [split $placement_log \n] { if {[string trim $line] eq ""} continue; string trim $line }]
        set placement "illegal: [join $lines { / }]"
        miss "placement $placement"
    } else {
        set placement legal
    }

    # routing
    # the block's own signal layers; the top has no cells, so nothing needs M1
    lassign [split $signal_layers -] bottom_layer top_layer
    set_routing_layers -signal $signal_layers
    file delete $trial/drc.rpt
    global_route -verbose
    detailed_route -output_drc $trial/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
    write_def $trial/smr_trial_top.def

    # drc
    if {![file exists $trial/drc.rpt]} { cannot "the router wrote no $trial/drc.rpt" }
    set file [open $trial/drc.rpt]
    set violations 0
    set kinds {}
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.+)$} $line - kind]} {
            incr violations
        } elseif {[regexp {^\s+bbox = .* on Layer (\S+)$} $line - layer]} {
            dict incr kinds "$kind on $layer"
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|comment):} $line]} {
            cannot "unparsed line in $trial/drc.rpt: $line"
        }
    }
    close $file
    if {[tcl::mathop::+ 0 {*}[dict values $kinds]] != $violations} { cannot "a violation without a layer in $trial/drc.rpt" }
    set drc $violations
    if {$violations} {
        append drc " ([join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }])"
        miss "$violations detailed-routing violations in $trial/drc.rpt"
    }

    # opens by metal
    # OpenROAD has no command for this, so the router's own check is sourced from the file that the make
    # include names; it sets wiring_opens and wiring_faults, and the faults besides opens count as misses too
    if {![info exists ::env(TRIAL_WIRING_CHECK)]} { cannot "no wiring check given (TRIAL_WIRING_CHECK)" }
    unset -nocomplain wiring_opens wiring_faults
    source $::env(TRIAL_WIRING_CHECK)
    foreach count {wiring_opens wiring_faults} {
        if {![info exists $count] || ![string is integer -strict [set $count]]} { cannot "the wiring check set no $count" }
    }
    if {$wiring_opens} { miss "$wiring_opens opens in the wiring" }
    if {$wiring_faults > $wiring_opens} { miss "[expr {$wiring_faults - $wiring_opens}] wiring faults besides opens" }

    # every macro pin on a routed net
    set unrouted 0
    foreach inst [list $smr $frontend] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                miss "$pin is on no net"
                incr unrouted
            } elseif {[$net getWire] eq "NULL"} {
                miss "$pin is on net [$net getName], which has no wire"
                incr unrouted
            }
        }
    }
    set nets 0
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        incr nets
        if {[$net getWire] ne "NULL"} { incr routed }
    }
} message]} {
    cannot $message
}

puts "TRIAL pins: $pins"
puts "TRIAL placement: $placement"
puts "TRIAL detailed-routing violations: $drc"
puts "TRIAL opens: $wiring_opens, wiring faults in all: $wiring_faults"
puts "TRIAL nets routed: $routed of $nets, macro pins off a routed net: $unrouted"
if {[llength $misses]} {
    puts "TRIAL FAIL ([llength $misses] misses)"
    exit 1
}
puts "TRIAL PASS"
exit 0
