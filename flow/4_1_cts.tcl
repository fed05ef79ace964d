source [file join [file dirname [info script]] backend.tcl]

load_corners 3_3_detail_place 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}

proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            set master_name [[$cell getMaster] getName]
            if {![string match BUF* $master_name] && ![string match INV* $master_name]} continue
            foreach term [$cell getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
            }
        }
        set driver [driver_of $net]
        if {$driver ne ""} { lappend found [list $net $driver] }
    }
    return $found
}

# ports
# every switching port gets a buffer of its own; scan_en is held by case analysis in the functional
# constraints, which keeps both the port buffering and the resizer off it unless they are told
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
repair_electrical

# coarse gates
# each unit's first gate is moved to the middle of what it clocks, so that its branch grows from there
# and the trunk takes one wire to the unit, not one from a gate left beside the clock port
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $coarse_gates { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set loads [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        lrange [$pin getAvgXY] 1 2
    }]
    if {![llength $loads]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $loads { lindex $point 0 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $loads { lindex $point 1 }]] / double([llength $loads]))}]
    $inst setLocation $x $y
    incr moved
}
puts "coarse clock gates moved: $moved"
detailed_placement

# memory clock gates
# each memory is clocked through its own gate, and the tree builder would put the gates on a tree of their own,
# clocked well ahead of the flops, so each gate's clock pin is taken off here and hung on the register tree once
# it is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [driver_of [[$inst findITerm clk] getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend macro_clocks [list $inst [[$gate_clock getNet] getName] $gate]
    $gate_clock disconnect
}

# trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set ::clock_tree_built 1

# memories on the register tree
# each memory's gate is fed from the net of the ungated core tree whose arrival comes nearest to the memory's
# target less the delays of the gate and of the buffer that drives the memory's pin. The target is the mean
# arrival of the registers that launch into the memory's inputs, less a lead that splits the setup slack
# between its write and read sides and covers its input hold where the write side can spare it. Arrivals are
# those of the slow corner, midway between early and late, as the port budgets take them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\((?:clk|axi_clk) \^\) r (\S+):(\S+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

proc feed_net {inst net_name target} {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set candidates {}
    foreach candidate [tree_nets [[ord::get_db_block] findNet $net_name]] {
        lassign $candidate net driver
        lassign [$driver getAvgXY] ok x y
        lappend candidates [list $net $driver [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]]
    }
    if {![llength $candidates]} { error "no net of the core tree for [$inst getName]" }
    set candidates [lsort -real -index 2 $candidates]
    set best ""
    set best_cost inf
    set delay [expr {$::macro_gate_delay + $::macro_buffer_delay}]
    foreach candidate $candidates {
        lassign $candidate net driver distance
        # the search widens by radius only while nothing near lands within a buffer delay of the target
        if {$distance > $::macro_feed_radius && $best_cost < $::macro_buffer_delay} break
        set arrival [slow_arrival [get_pins [get_name [$driver getInst]]/[[$driver getMTerm] getName]]]
        set cost [expr {abs($arrival + $delay + $::macro_wire_delay * $distance - $target)}]
        if {$cost < $best_cost} { set best $net; set best_cost $cost }
    }
    return $best
}

# the first choice goes by a rough delay of the gate, the buffer and the wire; later rounds correct each
# memory's aim by what the last one missed, until a round lands within half a buffer delay or four rounds
# have run. A correction can overshoot onto a net a whole tree step away, so the memory ends on the net whose
# measured arrival came nearest its target in any round. Nets driven from within macro_feed_radius come
# first, because a long branch to the memory loads the trunk and delays every flop below it.
proc hang_memories {targets} {
    foreach entry $::macro_clocks {
        lassign $entry inst net_name gate
        set target [dict get $targets [$inst getName]]
        set aim $target
        set best_net ""
        set best_miss inf
        foreach round {1 2 3 4} {
            set net [feed_net $inst $net_name $aim]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $net
            estimate_parasitics -placement
            set miss [expr {[slow_arrival [get_pins [$inst getName]/clk]] - $target}]
            puts [format "memory %s round %d: net %s, aim %.1f, miss %.1f ps" [$inst getName] $round \
                [$net getName] $aim $miss]
            if {abs($miss) < abs($best_miss)} { set best_net $net; set best_miss $miss }
            if {abs($miss) <= $::macro_buffer_delay / 2.0} break
            set aim [expr {$aim - $miss}]
        }
        if {$net ne $best_net} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $best_net
            estimate_parasitics -placement
        }
    }
}

# launch registers of each memory's inputs, timed before the memories are hung, and the memory at their
# mean arrival first
set launch {}
set targets {}
foreach entry $macro_clocks {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name/clk]]
    set clocks [lmap start [get_fanin -to $inputs -startpoints_only] {
        if {![string match */CLK [get_full_name $start]]} continue
        set start
    }]
    dict set launch $name [list $inputs $clocks]
    set total 0.0
    foreach clock_pin $clocks { set total [expr {$total + [slow_arrival $clock_pin]}] }
    dict set targets $name [expr {$total / [llength $clocks]}]
    puts [format "memory %s launched by %d registers at a mean of %.1f ps" $name [llength $clocks] [dict get $targets $name]]
}

# gate beside the memory's clock pin, and a buffer from the gate to the pin, since the smallest gate alone
# gives about 200 ps of slew into the pin
set index 0
foreach entry $macro_clocks {
    lassign $entry inst net_name gate
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set gated [$pin getNet]
    $gated setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net
    [$gate findITerm CLK] connect [feed_net $inst $net_name [dict get $targets [$inst getName]]]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    incr index
}
detailed_placement
estimate_parasitics -placement

hang_memories $targets

# lead of each memory from its own paths
# lead = half the gap between write and read setup slack, raised to cover input hold at the fast corner
# (scaled to the slow corner by the ratio of the mean tree arrivals) as far as the write side keeps
# macro_write_keep, and held within macro_lead_max
set fast_scale [expr {[mean_clock_arrival clk slow] / [mean_clock_arrival clk fast]}]
proc worst_of {paths} {
    set worst inf
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}
foreach entry $macro_clocks {
    set name [[lindex $entry 0] getName]
    lassign [dict get $launch $name] inputs clocks
    set write [worst_of [find_timing_paths -path_delay max -corner slow -from $clocks -to $inputs]]
    set read [worst_of [find_timing_paths -path_delay max -corner slow -from [get_pins $name/clk]]]
    set hold [worst_of [find_timing_paths -path_delay min -corner fast -from $clocks -to $inputs]]
    set lead [expr {max(0.0, ($write - $read) / 2)}]
    set lead [expr {max($lead, min(($macro_hold_goal - $hold) * $fast_scale, $write - $macro_write_keep))}]
    set lead [expr {min(max($lead, 0.0), $macro_lead_max)}]
    puts [format "memory %s at its launch mean: write %.1f read %.1f hold %.1f ps, lead %.1f ps" \
        $name $write $read $hold $lead]
    dict set targets $name [expr {[dict get $targets $name] - $lead}]
}
hang_memories $targets
detailed_placement
estimate_parasitics -placement

# a memory whose clock misses its target by more than one step of the tree was hung on the wrong net; a step
# is the delay from one tree level's output to the next, buffer and wire
set steps {}
foreach entry $macro_clocks {
    set gate [lindex $entry 2]
    set feed [driver_of [[$gate findITerm CLK] getNet]]
    set input [lindex [lmap term [[$feed getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else continue
    }] 0]
    set parent [driver_of [$input getNet]]
    if {$parent eq ""} { set parent $input }
    lappend steps [expr {[slow_arrival [get_pins [get_name [$feed getInst]]/[[$feed getMTerm] getName]]] - \
        [slow_arrival [get_pins [get_name [$parent getInst]]/[[$parent getMTerm] getName]]]}]
}
set tree_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
puts [format "mean step of the feeding tree buffers %.1f ps" $tree_step]
foreach entry $macro_clocks {
    lassign $entry inst net_name gate
    set name [$inst getName]
    set arrival [slow_arrival [get_pins $name/clk]]
    set gate_arrival [slow_arrival [get_pins [get_name $gate]/CLK]]
    puts [format "memory %s clocked at %.1f ps, target %.1f, gate clock at %.1f" $name $arrival \
        [dict get $targets $name] $gate_arrival]
    if {abs($arrival - [dict get $targets $name]) > $tree_step} {
        error [format "memory %s misses its clock target by %.1f ps, over one tree step" $name \
            [expr {$arrival - [dict get $targets $name]}]]
    }
}

# axi tree against the core tree
# the two clocks share edges and their crossings are timed as synchronous, so the smaller axi tree is
# delayed at its root by buffers until its mean arrival is within half a buffer of the core tree
set core_mean [mean_clock_arrival clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set step 10.0
set balance 0
while {$core_mean - $axi_mean > $step / 2} {
    set root_net [[$block findBTerm axi_clk] getNet]
    insert_buffer -buffer_cell $clock_balance_buffer -net [$root_net getName] \
        -buffer_name axi_clk_balance_$balance -net_name axi_clk_balance_$balance
    estimate_parasitics -placement
    set before $axi_mean
    set axi_mean [mean_clock_arrival axi_clk slow]
    set step [expr {$axi_mean - $before}]
    if {$step <= 0} { error "a balance buffer on axi_clk added no delay" }
    if {[incr balance] > 40} { error "axi_clk is still [expr {$core_mean - $axi_mean}] early after 40 buffers" }
}
puts [format "mean arrival at slow: clk %.1f axi_clk %.1f, with %d balance buffers" $core_mean $axi_mean $balance]
detailed_placement

# timing repair
# the port budgets follow the tree, so the constraints are read again first
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_latency
report_timing_stage 4_1_cts_tree
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_cell_usage
report_clock_latency
report_timing_stage 4_1_cts
report_stage 4_1_cts
save_stage 4_1_cts
