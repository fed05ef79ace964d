source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_grid grid_x grid_y
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $notch notch_x0 notch_y0

proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

proc find_macro {prefix master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        if {[string first $prefix. $name] == 0 || [string first $prefix/ $name] == 0} { return $inst }
    }
    error "no $master_name below $prefix"
}

# corners
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pose_master [[ord::get_db] findMaster fakeram7_64x256]
set pose_width [expr {[$pose_master getWidth] / double($dbu)}]
set pose_height [expr {[$pose_master getHeight] / double($dbu)}]

set east_x [snap_down [expr {$die_x1 - $bank_width}] $grid_x]
set west_x [snap_up [expr {$die_x0 + $bank_width + $channel}] $grid_x]
set north_y [snap_down [expr {$die_y1 - $bank_height}] $grid_y]
set below_y [snap_down [expr {$north_y - $macro_stack_gap - $bank_height}] $grid_y]

# map bank 0 against the notch's south edge, the channel to map bank 1 narrowed to its pin escapes
dict set anchors southeast_west [list [snap_down [expr {$east_x - $channel_southeast - $bank_width}] $grid_x] \
    [snap_down [expr {[lindex $notch 1] - $bank_height}] $grid_y]]
dict set anchors southeast_east [list $east_x $die_y0]
dict set anchors northwest_west [list $die_x0 $north_y]
dict set anchors northwest_east [list $west_x $north_y]
dict set anchors west_below_banks_west [list $die_x0 $below_y]
dict set anchors west_below_banks_east [list $west_x $below_y]
dict set anchors north_against_notch [list [snap_down [expr {$notch_x0 - $pose_width}] $grid_x] \
    [snap_down [expr {$die_y1 - $pose_height}] $grid_y]]

# placement
foreach {prefix master_name orient anchor} $macro_places {
    set inst [find_macro $prefix $master_name]
    lassign [dict get $anchors $anchor] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %-16s %-3s at %8.3f %8.3f" [$inst getName] $master_name $orient $x $y]
}

set unplaced [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst isPlaced]} continue
    $inst getName
}]
if {[llength $unplaced]} { error "macros left unplaced: $unplaced" }

save_stage 2_2_macros
