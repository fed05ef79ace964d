source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build/synth.v
link_design smr
read_constraints

initialize_floorplan -die_area $die -core_area $die -site $site
source $platform/openRoad/make_tracks.tcl

# notch
# the front-end sits in the notch, so it loses its rows and is closed to cells and to wires on every layer.
# A row whose top rail comes within notch_clearance of the notch is cut back as well, because the straps end
# on the last full rail and would otherwise stop inside their spacing to the blockage. Cut rows end one site
# short of the notch, so that the rail on its lower edge keeps the line-end keep-out of M2 at the corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1
set clearance [expr {round($notch_clearance * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $clearance <= $notch_y0 || [$box xMax] <= $notch_x0} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set site_width [$row getSpacing]
    odb::dbRow_destroy $row
    set sites [expr {($notch_x0 - $origin_x) / $site_width - 1}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
}

# south and north edges
# the kit's cells draw their rails, wells and implants centred on the row boundary, so a row that starts on the
# die edge puts up to 25 nm of them outside the outline; the first and last rows give way by edge_rows whole
# rows, and the core stays equal to the die, so that tracks, macros and straps keep their grid
lassign [lmap value $die { expr {round($value * $dbu)} }] die_x0 die_y0 die_x1 die_y1
set removed_rows 0
set removed_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set keep [expr {$edge_rows * [$box dy]}]
    if {[$box yMin] >= $die_y0 + $keep && [$box yMax] <= $die_y1 - $keep} continue
    set removed_area [expr {$removed_area + double([$box dx]) * [$box dy]}]
    odb::dbRow_destroy $row
    incr removed_rows
}
puts [format "rows kept off the south and north edges: %d rows, %.2f um2" $removed_rows [expr {$removed_area / $dbu / $dbu}]]

odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1
set tech [ord::get_db_tech]
foreach layer_name $notch_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $notch_x0 $notch_y0 $notch_x1 $notch_y1
}

report_design_area
save_stage 2_1_floorplan
