source [file join [file dirname [info script]] .. flow config.tcl]
set database [expr {[info exists ::env(JD_CHECK_DB)] ? $::env(JD_CHECK_DB) : "$build/place/$top.odb"}]
if {[info exists ::env(JD_UTILIZATION_TARGET)]} {
    set target [expr {double($::env(JD_UTILIZATION_TARGET))}]
    set target_source "command line"
} else {
    set target [expr {100.0 * $target_utilization}]
    set target_source "target_utilization of the flow settings"
}
set tolerance 0.5                             ;# percentage points either side of the target
if {![file exists $database]} {
    puts "check_utilization: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc square_microns {area} { expr {$area / double($::dbu) / $::dbu} }

proc set_area {shapes} {
    set area 0.0
    foreach rect [odb::getRectangles $shapes] { set area [expr {$area + [$rect dx] * double([$rect dy])}] }
    square_microns $area
}

# FREE AREA
# The core less the macros and their halos, with the halos clipped to the core and overlaps counted once.
set core [$block getCoreArea]
set core_shape [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_shapes {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_shapes [expr {$macros ? [odb::orSet $macro_shapes $shape] : $shape}]
    incr macros
}
if {$macros == 0} {
    puts "check_utilization: FAIL, no macros in $database"
    exit 1
}
set blocked [odb::andSet [odb::bloatSet $macro_shapes [expr {round($halo * $dbu)}]] $core_shape]
set core_area [set_area $core_shape]
set macro_area [set_area [odb::andSet $macro_shapes $core_shape]]
set halo_area [expr {[set_area $blocked] - $macro_area}]
set free [expr {$core_area - $macro_area - $halo_area}]

# CELL AREA
# Netlist cells include the scan flip-flops and the tie cells that the flow splits per load. Buffers named by
# the resizer, the clock tree builder or the flow's macro clock branch are counted apart. Fill, decap, antenna
# and tap cells carry no logic and are counted apart from both.
set inserted_names {^(place|fanout|max_cap|max_length|wire|input|output|split|rebuffer|load_slew|repeater|hold|clone|clkload|delaybuf)\d+$|^clkbuf_|^macro_clock_}
set area {netlist 0.0 inserted 0.0 physical 0.0}
set count {netlist 0 inserted 0 physical 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP}} {
        set kind physical
    } elseif {[regexp $inserted_names [$inst getName]]} {
        set kind inserted
    } else {
        set kind netlist
    }
    dict set area $kind [expr {[dict get $area $kind] + [square_microns [expr {[$master getWidth] * [$master getHeight]}]]}]
    dict incr count $kind
}

# RESULTS
proc percent {value} { format %.2f [expr {100.0 * $value / $::free}] }
set netlist [dict get $area netlist]
set buffered [expr {$netlist + [dict get $area inserted]}]
set everything [expr {$buffered + [dict get $area physical]}]
puts [format "core %.0f um2, macros %.0f um2 (%d), halos of %.1f um %.0f um2, free %.0f um2" \
    $core_area $macro_area $macros $halo $halo_area $free]
puts [format "netlist cells   %7d  %9.0f um2  %s%%" [dict get $count netlist] $netlist [percent $netlist]]
puts [format "inserted buffers %6d  %9.0f um2  %s%% with them" [dict get $count inserted] [dict get $area inserted] [percent $buffered]]
puts [format "fill and others %7d  %9.0f um2  %s%% with them" [dict get $count physical] [dict get $area physical] [percent $everything]]
set utilization [expr {100.0 * $netlist / $free}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set ok [expr {$utilization >= $low && $utilization <= $high}]
puts [format "check_utilization: %s, netlist %.2f%% against %.2f%% to %.2f%% (%.2f%% plus or minus %.1f points, %s), on %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $utilization $low $high $target $tolerance $target_source $database]
exit [expr {!$ok}]
