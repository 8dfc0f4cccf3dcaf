source [file join [file dirname [info script]] .. flow setup.tcl]
set start [expr {[info exists ::env(JD_START)] ? [file normalize $::env(JD_START)] : "$root/build/base/pdn/$top.odb"}]
file mkdir $build/pdn

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $synth_netlist
link_design $top
read_constraints
check_constraints start

# Synthesis buffers are removed, and repair_design puts back those that placement needs.
remove_buffers

# SCAN FLIP-FLOPS
# scan_replace crashes once the power grid exists, so it runs before the base's grid is read in.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set plain_flops [lmap cell [all_registers -edge_triggered -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    expr {[$master isBlock] || [string match $scan_flop_pattern [$master getName]] ? [continue] : $cell}
}]
if {[llength $plain_flops]} {
    utl::error FLW 10 "[llength $plain_flops] registers have no scan twin, such as [get_full_name [lindex $plain_flops 0]]"
}

# BASE DATABASE
# The base's grid database is read into a database of its own, and its cells and signal nets are removed there.
# What is left (outline, rows, tracks, macros, pins and the power grid) goes to a DEF, which is read into this
# design as its floorplan. Instances and pins of that DEF are matched by name.
if {![file exists $start]} { utl::error FLW 100 "no start database $start" }
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $start
set base [[$base_db getChip] getBlock]
set block [ord::get_db_block]

foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}

# Port nets stay for their pins, but lose the base's connections, so that the DEF changes no connection here.
foreach net [$base getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] { $iterm disconnect }
    } else {
        odb::dbNet_destroy $net
    }
}

# The base keeps the corridor below 80% density for this revision's demapper logic, so the reserve is left out here.
# The pin channels' blockages stay (their density differs from the reserve's, flow/floorplan.tcl).
set reserves [lmap blockage [$base getBlockages] {
    expr {[$blockage getMaxDensity] == 100 - $corridor_whitespace ? $blockage : [continue]}
}]
if {[llength $reserves] != 1} { utl::error FLW 60 "the base's start has [llength $reserves] corridor reserves, not one" }
odb::dbBlockage_destroy [lindex $reserves 0]

# The netlist has no supply ports, so the supply nets and pins are made here before the DEF fills in their shapes.
foreach net [$base getNets] {
    if {![$net isSpecial]} continue
    set supply [odb::dbNet_create $block [$net getName]]
    $supply setSpecial
    $supply setSigType [$net getSigType]
    foreach bterm [$net getBTerms] {
        set pin [odb::dbBTerm_create $supply [$bterm getName]]
        $pin setSigType [$bterm getSigType]
        $pin setIoType [$bterm getIoType]
    }
}

set floorplan_def $build/pdn/base_floorplan.def
odb::write_def $base $floorplan_def
read_def -floorplan_initialize $floorplan_def

# MACROS
# The DEF gives every macro FIRM; each takes the base's status again, and a macro that did not land on the base's
# place stops the stage.
set moved {}
foreach inst [$base getInsts] {
    set macro [$block findInst [$inst getName]]
    if {$macro eq "NULL"} {
        lappend moved "[$inst getName] is not in the netlist"
        continue
    }
    $macro setPlacementStatus [$inst getPlacementStatus]
    if {[$macro getOrigin] ne [$inst getOrigin] || [$macro getOrient] ne [$inst getOrient]} { lappend moved [$inst getName] }
}
if {[llength $moved]} { utl::error FLW 101 "macros not on the base's places:\n  [join $moved "\n  "]" }
check_macros start

# OUTLINE, ROWS, PINS AND GRID
# Die, core, row count, supply shape counts, and every pin's shapes. A port of the netlist that the base lacks, or
# the reverse, is left unplaced by the DEF with no more than a warning, so it stops the stage here.
proc floorplan_of {block} {
    set summary [list die [[$block getDieArea] ll] [[$block getDieArea] ur] core [[$block getCoreArea] ll] [[$block getCoreArea] ur] \
        rows [llength [$block getRows]]]
    foreach net [lsort [lmap net [$block getNets] { expr {[$net isSpecial] ? [$net getName] : [continue]} }]] {
        set shapes 0
        foreach wire [[$block findNet $net] getSWires] { incr shapes [llength [$wire getWires]] }
        lappend summary "shapes of $net" $shapes
    }
    foreach bterm [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
        set boxes {}
        foreach bpin [[$block findBTerm $bterm] getBPins] {
            foreach box [$bpin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        lappend summary "pin $bterm" [lsort $boxes]
    }
    return $summary
}
set ours [floorplan_of $block]
set theirs [floorplan_of $base]
set differences {}
foreach key [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
    if {![dict exists $ours $key]} {
        lappend differences "$key only in the base"
    } elseif {![dict exists $theirs $key]} {
        lappend differences "$key only in the netlist"
    } elseif {[dict get $ours $key] ne [dict get $theirs $key]} {
        lappend differences "$key [dict get $ours $key], base [dict get $theirs $key]"
    }
}
if {[llength $differences]} {
    utl::error FLW 102 "the floorplan differs from the base's:\n  [join [lrange $differences 0 9] "\n  "]"
}
puts "start: outline, [llength [$block getRows]] rows, [llength [$block getBTerms]] pins, macros and grid of $start"

# TIES
foreach tie [list $synth_tie_high $synth_tie_low] {
    lassign $tie cell port
    repair_tie_fanout -separation 0 [get_lib_pins */$cell/$port]
}

# SUPPLY NETS
foreach {net patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern [expr {$net eq "VDD" ? "-power" : "-ground"}]
    }
}
global_connect
foreach net [dict keys $supply_pins] {
    if {![check_power_grid -net $net -floorplanning]} {
        utl::error FLW 30 "the $net grid has unconnected parts"
    }
}

write_stage pdn
