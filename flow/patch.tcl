source [file join [file dirname [info script]] setup.tcl]
read_db $build/size/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/patch
set report [open $build/patch/patch.txt w]

# ROW ENDS
# The floorplan's pin-channel rows end one site short of the core rows that continue them, and the empty site between
# breaks pSD.b (0.31 um) where the neighbours' implant stops at their cell edges: sign-off of run s29 found it at
# x 735.52 to 735.77 um. Each such row gets its missing site, and filler placement fills it.
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set extended 0
dict for {y rows} $rows_by_y {
    foreach row $rows {
        set box [$row getBBox]
        set site [$row getSite]
        set width [$site getWidth]
        foreach other $rows {
            if {[[$other getBBox] xMin] != [$box xMax] + $width} continue
            set name [$row getName]
            set orient [$row getOrient]
            set sites [expr {[$row getSiteCount] + 1}]
            set x [$box xMin]
            odb::dbRow_destroy $row
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $width
            puts $report "row_extended $name [format %.2f [expr {([$box xMax]) / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
            incr extended
        }
    }
}
set cells [llength [$block getInsts]]
filler_placement $fill_cells
set fills [expr {[llength [$block getInsts]] - $cells}]
if {$fills != $extended} { utl::error FLW 103 "$extended rows extended by a site, but filler placement added $fills cells" }
global_connect
check_placement

# METAL PATCHES
# The router's via enclosures can leave a notch inside one net's wire that its own checks pass and KLayout's deck
# does not. Each patch fills one with a rectangle added to the net's wire, and must touch that wire on its layer.
# Net names come from synthesis, so a patch that no longer meets its net stops the stage.
set patches {
    base {_106741_ Metal2 1362.615 903.870 1362.825 904.405
          "M2.b notch of 0.205 um between the via enclosures at the Metal2 jog by _189896_ A2 (sign-off of run s29)"}
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach {name layer_name x0 y0 x1 y1 reason} [lookup $patches $variant {}] {
    set net [$block findNet $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} { utl::error FLW 104 "patch on $name $layer_name: no such net or layer" }
    lassign [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }] left bottom right upper
    set touches 0
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape getTechLayer] ne $layer} continue
            if {[$shape xMin] <= $right && [$shape xMax] >= $left && [$shape yMin] <= $upper && [$shape yMax] >= $bottom} {
                set touches 1
            }
        }
    }
    if {!$touches} { utl::error FLW 105 "patch on $name $layer_name at ($x0, $y0) touches none of its wires" }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $left $bottom
    $encoder addRect 0 0 [expr {$right - $left}] [expr {$upper - $bottom}]
    $encoder end
    puts $report "metal_patch $name $layer_name $x0 $y0 $x1 $y1"
}

puts $report "rows_extended $extended\nrow_end_fills $fills"
close $report
write_db $build/patch/final.odb

# The patch adds no net and moves no wire, so the touch-up's extraction stands.
file copy -force $build/size/$top.spef $build/patch/$top.spef
puts [read [open $build/patch/patch.txt]]
