source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]

# clock roots
# each flop belongs to the clock port that its clock pin reaches back to, through clock gates and buffers
proc clock_root {net} {
    global roots
    set start $net
    while {![dict exists $roots $net]} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} { dict set roots $net [$port getName]; break }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin; break } }
        if {$driver eq ""} { dict set roots $net none; break }
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { dict set roots $net none; break }
        set net [$input getNet]
    }
    dict set roots $start [dict get $roots $net]
    return [dict get $roots $net]
}
set roots {}

set flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_to}* [[$inst getMaster] getName]]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk axi_clk}} { error "[$inst getName] is clocked from $domain" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
}

# order
# the flops are taken along a serpentine of horizontal bands, the axi flops first, so that each chain is
# local and crosses between the clocks at most once
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
proc serpentine_key {entry} {
    global band
    lassign $entry inst domain x y
    set row [expr {$y / $band}]
    list [expr {$domain eq "axi_clk" ? 0 : 1}] $row [expr {$row % 2 ? -$x : $x}]
}
set keyed [lmap entry $flops { list [serpentine_key $entry] $entry }]
set ordered [lmap item [lsort -command {apply {{a b} {
    foreach left [lindex $a 0] right [lindex $b 0] { if {$left != $right} { return [expr {$left < $right ? -1 : 1}] } }
    return 0
}}} $keyed] { lindex $item 1 }]

# synchronizers
# each first stage leads its own second stage at the head of its clock's flops, so that it feeds only
# that flop and can never end a chain, where scan_out would read it
proc is_synchronizer {inst} {
    foreach pattern $::synchronizer_flops { if {[string match $pattern [$inst getName]]} { return 1 } }
    return 0
}
set heads {axi_clk {} clk {}}
foreach entry $ordered {
    lassign $entry inst domain
    if {![is_synchronizer $inst]} continue
    set second [$block findInst [string map $synchronizer_next [$inst getName]]]
    if {$second eq "NULL"} { error "no second stage for [$inst getName]" }
    set pair [list $entry [lsearch -inline -index 0 $ordered $second]]
    dict lappend heads $domain {*}$pair
}
set moved [lmap entry [concat {*}[dict values $heads]] { lindex $entry 0 }]
set rest [lmap entry $ordered { if {[lindex $entry 0] in $moved} continue; set entry }]
set axi_count [llength [lsearch -all -index 1 $rest axi_clk]]
set ordered [concat [dict get $heads axi_clk] [lrange $rest 0 $axi_count-1] [dict get $heads clk] [lrange $rest $axi_count end]]

# chains
set count [llength $ordered]
set scan_en_net [[$block findBTerm scan_en] getNet]
set lockups 0
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lrange $ordered $first $last]
    if {[is_synchronizer [lindex $members end 0]]} {
        set index [llength $members]
        while {[incr index -1] > 0 && [is_synchronizer [lindex $members $index 0]]} {}
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set domain [lindex $members 0 1]
    set previous_clock ""
    foreach entry $members {
        lassign $entry inst flop_domain
        if {$flop_domain ne $domain} {
            # lockup latch, open while the launching clock is low, so that the capture edge of the other
            # clock still sees the old bit however the two trees are skewed
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$chain]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $previous_clock
            set net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}$previous_place
            $latch setPlacementStatus PLACED
            set domain $flop_domain
            incr lockups
        }
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $scan_en_net
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_place [$inst getLocation]
        set out [$inst findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$inst getId]_qn]
            $out connect $net
        }
    }

    # the port was tied low until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    foreach pin [$old getITerms] {
        set tie [$pin getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    $scan_out connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }

    lappend summary [format "chain %d length %d first %s last %s" $chain [llength $members] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
puts "scan chains: $scan_chains, flops $count, lockup latches $lockups"
set report [open $reports/scan_chains.txt w]
puts $report [join $summary \n]
close $report

report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch
