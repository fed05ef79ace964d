# Routing over the memories: what the band report (flow/band_demand.py) reads, written after a global route
# into the folder OUT: the guides, the congestion report of the route, and a geometry file with the gcell grid,
# the M6 tracks, the memories, the supply shapes and routing blockages on M6 and every net's pins.
proc band_dump {out congestion} {
    file mkdir $out
    file copy -force $congestion $out/congestion.rpt
    write_guides $out/route.guide
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $out/geometry.txt w]
    puts $file "dbu $dbu"
    puts $file "adjustment $::grt_adjustment"
    set grid [$block getGCellGrid]
    puts $file "gcell_x [$grid getGridX]"
    puts $file "gcell_y [$grid getGridY]"
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set tracks [$block findTrackGrid $m6]
    puts $file "m6_tracks_y [$tracks getGridY]"
    puts $file "m6_width [$m6 getWidth] m6_spacing [$m6 getSpacing]"
    lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
    puts $file "die $die_x $die_y"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $file "memory [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                puts $file "strap $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach blockage [$block getObstructions] {
        set box [$blockage getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
        puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            set x [expr {$x + [$master getWidth] / 2}]
            set y [expr {$y + [$master getHeight] / 2}]
            if {[$master isBlock]} {
                # a memory pin by its own place, since the memory is large
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins "PIN/[$bterm getName]@[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
        }
        puts $file "net [$net getName] [join $pins { }]"
    }
    close $file
    puts "band dump written to $out"
}
