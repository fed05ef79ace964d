source [file join [file dirname [info script]] backend.tcl]

set corner $::env(GRADE_CORNER)
set out $::env(GRADE_DIR)
set def_file $::env(GRADE_DEF)
# routed: wires extracted as the sign-off extracts them, clocks propagated; placed: wires estimated from the
# placement with the platform's resistance and capacitance per unit length, and ideal clocks
set stage [expr {[info exists ::env(GRADE_STAGE)] ? $::env(GRADE_STAGE) : "routed"}]
if {$stage ni {routed placed}} { error "GRADE_STAGE is $stage, where routed or placed is due" }
file mkdir $out

proc section {dump title} {
    set file [open $dump a]
    puts $file "== $title"
    close $file
}

# one corner in the session, because the port budgets take the mean clock arrival over every corner loaded
set libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file

# leakage at the typical corner by threshold voltage, with macros and physical cells apart, which needs
# neither wires nor constraints
if {$corner eq "typical"} {
    set dump $out/leakage.txt
    file delete $dump
    set physical [concat $fill_cells [list $tap_cell]]
    set groups {RVT {} LVT {} SLVT {} physical {} macros {}}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {$master in $physical} {
            dict lappend groups physical $cell
        } elseif {[string match fakeram7_* $master]} {
            dict lappend groups macros $cell
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
            dict lappend groups [dict get {R RVT L LVT SL SLVT} $suffix] $cell
        } else {
            error "$master is neither a kit cell nor a macro"
        }
    }
    dict for {group cells} $groups {
        section $dump "leakage $group"
        if {[llength $cells]} { report_power -instances $cells -digits 9 >> $dump }
    }
    section $dump "power total"
    report_power -digits 9 >> $dump
    section $dump end
    exit
}

if {$stage eq "placed"} {
    read_constraints
    estimate_parasitics -placement
} else {
    extract_as_signoff $out/$corner.spef
    read_spef $out/$corner.spef

    set clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# setup at the slow corner: the worst path of each group, then every endpoint that fails
if {$corner eq "slow"} {
    set dump $out/setup.txt
    file delete $dump
    section $dump summary
    report_worst_slack -max -digits 3 >> $dump
    report_tns -max -digits 3 >> $dump
    section $dump worst
    report_checks -path_delay max -fields {input_pin} -digits 3 >> $dump
    section $dump failing
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
        -fields {input_pin} -digits 3 >> $dump
    section $dump end

    # the gate word of the correspondence gate, whose decode ran through four groups of spare cells in release 2.1
    set dump $out/gate_word.txt
    file delete $dump
    report_checks -path_delay max -to [get_pins -of_objects [get_cells u_regs.gate_word*] -filter "direction == input"] \
        -fields {input_pin} -digits 3 >> $dump
    report_checks -path_delay max -from [get_cells u_regs.gate_word*] -fields {input_pin} -digits 3 >> $dump
}

# hold at the fast corner, for each pair of launch and capture clocks
if {$corner eq "fast"} {
    set dump $out/hold.txt
    file delete $dump
    section $dump summary
    report_worst_slack -min -digits 3 >> $dump
    report_tns -min -digits 3 >> $dump
    foreach launch {clk axi_clk} {
        foreach capture {clk axi_clk} {
            section $dump "clocks $launch $capture"
            report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] -fields {input_pin} \
                -digits 3 >> $dump
        }
    }
    section $dump failing
    report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
        -fields {input_pin} -digits 3 >> $dump
    section $dump end
}
