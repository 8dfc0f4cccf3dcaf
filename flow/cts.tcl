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

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# CLOCK PORT BUFFER
# The port's driving cell is weak, and the tree builder puts its root buffer in the middle of the sinks, about 800 um
# from the west edge (0.46 ns of wire at the slow corner in run s08b). A strong buffer by the port drives that wire.
set port_box [[lindex [[$block findBTerm clk_jd] getBPins] 0] getBBox]
set port_net [[$block findBTerm clk_jd] getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clk_jd_port_buffer]
place_at $port_buffer [[$block getCoreArea] xMin] [$port_box yCenter]
set root_net [odb::dbNet_create $block clk_jd_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[output_of $port_buffer] connect $root_net

# CLOCK GATES
# The array gate clocks 3,200 registers along the north band from one point, with seven to eight tree levels below
# it in run s08b. It is copied once for each of array_gate_regions columns of equal register count, every copy on the
# gate's own enable and test enable, and each copy takes the registers of its column. Every gate then stands in the
# middle of its registers' bounding box, where the tree builder puts the subtree's root buffer, because the gate cell
# is too weak for a long wire (0.46 ns over 220 um in front of the demapper's subtree).
proc clock_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
set array_gate [$block findInst u_array_clock_gate.u_cell]
set loads [lsort -integer -index 1 [lmap iterm [clock_loads [[$array_gate findITerm GCLK] getNet]] {
    list $iterm [lindex [$iterm getAvgXY] 1]
}]]
set share [expr {int(ceil([llength $loads] / double($array_gate_regions)))}]
for {set region 1} {$region < $array_gate_regions} {incr region} {
    set copy [odb::dbInst_create $block [$array_gate getMaster] u_array_clock_gate.u_cell_$region]
    foreach pin {GATE SCE CLK} { [$copy findITerm $pin] connect [[$array_gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block array_clk_$region]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load [lrange $loads [expr {$region * $share}] [expr {($region + 1) * $share - 1}]] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
}
proc centre {iterms} {
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set sinks [clock_loads [[$inst findITerm GCLK] getNet]]
    lassign [centre $sinks] x y
    place_at $inst $x $y
    puts [format "clock gates: %s with %d registers at (%.0f, %.0f)" [$inst getName] [llength $sinks] \
        [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

# FREE REGISTER REGIONS
# The free registers spread over the whole core, and their single tree was the deepest branch (eight levels in run
# s08b), so every gated branch was delayed to match it. They are split by halving at the median along the longer side
# into free_clock_regions groups, each below a buffer of its own, which the tree builder treats like a clock gate.
proc halve {items count} {
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set middle [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$middle - 1}]] [expr {$count / 2}]] [halve [lrange $sorted $middle end] [expr {$count / 2}]]
}
set free {}
foreach iterm [clock_loads $root_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$iterm getInst] eq $port_buffer || [string match sg13g2_*lgcp* [$master getName]]} continue
    lappend free [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
}
set region 0
foreach group [halve $free $free_clock_regions] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] clk_jd_region_$region]
    set net [odb::dbNet_create $block clk_jd_region_${region}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [output_of $buffer] connect $net
    foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
    }
    lassign [centre [lmap item $group { lindex $item 0 }]] x y
    place_at $buffer $x $y
    puts [format "clock regions: clk_jd_region_%d with %d registers at (%.0f, %.0f)" $region [llength $group] \
        [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    incr region
}
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins move to a net of their own below one buffer by the clock port, so that the tree builder gives
# them a small tree apart from the registers.
set pins [lmap iterm [$root_net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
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
# limit. Each macro gets a buffer of its own in front of its clock pins, outside the halo. The macros are taken in
# the order of their names: sorted as object handles, whose text is a memory address, the buffers were created in
# a different order from one run to the next, and the routing of two runs from equal inputs diverged.
foreach inst [lmap name [lsort -unique [lmap iterm $pins { [$iterm getInst] getName }]] { $block findInst $name }] {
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

# CLOCK BALANCE
# The tree builder pads the branch roots (clock gates and region buffers) with delay buffers, which overshot by up to
# 0.3 ns, so they are taken out again. Buffers in series then go in front of each branch root whose registers arrive
# early on the mean, against the latest branch, and between each leaf net and its registers where they are still
# early against it. The delay of one such buffer is measured after the first round.
proc input_of {inst} {
    lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
}

set removed 0
foreach name [lmap inst [$block getInsts] { expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]} }] {
    set inst [$block findInst $name]
    set from [[input_of $inst] getNet]
    set to [[output_of $inst] getNet]
    foreach iterm [clock_loads $to] {
        $iterm disconnect
        $iterm connect $from
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $to
    incr removed
}
puts "clock balance: $removed delay buffers of the tree builder removed"
estimate_parasitics -placement

proc insert_delay {iterm count name} {
    global block
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] ${name}_$index]
        place_at $buffer $x $y
        set net [odb::dbNet_create $block ${name}_${index}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [output_of $buffer] connect $net
        $iterm disconnect
        $iterm connect $net
    }
}

# Takes out up to count buffers of this balance directly in front of a pin, and returns how many went.
proc remove_delay {iterm count} {
    set done 0
    while {$done < $count} {
        set net [$iterm getNet]
        set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
        if {$driver eq {} || ![string match clock_balance_* [[$driver getInst] getName]]} break
        set inst [$driver getInst]
        $iterm disconnect
        $iterm connect [[input_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr done
    }
    return $done
}

# Register clock pins below a net, through buffers and clock gates.
proc registers_below {net} {
    set found {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match sg13g2_*lgcp* [$master getName]]} {
            lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[is_buffer $inst] && [[output_of $inst] getNet] ne "NULL"} {
            lappend found {*}[registers_below [[output_of $inst] getNet]]
        } elseif {![is_buffer $inst]} {
            lappend found $iterm
        }
    }
    return $found
}

proc mean_latency {iterms} {
    set times [lmap iterm $iterms { latency [get_pins [pin_name $iterm]] slow }]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

set branch_roots {}
foreach inst [$block getInsts] {
    if {[string match clk_jd_region_* [$inst getName]]} {
        lappend branch_roots [$inst findITerm A] [registers_below [[output_of $inst] getNet]]
    } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend branch_roots [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]
    }
}
set means [dict map {iterm registers} $branch_roots { mean_latency $registers }]
set target [tcl::mathfunc::max {*}[dict values $means]]
set step $clock_delay_step
set index 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set changed 0
    set before {}
    dict for {iterm mean} $means {
        set count [expr {round(($target - $mean) / $step)}]
        if {$count > 0} {
            dict set before $iterm [list $mean $count]
            insert_delay $iterm $count clock_balance_[incr index]
            incr changed $count
        } elseif {$count < 0} {
            set count [remove_delay $iterm [expr {-$count}]]
            if {$count} { dict set before $iterm [list $mean [expr {-$count}]] }
            incr changed $count
        }
    }
    puts [format "clock balance: branch round %d, target %.3f ns, %d buffers moved at %.3f ns each" $round $target $changed $step]
    if {!$changed} break
    estimate_parasitics -placement
    set means [dict map {iterm registers} $branch_roots { mean_latency $registers }]
    set gains [lmap {iterm entry} $before {
        lassign $entry mean count
        expr {([dict get $means $iterm] - $mean) / $count}
    }]
    set step [expr {max(0.02, [tcl::mathop::+ {*}$gains] / double([llength $gains]))}]
}

# Leaf nets, those that drive registers directly
set leaves {}
dict for {iterm registers} $branch_roots {
    foreach register $registers { dict lappend leaves [$register getNet] $register }
}
# Every leaf is measured before the first buffer goes in, since each change makes the next arrival a timing update.
# The buffers go between a leaf net and its registers: some leaf nets also feed further leaf buffers, which a buffer
# in front of their driver would make late.
set means [dict map {net registers} $leaves { mean_latency $registers }]
set inserted 0
dict for {net mean} $means {
    if {$target - $mean <= $clock_leaf_tolerance} continue
    set count [expr {max(1, round(($target - $mean) / $step))}]
    set registers [dict get $leaves $net]
    lassign [centre $registers] x y
    set feed $net
    for {set number 0} {$number < $count} {incr number} {
        set name clock_balance_[incr index]
        # A net with the name of a cell stops Yosys from reading the final netlist (run s10).
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
        place_at $buffer $x $y
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${name}_out]
        $feed setSigType CLOCK
        [output_of $buffer] connect $feed
    }
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $feed
    }
    incr inserted $count
}
puts [format "clock balance: leaves, target %.3f ns, %d buffers" $target $inserted]
detailed_placement
estimate_parasitics -placement
lap "clock balance"

# UNGATED TREE
# Nets from the clk_jd port through tree buffers, the macro tree left out, each with the slow arrival, place and load
# count of its driver. The port's own net comes first, since the macro tree needs an earlier feed than the port buffer.
set taps {}
set queue [list $port_net]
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
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} { append name _ }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
        $buffer setLocation $root_x [expr {$root_y + ($index + 1) * [ord::microns_to_dbu $row_height]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${name}_out]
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
    puts $timing "before_repair_setup_near_endpoints_$corner [near_endpoints $corner]"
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
    puts $timing "setup_near_endpoints_$corner [near_endpoints $corner]"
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
