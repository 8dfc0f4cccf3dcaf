source [file join [file dirname [info script]] setup.tcl]
read_db $build/route/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
file mkdir $build/eco

proc lap {step} {
    puts "$step: [expr {[clock seconds] - $::started}] s"
    set ::started [clock seconds]
}
set started [clock seconds]

proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -max]]
        dict set figures setup_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -max]]
        dict set figures setup_near_endpoints_$corner [near_endpoints $corner]
        dict set figures hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]
        dict set figures hold_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -min]]
    }
    dict set figures max_slew_violations [sta::max_slew_violation_count]
    dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
    return $figures
}

proc write_figures {path figures} {
    set file [open $path w]
    dict for {name value} $figures { puts $file "$name $value" }
    close $file
    puts [read [open $path]]
}

# Instances by name with master, place and orientation, and nets by name with their pin count, so that the nets
# that an edit touched can be found afterwards.
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
    list $cells $nets
}

# Extraction in a session of its own, since it rewrites the router's patches in the database it reads (the detailed
# router then stopped on non-orthogonal wires, DRT-1010).
proc extract_apart {database spef} {
    set script [file rootname $spef]_extract.tcl
    set file [open $script w]
    puts $file "read_db $database"
    puts $file "foreach {layer ohms} {$::via_resistance} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::rcx_rules"
    puts $file "write_spef $spef"
    close $file
    exec openroad -no_init -exit -threads $::threads $script >@ stdout 2>@ stderr
    if {![file exists $spef]} { utl::error FLW 82 "extraction of $database wrote no $spef" }
}

# Takes out the wires of every net on a cell that was added, resized or moved since the snapshot, and on every cell
# within reroute_reach of one, and of every net whose pin count changed. Old wires of untouched neighbours left pins
# of changed cells without an access point (DRT-1231 on four cells in turn in run s10). Returns the number of nets.
proc unroute_changed {cells_before nets_before} {
    lassign [snapshot] cells_after nets_after
    set reach [ord::microns_to_dbu $::reroute_reach]
    set tile [ord::microns_to_dbu 20.0]
    set tiles {}
    dict for {name now} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
        set box [[$::block findInst $name] getBBox]
        for {set x [expr {([$box xMin] - $reach) / $tile}]} {$x <= ([$box xMax] + $reach) / $tile} {incr x} {
            for {set y [expr {([$box yMin] - $reach) / $tile}]} {$y <= ([$box yMax] + $reach) / $tile} {incr y} {
                dict lappend tiles $x,$y [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    set touched {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near 0
        set keys {}
        foreach x [lsort -unique [list [expr {[$box xMin] / $tile}] [expr {[$box xMax] / $tile}]]] {
            foreach y [lsort -unique [list [expr {[$box yMin] / $tile}] [expr {[$box yMax] / $tile}]]] { lappend keys $x,$y }
        }
        foreach key $keys {
            if {![dict exists $tiles $key]} continue
            foreach area [dict get $tiles $key] {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
            }
            if {$near} break
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins} { dict set touched $name 1 }
    }
    unroute [dict keys $touched]
}

proc unroute {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    return $count
}

# The router can stop on a pin that old wires of untouched nets leave without an access point (DRT-1231). The wires of
# the nets on that cell and on the cells within reroute_reach of it are then taken out, and the route starts again.
set reroute_attempts 6
set reroute_reach 5.0                         ;# um
proc route_again {args} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        if {$attempt > $::reroute_attempts || ![regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
            utl::error FLW 84 "detailed route failed: $message"
        }
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 85 "no instance $name for the pin without access point" }
        set reach [ord::microns_to_dbu $::reroute_reach]
        set box [$inst getBBox]
        set names {}
        foreach other [$::block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
            if {[$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend names [$net getName] }
            }
        }
        puts "detailed route: $name had no access point, [unroute [lsort -unique $names]] nets around it routed again"
    }
}

proc count_diodes {} {
    llength [lsearch -all [lmap inst [$::block getInsts] { [$inst getMaster] getName }] $::antenna_cell]
}

proc report_paths {round} {
    report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
        > $::build/eco/paths_slow_round$round.txt
    report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack > $::build/eco/paths_fast_hold_round$round.txt
}

# USEFUL SKEW
# The last setup misses of run s13 on its routed database were registers that the tree clocks about 0.3 ns before
# the registers that launch into them: launch and capture part below the port's first split, and the 5% derates of
# the tree apply to the rest. Setup repair closed them at no stage. Their own outgoing paths had 3.6 to 6.6 ns of
# slack, and their inputs 0.26 ns of hold slack at the fast corner. Each endpoint register still below the target
# gets buffers in series in front of its clock pin, one at a time, while its miss lasts, while its outgoing setup
# slack keeps its margin, and while the hold slack of its inputs keeps the hold margin at both corners; a buffer that
# breaks a margin is taken out again. The buffers are named useful_skew_*, so that the clock budget counts these
# registers apart from the tree's. Registers on port paths keep their clock: sign-off holds them within 300 ps of the
# mean arrival, since the port budgets count from it.
set useful_skew_target 0.05                   ;# ns of setup slack at the slow corner that a delayed register aims at
set useful_skew_setup_margin 0.3              ;# ns of setup slack that its own outgoing paths keep
set useful_skew_max_buffers 4                 ;# buffers in front of one clock pin, at most
set useful_skew_endpoints 50                  ;# endpoints considered in one round, worst first
set useful_skew_buffer sg13g2_buf_4

proc worst_slack_of {paths} {
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

proc db_pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc useful_skew_margins {inst} {
    set name [$inst getName]
    set outgoing [worst_slack_of [find_timing_paths -from [get_pins $name/CLK] -corner slow -path_delay max]]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
        lappend inputs [get_pins [db_pin_name $iterm]]
    }
    set hold 1e9
    foreach corner {slow fast} {
        set hold [expr {min($hold, [worst_slack_of [find_timing_paths -to $inputs -corner $corner -path_delay min]])}]
    }
    list $outgoing $hold
}

proc on_port_path {name} {
    expr {[llength [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $name/D] -path_delay max]]
        || [llength [find_timing_paths -from [get_pins $name/CLK] -to [all_outputs] -path_delay max]]}
}

proc delay_capture_clocks {round} {
    set paths [find_timing_paths -corner slow -path_delay max -slack_max $::useful_skew_target \
        -group_path_count $::useful_skew_endpoints -endpoint_path_count 1 -sort_by_slack]
    # Path ends go stale with the first edit, so their pins and slacks are read first.
    set ends [lmap path $paths { list [get_property $path endpoint] [get_property $path slack] }]
    set delayed 0
    set registers 0
    set index 0
    foreach end $ends {
        lassign $end pin before
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || $clock eq "" || [$clock getNet] eq "NULL"} continue
        set name [$inst getName]
        if {[on_port_path $name]} {
            puts "useful skew: $name is on a port path and keeps its clock"
            continue
        }
        set count 0
        for {set existing 0; set net [$clock getNet]} {1} {} {
            set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
            if {$driver eq {} || ![string match useful_skew_* [[$driver getInst] getName]]} break
            incr existing
            set net [[[$driver getInst] findITerm A] getNet]
        }
        while {$existing + $count < $::useful_skew_max_buffers} {
            set slack [worst_slack_of [find_timing_paths -to [get_pins $name/D] -corner slow -path_delay max]]
            if {$slack >= $::useful_skew_target} break
            lassign [lrange [$clock getAvgXY] 1 2] x y
            set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::useful_skew_buffer] \
                useful_skew_${round}_[incr index]]
            $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $::block [$buffer getName]_out]
            $net setSigType CLOCK
            set feed [$clock getNet]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            $clock disconnect
            $clock connect $net
            lassign [useful_skew_margins $inst] outgoing hold
            set gained [worst_slack_of [find_timing_paths -to [get_pins $name/D] -corner slow -path_delay max]]
            if {$outgoing < $::useful_skew_setup_margin || $hold < $::hold_margin || $gained <= $slack} {
                $clock disconnect
                $clock connect $feed
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                puts [format "useful skew: %s stops at %d buffers (outgoing %.3f, hold %.3f, slack %.3f -> %.3f ns)" \
                    $name [expr {$existing + $count}] $outgoing $hold $slack $gained]
                break
            }
            incr count
        }
        if {$count} {
            incr registers
            incr delayed $count
            set after [worst_slack_of [find_timing_paths -to [get_pins $name/D] -corner slow -path_delay max]]
            puts [format "useful skew: %s %+d buffers, setup %.3f -> %.3f ns" $name $count $before $after]
        }
    }
    puts "useful skew: round $round, $delayed buffers in front of $registers register clock pins"
    return $delayed
}

# CLOCK TRIM
# On the routed s13 the latest registers (2.351 and 2.215 ns against a register mean of 1.805 ns at the slow corner)
# hang below balance buffers of the tree stage (clock_balance_*): each a single buffer in front of a few registers of
# one leaf, which placement left up to 350 um apart, so the routed wire makes the far ones late. Each register that
# arrives more than clock_trim_late after the mean below such a buffer gets a buffer of its own beside its clock pin,
# fed from the net in front of the balance buffer, while that net has room under the fanout limit. The new buffer
# stays only if the register then arrives nearer the mean, its own setup keeps the useful-skew target and the hold of
# its outgoing paths keeps the hold margin at both corners. A balance buffer left without loads goes.
set clock_trim_late 0.15                      ;# ns after the register mean at the slow corner
set clock_trim_fanout 8                       ;# the kit's Liberty fanout limit, on clock nets too

proc latency {pin corner} {
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { return {} }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}
}

proc loads_of {net} {
    llength [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
}

proc driver_of {net} {
    lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0
}

proc trim_late_clocks {round} {
    set mean [mean_clock_arrival clk_jd slow]
    set late {}
    foreach pin [all_registers -clock clk_jd -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
        set time [latency $pin slow]
        if {$time ne {} && $time > $mean + $::clock_trim_late} { lappend late [list $iterm $time] }
    }
    set trimmed 0
    set index 0
    foreach entry [lsort -real -decreasing -index 1 $late] {
        lassign $entry iterm before
        set inst [$iterm getInst]
        set name [$inst getName]
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq {} || ![string match clock_balance_* [[$driver getInst] getName]]} continue
        set balance [$driver getInst]
        set feed [[$balance findITerm A] getNet]
        if {[loads_of $feed] >= $::clock_trim_fanout} {
            puts [format "clock trim: %s at %.3f ns, the net in front of %s is full" $name $before [$balance getName]]
            continue
        }
        set setup_before [worst_slack_of [find_timing_paths -to [get_pins $name/D] -corner slow -path_delay max]]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set buffer [odb::dbInst_create $::block [$balance getMaster] clock_trim_${round}_[incr index]]
        $buffer setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $::block [$buffer getName]_out]
        $own setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $own
        $iterm disconnect
        $iterm connect $own
        set after [latency [get_pins $name/CLK] slow]
        set setup [worst_slack_of [find_timing_paths -to [get_pins $name/D] -corner slow -path_delay max]]
        set hold 1e9
        foreach corner {slow fast} {
            set hold [expr {min($hold, [worst_slack_of [find_timing_paths -from [get_pins $name/CLK] -corner $corner -path_delay min]])}]
        }
        if {$after eq {} || abs($after - $mean) >= abs($before - $mean) || $hold < $::hold_margin \
            || $setup < min($setup_before, $::useful_skew_target)} {
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $own
            puts [format "clock trim: %s stays at %.3f ns (own buffer %s ns, setup %.3f, outgoing hold %.3f)" $name $before \
                [expr {$after eq {} ? "-" : [format %.3f $after]}] $setup $hold]
            continue
        }
        incr trimmed
        puts [format "clock trim: %s %.3f -> %.3f ns (mean %.3f), setup %.3f -> %.3f ns" $name $before $after $mean $setup_before $setup]
        if {![loads_of $net]} {
            set gone [$balance getName]
            odb::dbInst_destroy $balance
            odb::dbNet_destroy $net
            puts "clock trim: $gone left without loads and removed"
        }
    }
    puts "clock trim: round $round, [llength $late] registers over [format %.3f [expr {$mean + $::clock_trim_late}]] ns, $trimmed with a buffer of their own"
    return $trimmed
}

# ROUTED TIMING
# The routing stage's own extraction, read for each corner with sign-off's capacitance factor.
file copy -force $build/route/$top.spef $build/eco/round0.spef
read_corner_spefs $build/eco/round0.spef
set figures [timing_figures]
write_figures $build/eco/timing_round0.txt $figures
report_paths 0
set history [list [list 0 $build/route/final.odb $figures [check_antennas -report_file $build/eco/antennas_round0.txt] 0]]
lap "routed timing"

# ROUNDS
# Each round repairs on the extracted wires of the last round. Nets that repair changes are estimated from their
# incremental global routes (the global route of every net is loaded first), never from wire-load models. The wires
# of each touched net are then taken out and routed again, together with the diodes that the last detailed route
# still needs, and the result is extracted apart. Rounds stop when neither the extracted setup slack at the slow corner
# nor a negative hold slack improves any more.
set route_args [list -droute_end_iter $route_end_iteration -verbose 1]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    remove_fillers
    lassign [snapshot] cells_before nets_before
    # The routing stage leaves some nets over the antenna ratio (41 in s14). Their diodes go in ahead of the first
    # round's repair, so that the round's one detailed route serves both: in s14 they cost a detailed route of their
    # own after the first reroute, about 13 minutes, and the new wires then needed two more passes.
    if {$round == 1 && [lindex $history 0 3]} {
        repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
        puts "antennas: [count_diodes] diodes before the first round's repair"
    }
    global_route -start_incremental
    # After a round's reroute and diodes the global routes no longer reach every pin (EST-0026 on hundreds of nets,
    # then RSZ-0074 on a two-pin net in round 2 of the first run with useful skew, which stopped the stage), and a
    # new global route of the routed database does not mend them. Later rounds therefore estimate the nets that repair
    # changes from their placement (Steiner trees with the layers' resistance and capacitance); every other net keeps
    # the extracted figures of the last round, which are read next.
    if {$round == 1} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
    read_corner_spefs $build/eco/round[expr {$round - 1}].spef
    repair_design -cap_margin $eco_cap_margin
    trim_late_clocks $round
    # The specification's timing margin wants setup met before the ECO and rounds that repair hold, slew,
    # capacitance and antennas only (eco_setup_repair 0). Without setup repair, the electrical repair above cost the
    # 64QAM revision of run q07 0.46 ns in round 1 (a buf_1 fanout buffer driving 0.20 pF on the scaling shift's
    # path, routed +0.105 ns, after the round -0.354 ns), so the rounds keep the useful skew and the setup repair of
    # release 1.0 (eco_setup_repair 1) until the electrical repair leaves setup alone.
    if {$eco_setup_repair} {
        delay_capture_clocks $round
        repair_timing -setup -repair_tns 100 -max_passes $eco_setup_repair_passes
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    check_placement
    lap "round $round repair"

    lassign [snapshot] cells_after nets_after
    set added [llength [lmap name [dict keys $cells_after] { expr {[dict exists $cells_before $name] ? [continue] : $name} }]]
    set removed [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]
    set rerouted [unroute_changed $cells_before $nets_before]
    global_route -end_incremental -congestion_report_file $build/eco/congestion_round$round.rpt

    # Diodes go in only after this reroute. Placed before it, they left pins of nearby cells without an access point
    # (DRT-1231 on seven cells in run s10).
    filler_placement $fill_cells
    check_placement
    route_again {*}$route_args -output_drc $build/eco/drc_round$round.rpt
    lap "round $round reroute"

    # A diode that the new wires still need costs one more detailed route. A net that is still over its ratio after a
    # pass got too few diodes at that margin (in s14 one net took a diode pair in each of two passes), so each further
    # pass adds the margin once more.
    for {set pass 0} {[check_antennas -report_file $build/eco/antennas_round$round.txt] && $pass < $eco_antenna_passes} {incr pass} {
        remove_fillers
        lassign [snapshot] cells_before nets_before
        repair_antennas $antenna_cell -ratio_margin [expr {$antenna_ratio_margin * ($pass + 1)}]
        incr rerouted [unroute_changed $cells_before $nets_before]
        filler_placement $fill_cells
        check_placement
        route_again {*}$route_args -output_drc $build/eco/drc_round$round.rpt
        lap "round $round antenna pass [expr {$pass + 1}]"
    }
    set antenna_nets [check_antennas -report_file $build/eco/antennas_round$round.txt]
    if {![file exists $build/eco/drc_round$round.rpt]} { utl::error FLW 80 "the detailed router wrote no DRC report" }
    set markers [regexp -all -line {^\s*violation type:} [read [open $build/eco/drc_round$round.rpt]]]
    global_connect
    foreach net [dict keys $supply_pins] {
        if {![check_power_grid -net $net]} { utl::error FLW 81 "the $net grid leaves instances unconnected" }
    }
    write_db $build/eco/round$round.odb
    set file [open $build/eco/eco_round$round.txt w]
    puts $file "cells_added $added\ncells_removed $removed\nnets_rerouted $rerouted\nantenna_diodes [count_diodes]"
    puts $file "antenna_violating_nets $antenna_nets\nrouter_drc $markers"
    close $file
    puts [read [open $build/eco/eco_round$round.txt]]

    extract_apart $build/eco/round$round.odb $build/eco/round$round.spef
    read_corner_spefs $build/eco/round$round.spef
    set figures [timing_figures]
    write_figures $build/eco/timing_round$round.txt $figures
    report_paths $round
    lappend history [list $round $build/eco/round$round.odb $figures $antenna_nets $markers]
    lap "round $round extraction"

    # The rounds end when one improves neither setup at slow nor a negative hold slack at either corner, or leaves
    # nothing to repair.
    set last [lindex [lindex $history end-1] 2]
    set improved [expr {[dict get $figures setup_worst_slack_slow] > [dict get $last setup_worst_slack_slow]}]
    foreach name {hold_worst_slack_slow hold_worst_slack_fast} {
        if {[dict get $last $name] < 0 && [dict get $figures $name] > [dict get $last $name]} { set improved 1 }
    }
    if {!$improved && !$antenna_nets && !$markers} break
    set clean [expr {!$antenna_nets && !$markers && [dict get $figures max_slew_violations] == 0 \
        && [dict get $figures max_capacitance_violations] == 0}]
    foreach name {setup_worst_slack_slow hold_worst_slack_slow hold_worst_slack_fast} {
        if {[dict get $figures $name] < 0} { set clean 0 }
    }
    if {$clean} break
}

# RESULT
# The kept database is the round with the best setup slack at the slow corner among those free of antenna and router
# violations, and among those first the rounds that meet hold at both corners, since the rounds now repair hold and
# not setup.
proc meets_hold {figures} {
    expr {[dict get $figures hold_worst_slack_slow] >= 0 && [dict get $figures hold_worst_slack_fast] >= 0}
}
set kept {}
foreach entry $history {
    lassign $entry round database figures antenna_nets markers
    if {$antenna_nets || $markers} continue
    if {$kept ne {}} {
        set kept_figures [lindex $kept 2]
        if {[meets_hold $kept_figures] && ![meets_hold $figures]} continue
        if {[meets_hold $figures] == [meets_hold $kept_figures]
            && [dict get $figures setup_worst_slack_slow] <= [dict get $kept_figures setup_worst_slack_slow]} continue
    }
    set kept $entry
}
if {$kept eq {}} { utl::error FLW 83 "no round of the ECO is free of antenna and router violations" }
lassign $kept round database figures
set summary [open $build/eco/eco.txt w]
foreach entry $history {
    lassign $entry number - values antenna_nets markers
    puts $summary [format "round %d setup_slow %s tns_slow %s hold_slow %s hold_fast %s slew %s cap %s antenna_nets %d router_drc %d" \
        $number {*}[lmap name {setup_worst_slack_slow setup_tns_slow hold_worst_slack_slow hold_worst_slack_fast \
        max_slew_violations max_capacitance_violations} { dict get $values $name }] $antenna_nets $markers]
}
puts $summary "kept round $round"
close $summary
puts [read [open $build/eco/eco.txt]]
file copy -force $database $build/eco/final.odb
file copy -force $build/eco/round$round.spef $build/eco/$top.spef
file copy -force $build/eco/paths_slow_round$round.txt $build/eco/paths_slow.txt
file copy -force $build/eco/paths_fast_hold_round$round.txt $build/eco/paths_fast_hold.txt
write_figures $build/eco/timing.txt $figures
lap "result"
