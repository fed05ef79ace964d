source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# the delivered layout as the sign-off times it, one corner in the session
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $build/eco.def
read_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc $sdc

# early and late arrival at the reference register of each clock's budgets
file mkdir $build/views
set file [open $build/views/arrivals_${mode}_$corner.txt w]
foreach clock {clk axi_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    sta::redirect_file_begin $build/views/arrival.rpt
    report_arrival -digits 6 $reference
    sta::redirect_file_end
    set input [open $build/views/arrival.rpt]
    set report [read $input]
    close $input
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $file "$clock [get_full_name $reference] $early $late"
}
close $file
file delete $build/views/arrival.rpt
