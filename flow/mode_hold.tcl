source [file join [file dirname [info script]] backend.tcl]

set mode $::env(HOLD_MODE)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set def_file [expr {[info exists ::env(HOLD_DEF)] ? $::env(HOLD_DEF) : "$build/eco.def"}]
set spef_file [file rootname $def_file].spef

# the layout at the fast corner, one mode in the session. The clock gates' arcs come from the copies of
# flow/gate_liberty.py, which pass the clock with scan_en held at 1.
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $fast_libs {
    set copy $::env(HOLD_LIBERTY)/[file tail $lib]
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc

# the constraints as written, as the sign-off times them, on the parasitics of the sign-off's extraction; shift is
# then timed again as the eco rounds time it, with scan_en free and every clock gate open
proc worst_hold {args} {
    set worst inf
    set name ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack; set name [get_full_name [get_property $path endpoint]] }
    }
    list $worst $name
}
set file [open $reports/hold_${mode}_fast.rpt w]
puts $file "# $mode at the fast corner, [file tail $def_file], [file tail $spef_file], constraints as written"
lassign [worst_hold] slack endpoint
puts $file [format "worst %.3f %s" $slack $endpoint]
foreach port [lsort -dictionary [lmap item [get_ports scan_in*] { get_name $item }]] {
    lassign [worst_hold -from [get_ports $port]] slack endpoint
    puts $file [format "%s %.3f %s" $port $slack $endpoint]
}
if {$mode eq "shift"} {
    free_scan_enable
    lassign [worst_hold] slack endpoint
    puts $file [format "worst_scan_en_free %.3f %s" $slack $endpoint]
}
close $file
