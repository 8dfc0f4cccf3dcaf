source [file join [file dirname [info script]] setup.tcl]
read_db $build/place/$top.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
file mkdir $build/trial_route

# TRIAL GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
set started [clock seconds]
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $build/trial_route/congestion.rpt
set log [utl::teeStringEnd]
puts "trial global route: [expr {[clock seconds] - $started}] s"
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
    utl::error FLW 43 "the global router printed no congestion report"
}
set route [open $build/trial_route/route.txt w]
puts $route "overflow $overflow"
puts $route "overflow_horizontal $horizontal"
puts $route "overflow_vertical $vertical"
close $route

# PICTURES
# The layout viewer renders without a display.
set ::env(QT_QPA_PLATFORM) offscreen
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1400.0}]
save_image -resolution $resolution -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    $build/trial_route/placement.png

# The viewer's congestion heat map stays empty without a window, so the map is drawn from the routing grid here.
# The router counts the layer adjustment as usage, so each layer's share is taken of what the adjustment leaves.
# Each global-routing cell takes the colour of its fullest layer (green empty, yellow half, red full), macros grey.
proc write_png {path width height rows} {
    set data ""
    foreach row $rows { append data \x00 [binary format c* $row] }
    set chunk {{type body} {
        set length [binary format I [string length $body]]
        return "$length$type$body[binary format I [zlib crc32 $type$body]]"
    }}
    set file [open $path wb]
    puts -nonewline $file "\x89PNG\r\n\x1a\n"
    puts -nonewline $file [apply $chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
    puts -nonewline $file [apply $chunk IDAT [zlib compress $data]]
    puts -nonewline $file [apply $chunk IEND ""]
    close $file
}

set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set lines [llength [$grid getGridY]]
set layers [lmap {layer adjustment} $layer_adjustment { list [[ord::get_db_tech] findLayer $layer] $adjustment }]
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set scale 4
set rows {}
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
    set row {}
    set y [lindex [$grid getGridY] $j]
    for {set i 0} {$i < $columns} {incr i} {
        set x [lindex [$grid getGridX] $i]
        set colour {}
        foreach box $macro_boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set colour {96 96 96} }
        }
        if {$colour eq {}} {
            set fullest 0.0
            foreach entry $layers {
                lassign $entry layer adjustment
                set capacity [$grid getCapacity $layer $i $j]
                if {$capacity <= 0} continue
                set share [expr {([$grid getUsage $layer $i $j] - $adjustment * $capacity) / ((1 - $adjustment) * $capacity)}]
                set fullest [expr {max($fullest, $share)}]
            }
            set fullest [expr {min(max($fullest, 0.0), 1.0)}]
            set colour [list [expr {int(255 * min(1.0, 2 * $fullest))}] [expr {int(255 * min(1.0, 2 - 2 * $fullest))}] 0]
        }
        for {set k 0} {$k < $scale} {incr k} { lappend row {*}$colour }
    }
    for {set k 0} {$k < $scale} {incr k} { lappend rows $row }
}
write_png $build/trial_route/congestion.png [expr {$columns * $scale}] [expr {$lines * $scale}] $rows
