source [file join [file dirname [info script]] setup.tcl]
read_db $build/place/$top.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
file mkdir $build/cts

proc lap {step} {
    puts "$step: [expr {[clock seconds] - $::started}] s"
    set ::started [clock seconds]
}
set started [clock seconds]

# Rising-edge latency of a pin at one corner in ns, midway between its early and late arrival.
# Arrivals are brought up to date first.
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
    if {![llength $times]} { utl::error FLW 70 "[get_full_name $pin] has no clock arrival at the $corner corner" }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc is_buffer {inst} {
    get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
}

# Mean, least and greatest register latency of clk_jd at a corner, macros left out.
proc register_latencies {corner} {
    set times {}
    foreach pin [all_registers -clock clk_jd -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend times [latency $pin $corner]
    }
    list [mean_clock_arrival clk_jd $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# MACRO CLOCK PINS
# The SRAM clock pins move to a net of their own below one buffer by the clock port, so that the tree builder gives
# them a small tree apart from the registers.
set root_net [[$block findBTerm clk_jd] getNet]
set pins [lmap iterm [$root_net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
set port_box [[lindex [[$block findBTerm clk_jd] getBPins] 0] getBBox]
set root_x [[$block getCoreArea] xMin]
set root_y [$port_box yCenter]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
[output_of $root] connect $macro_clock
foreach iterm $pins {
    $iterm disconnect
    $iterm connect $macro_clock
}
[$root findITerm A] connect $root_net
puts "clock tree: [llength $pins] macro clock pins below macro_clock_root"

# CLOCK TREE
# The fanout limit of the kit's Liberty binds the tree too, so leaf clusters hold at most that many sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets

# The macro tree's few sinks share two leaf buffers across the die, which gives the SRAM clock pins twice their slew
# limit. Each macro gets a buffer of its own in front of its clock pins, outside the halo.
foreach inst [lsort -unique [lmap iterm $pins { $iterm getInst }]] {
    set own [lmap iterm $pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $own { lindex [$iterm getAvgXY] 1 }]] / double([llength $own]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $own { lindex [$iterm getAvgXY] 2 }]] / double([llength $own]))}]
    set box [$inst getBBox]
    set away [ord::microns_to_dbu [expr {$halo + $row_height}]]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $away : [$box yMax] + $away}]
    set unit [lindex [split [$inst getName] .] 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${unit}_clock_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[lindex $own 0] getNet]
    set net [odb::dbNet_create $block ${unit}_clock]
    $net setSigType CLOCK
    [output_of $buffer] connect $net
    foreach iterm $own {
        $iterm disconnect
        $iterm connect $net
    }
}
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
lap "clock tree"

# UNGATED TREE
# Nets from the clk_jd port through tree buffers, the macro tree left out, each with the slow arrival, place and load
# count of its driver.
set taps {}
set queue [list $root_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver ne ""} {
        lassign [lrange [$driver getAvgXY] 1 2] x y
        set arrival [latency [get_pins [pin_name $driver]] slow]
    } else {
        lassign [list [$port_box xCenter] [$port_box yCenter] 0.0] x y arrival
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        # Dummy loads that the tree builder adds for balance drive nothing.
        if {$inst ne $root && [is_buffer $inst] && [[output_of $inst] getNet] ne "NULL"} {
            lappend queue [[output_of $inst] getNet]
        }
    }
    dict set taps $net [list $arrival $x $y $loads]
}
puts "macro clocks: [dict size $taps] ungated tree nets"

# MACRO CLOCK DELAY
# The macro root takes the latest ungated tree net near it that is not later than needed, and buffers in series make
# up the rest, until the macro pins lead the register mean by the set advance. Buffers left driving nothing go.
proc set_feed {tap count} {
    global block root root_x root_y macro_clock_buffer row_height
    set input [$root findITerm A]
    set old [$input getNet]
    $input disconnect
    while {![llength [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
        set driver [lindex [lmap iterm [$old getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set inst [$driver getInst]
        set next [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
    set feed $tap
    for {set index 0} {$index < $count} {incr index} {
        set name macro_clock_delay_$index
        while {[$block findInst $name] ne "NULL"} { append name _ }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
        $buffer setLocation $root_x [expr {$root_y + ($index + 1) * [ord::microns_to_dbu $row_height]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block $name]
        $feed setSigType CLOCK
        [output_of $buffer] connect $feed
    }
    $input connect $feed
    detailed_placement
    estimate_parasitics -placement
}

lassign [$root getLocation] root_x root_y
set radius [ord::microns_to_dbu $macro_tap_radius]
set nearby [dict filter $taps script {net tap} {
    lassign $tap arrival x y loads
    expr {abs($x - $root_x) + abs($y - $root_y) <= $radius && $loads < $cts_cluster_size}
}]
if {![dict size $nearby]} { utl::error FLW 71 "no ungated tree net within $macro_tap_radius um of the macro clock root" }
set tap {}
set count 0
set step $macro_delay_step
for {set round 1} {1} {incr round} {
    lassign [register_latencies slow] register_mean
    set target [expr {$register_mean - $macro_clock_advance}]
    set times [lmap iterm $pins { latency [get_pins [pin_name $iterm]] slow }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $target)} }]]
    set at_root [latency [get_pins macro_clock_root/A] slow]
    puts "macro clocks: round $round, [expr {$tap eq {} ? "as built" : "[$tap getName] and $count buffers"}],\
        register mean [format %.3f $register_mean] ns, macro mean [format %.3f $mean] ns, worst miss [format %.3f $worst] ns"
    if {$count > 0} { set step [expr {($at_root - [lindex [dict get $taps $tap] 0]) / $count}] }
    if {$worst <= $macro_clock_tolerance || $round == $macro_tap_rounds} break

    set needed [expr {$target - ($mean - $at_root)}]
    set best {}
    dict for {net entry} $nearby {
        set arrival [lindex $entry 0]
        if {$arrival <= $needed && ($best eq {} || $arrival > [lindex [dict get $nearby $best] 0])} { set best $net }
    }
    if {$best eq {}} { utl::error FLW 74 "every tree net near the macro clock root is later than the macros need" }
    set next_count [expr {max(0, round(($needed - [lindex [dict get $nearby $best] 0]) / $step))}]
    if {$best eq $tap && $next_count == $count} break
    set tap $best
    set count $next_count
    set_feed $tap $count
}
if {$worst > $macro_clock_tolerance} { utl::error FLW 73 "the macro clocks miss their latency by up to [format %.3f $worst] ns" }
lap "macro clocks"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
read_constraints
set_propagated_clock [all_clocks]
check_constraints cts
estimate_parasitics -placement
repair_design
lap "repair_design"
set timing [open $build/cts/timing.txt w]
foreach corner {slow fast} {
    puts $timing "before_repair_setup_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -max]]"
    puts $timing "before_repair_hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
}

# REPAIR
# Setup repair aims a little above zero, since routing adds the vias' resistance and longer wires; hold repair keeps
# the setup slack it finds.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes
set chained [remove_rebuffer_chains]
puts "setup repair: $chained chained rebuffers removed"
if {$chained} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
        -skip_buffering
}
lap "setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
lap "hold repair"
detailed_placement
check_placement -verbose
global_connect
write_stage cts
lap "detailed placement"

# TIMING
estimate_parasitics -placement
foreach corner {slow fast} {
    puts $timing "setup_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -max]]"
    puts $timing "setup_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -max]]"
    puts $timing "hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
    puts $timing "hold_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -min]]"
}

# CLOCK LATENCIES
# A macro that misses the set advance by more than the tolerance at the slow corner stops the stage.
set misses {}
foreach corner {slow fast} {
    lassign [register_latencies $corner] mean least greatest
    puts $timing "register_latency_mean_$corner [format %.3f $mean]"
    puts $timing "register_latency_min_$corner [format %.3f $least]"
    puts $timing "register_latency_max_$corner [format %.3f $greatest]"
    puts $timing "register_skew_$corner [format %.3f [expr {$greatest - $least}]]"
    foreach iterm $pins {
        set measured [latency [get_pins [pin_name $iterm]] $corner]
        puts $timing "macro_latency_$corner [pin_name $iterm] [format %.3f $measured] advance [format %.3f [expr {$mean - $measured}]]"
        if {$corner eq "slow" && abs($mean - $measured - $macro_clock_advance) > $macro_clock_tolerance} {
            lappend misses "[pin_name $iterm] leads by [format %.3f [expr {$mean - $measured}]] ns"
        }
    }
}
set ring [mean_clock_arrival clk_ring slow]
puts $timing "ring_latency_mean_slow [format %.3f $ring]"
close $timing
puts [read [open $build/cts/timing.txt]]
report_clock_skew > $build/cts/skew.txt
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $build/cts/paths_slow.txt
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack > $build/cts/paths_fast_hold.txt
if {[llength $misses]} {
    utl::error FLW 72 "macro clocks miss the advance of $macro_clock_advance ns by more than $macro_clock_tolerance ns:\n  [join $misses "\n  "]"
}
lap "timing report"
