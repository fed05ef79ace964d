source [file join [file dirname [info script]] backend.tcl]

set corner $::env(GRADE_CORNER)
set out $::env(GRADE_DIR)
# routed: wires extracted as the sign-off extracts them, clocks propagated; cts: the database after the clock
# tree, with its wires estimated from the placement and clocks propagated; placed: wires estimated from the
# placement with the platform's resistance and capacitance per unit length, and ideal clocks
set stage [expr {[info exists ::env(GRADE_STAGE)] ? $::env(GRADE_STAGE) : "routed"}]
if {$stage ni {routed cts placed}} { error "GRADE_STAGE is $stage, where routed, cts or placed is due" }
file mkdir $out

source [file join [file dirname [info script]] macro_gate.tcl]

proc section {dump title} {
    set file [open $dump a]
    puts $file "== $title"
    close $file
}

# one corner in the session, because the port budgets take the mean clock arrival over every corner loaded
set libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
if {$stage eq "cts"} {
    read_db $::env(GRADE_DB)
} else {
    read_def $::env(GRADE_DEF)
}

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
} elseif {$stage eq "cts"} {
    # the port budgets follow the tree's arrivals, so the wires are estimated before the constraints are read,
    # and again with the clock wires of the tree stage, as that stage ends
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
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

    # the clock gate of each memory, found from its clock pin back through the buffers of the tree, and the worst
    # path into the enable of each, met or not
    section $dump "macro gates"
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set gate [macro_gate [$inst findITerm clk]]
        set gate_name [expr {$gate eq "" ? "none" : [$gate getName]}]
        set file [open $dump a]
        puts $file "memory [$inst getName] gate $gate_name"
        close $file
        if {$gate ne ""} { lappend gates $gate_name }
    }
    section $dump "macro gate enables"
    if {[llength $gates]} {
        report_checks -path_delay max -to [lmap gate $gates { get_pins $gate/ENA }] -group_path_count 1000 \
            -endpoint_path_count 1 -fields {input_pin} -digits 3 >> $dump
    }

    # the worst path that starts and ends in the same map bank, but for its memory's clock gate, met or not
    foreach bank {u_map_bank0 u_map_bank1 u_map_bank2 u_map_bank3} {
        section $dump "bank loop $bank"
        set cells [get_cells $bank.*]
        set ends [lmap cell $cells {
            if {[get_full_name $cell] in $gates} continue
            set cell
        }]
        report_checks -path_delay max -from $cells -to $ends -fields {input_pin} -digits 3 >> $dump
    }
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
