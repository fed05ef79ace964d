source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# the delivered layout as the sign-off times it, one corner in the session
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def [expr {[info exists ::env(VIEW_DEF)] ? $::env(VIEW_DEF) : "$build/eco.def"}]
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build/eco.spef"}]
set ::clock_tree_built 1
read_sdc $sdc

# early and late arrival at the reference register of each clock's budgets
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
set file [open $views/arrivals_${mode}_$corner.txt w]
foreach clock {clk axi_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    sta::redirect_file_begin $views/arrival.rpt
    report_arrival -digits 6 $reference
    sta::redirect_file_end
    set input [open $views/arrival.rpt]
    set report [read $input]
    close $input
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $file "$clock [get_full_name $reference] $early $late"
}
close $file
file delete $views/arrival.rpt
