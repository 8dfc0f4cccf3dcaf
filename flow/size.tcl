source [file join [file dirname [info script]] setup.tcl]
read_db $build/eco/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
file mkdir $build/size

# ELECTRICAL TOUCH-UP
# The ECO's repair_design left buf_1 drivers of single 470 to 480 um wires at 0.30 to 0.34 pF against the cell's
# 0.30 pF limit, in every round of the first run with useful skew; their nets keep the extracted figures, and
# repair_design did not take them. Here each driver over its capacitance or slew limit on the extracted wires, at
# the slow or fast corner, takes the next stronger cell of its kind (sg13g2_buf_1 to sg13g2_buf_2), the cells
# around it are legalised, and only the nets on changed or moved cells are routed again. A database with nothing
# over its limits passes through unchanged.
proc lap {step} {
    puts "$step: [expr {[clock seconds] - $::started}] s"
    set ::started [clock seconds]
}
set started [clock seconds]

proc violating_drivers {} {
    set names {}
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_capacitance -max_slew -violators -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)/(\S+)\s+-?[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> inst pin]} {
                # The report prints bus registers without the escapes that the database keeps in their names
                # (u_loader.slot_tag[5]_reg for u_loader.slot_tag\[5\]_reg).
                set found [$::block findInst $inst]
                if {$found eq "NULL"} { set found [$::block findInst [string map {[ \\[ ] \\]} $inst]] }
                if {$found eq "NULL"} { utl::error FLW 89 "no instance in the database for the violating pin $inst/$pin" }
                set iterm [$found findITerm $pin]
                if {$iterm eq "NULL"} { utl::error FLW 95 "no pin $pin on $inst" }
                if {[$iterm isOutputSignal] && [[$found getMaster] isBlock]} {
                    # An SRAM's output, which has no stronger cell, is named with its pin.
                    dict set names [$found getName]/$pin 1
                } elseif {[$iterm isOutputSignal]} {
                    dict set names [$found getName] 1
                } elseif {[$iterm getNet] ne "NULL"} {
                    # A load over its own slew limit: an SRAM's data input holds 0.595 ns at slow, tighter than the
                    # cells' limits, and s24 left three of them over it behind one buf_4 each. Its driver is resized.
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                            dict set names [[$other getInst] getName] 1
                        }
                    }
                }
            }
        }
    }
    dict keys $names
}

# Scan flip-flops are kept from synthesis only because scan is inserted at placement. Here a scan flip-flop that drives
# a wire over its limit may take its stronger twin (two bus registers of u_loader at 0.30 pF on sg13g2_sdfrbpq_1).
set size_dont_use [lsearch -all -inline -not -exact $synth_dont_use sg13g2_sdf*]

# The next stronger cell of the same kind: the same name up to the drive number, the smallest larger number.
proc stronger {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} { return {} }
    set best {}
    foreach cell [get_lib_cells $stem*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other] || $other <= $drive} continue
        if {[llength [lmap pattern $::size_dont_use { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        if {$best eq {} || $other < [lindex $best 1]} { set best [list $name $other] }
    }
    lindex $best 0
}

proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Drivers are searched with 3% more wire capacitance than sign-off's factor of each corner. Sign-off's extraction read
# 300.8 fF at a buf_1 (limit 300) that the flow's read below the limit in s15.
set cap_scale $corner_cap_scale
proc search_drivers {spef} {
    set ::corner_cap_scale [concat {*}[lmap {corner scale} $::cap_scale { list $corner [expr {$scale * 1.03}] }]]
    read_corner_spefs $spef
    set found [violating_drivers]
    set ::corner_cap_scale $::cap_scale
    read_corner_spefs $spef
    return $found
}
set drivers [search_drivers $build/eco/$top.spef]

# Register clock pins over sign-off's clock slew limit (150 ps at typical), read with a margin in a session of the
# typical corner (flow/clock_pin_slew.tcl). In s24 the tree left one register on a branch net 400 um from its buffer
# at 184 ps; such a pin gets a buffer of its own beside it, which adds its delay to that register's clock.
set clock_slew_limit 0.140
set clock_slew_buffer sg13g2_buf_4
proc clock_pins_over_slew {db spef out} {
    exec env JD_SLEW_DB=$db JD_SLEW_SPEF=$spef JD_SLEW_LIMIT=$::clock_slew_limit JD_SLEW_OUT=$out \
        openroad -no_init -exit -threads $::threads [file join $::root flow clock_pin_slew.tcl] >@ stdout 2>@ stderr
    if {![file exists $out]} { utl::error FLW 96 "the clock pin slew session wrote no $out" }
    set pins {}
    foreach line [split [read [set file [open $out]]] \n] {
        if {$line ne ""} { lappend pins [lindex $line 0] }
    }
    close $file
    return $pins
}
set clock_pins [clock_pins_over_slew $build/eco/final.odb $build/eco/$top.spef $build/size/clock_pins_before.txt]

set figures [open $build/size/size.txt w]
puts $figures "drivers_over_limits [llength $drivers]"
puts $figures "clock_pins_over_slew [llength $clock_pins]"
if {![llength $drivers] && ![llength $clock_pins]} {
    close $figures
    file copy -force $build/eco/final.odb $build/size/final.odb
    file copy -force $build/eco/$top.spef $build/size/$top.spef
    puts "electrical touch-up: nothing over its limits, the ECO's database passes through"
    exit
}

remove_fillers
set before [snapshot]
global_route -start_incremental
set resized 0
# An SRAM output over its capacitance or slew limit gets a buffer beside its pin, which then drives the output's wire
# and loads: in q13 the search read u_inv's A_DOUT[20] over its 64 fF with its 200 um wire to one register, and its
# read path held 1.09 ns of setup and 1.93 ns of hold slack for the buffer's delay.
set block_output_buffer sg13g2_buf_2
set block_buffers 0
proc buffer_block_output {entry} {
    if {![regexp {^(.*)/([^/]+)$} $entry -> name term]} { utl::error FLW 81 "cannot read the block output $entry" }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 82 "no instance in the database for the block output $entry" }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 83 "no net on the block output $entry" }
    set net [$iterm getNet]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::block_output_buffer] \
        block_output_[incr ::block_buffers]]
    $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
    $buffer setPlacementStatus PLACED
    set own [odb::dbNet_create $::block [$buffer getName]_in]
    $own setSigType SIGNAL
    $iterm disconnect
    $iterm connect $own
    [$buffer findITerm A] connect $own
    [$buffer findITerm X] connect $net
    puts "electrical touch-up: $entry gets a buffer beside its pin, [$buffer getName]"
}

proc resize_drivers {names} {
    foreach name $names {
        if {[string first / $name] >= 0} {
            buffer_block_output $name
            continue
        }
        set inst [$::block findInst $name]
        set master [[$inst getMaster] getName]
        set next [stronger $master]
        if {$next eq {}} { puts "electrical touch-up: $name ($master) has no stronger cell of its kind" ; continue }
        replace_cell $name $next
        puts "electrical touch-up: $name $master -> $next"
        incr ::resized
    }
}
resize_drivers $drivers
set clock_buffers 0
set clock_drivers 0
# A register clock pin over the bar gets a buffer of its own beside it. Where two or more pins of one net are over it,
# the net's driver is weak for the whole net (in s28 a sg13g2_buf_4 balance buffer read 0.134 ns on its own output
# and its three registers 0.136 ns before the touch-up, 0.143 ns after it): that driver takes the next stronger cell
# of its kind, which moves the clock of all its registers together, and each pin gets a buffer of its own only where
# its driver has no stronger cell.
proc fix_clock_pins {pins} {
    set nets {}
    foreach pin $pins {
        if {![regexp {^(.*)/(\w+)$} $pin -> name term]} { utl::error FLW 97 "cannot read the clock pin $pin" }
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} { utl::error FLW 98 "no instance in the database for the clock pin $pin" }
        set clock [$inst findITerm $term]
        dict lappend nets [[$clock getNet] getName] [list $pin $clock]
    }
    dict for {name entries} $nets {
        set net [$::block findNet $name]
        set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        if {[llength $entries] > 1 && [llength $drivers] == 1} {
            set driver [[lindex $drivers 0] getInst]
            set master [[$driver getMaster] getName]
            set next [stronger $master]
            if {$next ne {}} {
                replace_cell [$driver getName] $next
                puts "electrical touch-up: clock driver [$driver getName] $master -> $next for [llength $entries] pins"
                incr ::clock_drivers
                continue
            }
        }
        foreach entry $entries {
            lassign $entry pin clock
            set feed [$clock getNet]
            lassign [lrange [$clock getAvgXY] 1 2] x y
            set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_slew_buffer] \
                clock_slew_[incr ::clock_buffers]]
            $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
            $buffer setPlacementStatus PLACED
            set own [odb::dbNet_create $::block [$buffer getName]_out]
            $own setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $own
            $clock disconnect
            $clock connect $own
            puts "electrical touch-up: $pin gets its own clock buffer [$buffer getName]"
        }
    }
}
fix_clock_pins $clock_pins

# Legalisation moves only the cells that were resized or added: the others are locked around detailed_placement, so
# that no net of an untouched cell is routed again. In s28, where every cell could move, two of those three registers
# stand within 40 um of a new clock buffer. Should the locked legalisation fail, every cell may move.
proc legalise_changed {before} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$failed} {
        puts "electrical touch-up: legalisation with [llength $locked] cells locked failed ($message); every cell may move"
        detailed_placement
    }
    check_placement
}
legalise_changed $before

# Wires of every net on a cell that was resized, added or moved are taken out and routed again.
proc reroute_changed {before} {
    set touched {}
    dict for {name now} [snapshot] {
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::build/size/congestion.rpt
    filler_placement $::fill_cells
    check_placement
    lap "legalise ([dict size $touched] nets)"

    set route_args [list -droute_end_iter $::route_end_iteration -verbose 1 -output_drc $::build/size/drc.rpt]
    detailed_route {*}$route_args
    lap "detailed route"
    for {set pass 0} {[check_antennas -report_file $::build/size/antennas.txt] && $pass < $::eco_antenna_passes} {incr pass} {
        remove_fillers
        set before [snapshot]
        # As in the ECO's passes, a net still over its ratio after a pass gets the margin once more.
        repair_antennas $::antenna_cell -ratio_margin [expr {$::antenna_ratio_margin * ($pass + 1)}]
        dict for {name now} [snapshot] {
            if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
            foreach iterm [[$::block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    set wire [$net getWire]
                    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                }
            }
        }
        filler_placement $::fill_cells
        check_placement
        detailed_route {*}$route_args
        lap "antenna pass [expr {$pass + 1}]"
    }
    global_connect
    foreach net [dict keys $::supply_pins] {
        if {![check_power_grid -net $net]} { utl::error FLW 86 "the $net grid leaves instances unconnected" }
    }
    write_db $::build/size/final.odb
    return [dict size $touched]
}

# The result is extracted in a session of its own, as in the ECO.
proc extract_result {} {
    set script $::build/size/extract.tcl
    set file [open $script w]
    puts $file "read_db $::build/size/final.odb"
    puts $file "foreach {layer ohms} {$::via_resistance} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::rcx_rules"
    puts $file "write_spef $::build/size/$::top.spef"
    close $file
    file delete $::build/size/$::top.spef
    exec openroad -no_init -exit -threads $::threads $script >@ stdout 2>@ stderr
    if {![file exists $::build/size/$::top.spef]} { utl::error FLW 87 "extraction wrote no $::build/size/$::top.spef" }
    read_corner_spefs $::build/size/$::top.spef
    lap "extraction"
}

set rerouted [reroute_changed $before]
extract_result

# LEFT OVER
# Legalising the resized cells and routing their nets again can put a neighbour over its limit: in s26 place40420, a
# buf_1 of the same placement group as three of the five resized buffers, read over its limit only after the reroute.
# Drivers and register clock pins over their bars after a pass get one more pass with the same legalisation, reroute
# and extraction, for at most two more passes. A cell without a stronger one of its kind gets no pass, since a pass
# would change nothing; the check at the end, with sign-off's factors, decides on it.
proc resizable {names} {
    lmap name $names {
        if {[string first / $name] >= 0} {
            set name
        } else {
            expr {[stronger [[[$::block findInst $name] getMaster] getName]] ne {} ? $name : [continue]}
        }
    }
}
set driver_passes 0
while {$driver_passes < 2} {
    set left [resizable [search_drivers $build/size/$top.spef]]
    set clock_left [clock_pins_over_slew $build/size/final.odb $build/size/$top.spef \
        $build/size/clock_pins_pass[expr {$driver_passes + 1}].txt]
    if {![llength $left] && ![llength $clock_left]} break
    incr driver_passes
    puts "electrical touch-up: pass [expr {$driver_passes + 1}] for [join [concat $left $clock_left] {, }]"
    remove_fillers
    set before [snapshot]
    global_route -start_incremental
    resize_drivers $left
    fix_clock_pins $clock_left
    legalise_changed $before
    incr rerouted [reroute_changed $before]
    extract_result
}

# HOLD
# The touch-up's reroute moves hold by a few picoseconds, and the ECO can leave hold at +0.001 ns on an SRAM data input
# (hold time 0.87 ns at slow): q09's touch-up took it to -0.004 ns. Hold is therefore repaired once more here, on the
# extracted result, whenever a corner misses it.
set hold_before [lmap corner {slow fast} { sta::worst_slack -corner $corner -min }]
set hold_buffers 0
if {[lindex [lsort -real $hold_before] 0] < 0} {
    remove_fillers
    set before [snapshot]
    global_route -start_incremental
    estimate_parasitics -placement
    read_corner_spefs $build/size/$top.spef
    set cells [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set hold_buffers [expr {[llength [$block getInsts]] - $cells}]
    legalise_changed $before
    lap "hold repair ($hold_buffers cells)"
    incr rerouted [reroute_changed $before]
    extract_result
}

set antenna_nets [check_antennas -report_file $build/size/antennas.txt]
set markers [regexp -all -line {^\s*violation type:} [read [open $build/size/drc.rpt]]]
puts $figures "cells_resized $resized\ndriver_passes $driver_passes\nnets_rerouted $rerouted\nantenna_violating_nets $antenna_nets\nrouter_drc $markers"
foreach corner {slow fast} hold $hold_before {
    puts $figures "hold_worst_slack_${corner}_before_hold_repair [format %.3f $hold]"
}
puts $figures "hold_buffers $hold_buffers"
foreach corner {slow fast} {
    puts $figures "setup_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -max]]"
    puts $figures "setup_near_endpoints_$corner [near_endpoints $corner]"
    puts $figures "hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
}
set left [violating_drivers]
set clock_left [clock_pins_over_slew $build/size/final.odb $build/size/$top.spef $build/size/clock_pins_after.txt]
puts $figures "clock_buffers $clock_buffers\nclock_drivers_resized $clock_drivers\nblock_output_buffers $block_buffers"
puts $figures "drivers_over_limits_after [llength $left]"
puts $figures "clock_pins_over_slew_after [llength $clock_left]"
close $figures
puts [read [open $build/size/size.txt]]

# Sign-off fails on anything left over, so the stage fails on it too.
if {[llength $left] || [llength $clock_left]} {
    utl::error FLW 99 "the touch-up left [llength $left] drivers over their limits ([join $left {, }]) and\
        [llength $clock_left] clock pins over $clock_slew_limit ns at typical ([join $clock_left {, }])"
}
if {$antenna_nets || $markers} { utl::error FLW 88 "the touch-up leaves $antenna_nets antenna nets and $markers router violations" }
foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -min] < 0} {
        utl::error FLW 85 "the touch-up leaves hold at [format %.3f [sta::worst_slack -corner $corner -min]] ns at $corner"
    }
}
