source [file join [file dirname [info script]] setup.tcl]
read_db $build/patch/final.odb
set block [ord::get_db_block]
file mkdir $build/final

# VIEWS
write_def $build/final/$top.def
write_verilog -remove_cells $fill_cells $build/final/$top.v

# DATABASE COUNTS
# Vias by cut layer on signal and supply wires, and placed instances by master, for the check of the stream below.
proc cut_of {via} {
    [[$via getBottomLayer] getUpperLayer] getName
}
set expected {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_VIA} { dict incr expected "via [cut_of [$decoder getVia]]" }
            if {$op == $odb::dbWireDecoder_TECH_VIA} { dict incr expected "via [cut_of [$decoder getTechVia]]" }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            dict incr expected "via [cut_of $via]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict incr expected "instances [[$inst getMaster] getName]" }
}

# GDS
# The stream is read back, and a via, cell or macro that the database has and the GDS lacks stops the stage.
set lefs [concat $tech_lef $cell_lef $macro_lefs]
exec klayout -zz -r $root/flow/stream.py -rd def_file=$build/final/$top.def -rd lef_files=$lefs \
    -rd gds_files=[concat $cell_gds $macro_gds] -rd tech_file=$klayout_tech -rd map_file=$layer_map -rd top=$top \
    -rd out_file=$build/final/$top.gds -rd count_file=$build/final/stream.txt >@ stdout 2>@ stderr
set streamed {}
set problems {}
foreach line [split [string trim [read [open $build/final/stream.txt]]] \n] {
    if {[regexp {^(via|instances) (\S+) (\d+)$} $line -> kind name count]} {
        dict set streamed "$kind $name" $count
    } elseif {[regexp {^empty (\S+)$} $line -> name]} {
        lappend problems "$name has no layout in the GDS"
    } else {
        lappend problems "unread line '$line'"
    }
}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $streamed]]] {
    set want [lookup $expected $key 0]
    set got [lookup $streamed $key 0]
    if {$want != $got} { lappend problems "$key: $want in the database, $got in the GDS" }
}
if {![dict size $expected] || [llength $problems]} { utl::error FLW 60 "stream check:\n  [join $problems "\n  "]" }
set report [open $build/final/gds.txt w]
puts $report "gds_bytes [file size $build/final/$top.gds]"
foreach key [lsort [dict keys $streamed]] { puts $report "[string map {{ } _} $key] [dict get $streamed $key]" }
close $report
puts "stream check: [dict size $streamed] via layers and masters match the database"

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1400.0}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $build/final/routed.png
