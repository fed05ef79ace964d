source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_taps
set block [ord::get_db_block]

# scan flops
# the kit's scan replacement crashes on these cells, and the masters differ in pins, so each plain flop is
# rebuilt as the scan master of its own threshold under its own name; D, CLK and QN keep their nets, and
# SE and SI are wired when the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ${scan_flop_from}* $master_name]} continue
    set flavour [string range $master_name [string length $scan_flop_from] end]
    set name [$inst getName]
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster ${scan_flop_to}$flavour] $name]
    foreach term {D CLK QN} {
        set pin [$inst findITerm $term]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        $pin disconnect
        [$scan_flop findITerm $term] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops swapped: $swapped"

report_design_area
save_stage 2_5_scan_swap
