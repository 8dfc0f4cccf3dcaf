source [file join [file dirname [info script]] setup.tcl]
read_db $build/pdn/$top.odb
check_macros place
read_constraints
set block [ord::get_db_block]
file mkdir $build/place
set_routing_layers -signal $routing_layers -clock $routing_layers

proc lap {step} {
    puts "$step: [expr {[clock seconds] - $::started}] s"
    set ::started [clock seconds]
}
set started [clock seconds]

# GLOBAL PLACEMENT
# Each timing reweight runs a virtual repair_design over the whole netlist, about three minutes apiece at full size.
if {$place_timing_driven} {
    global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_reweights -density $place_density
} else {
    global_placement -density $place_density
}
write_db $build/place/global.odb
lap "global placement"

# SCAN CHAINS
# Chains are stitched by location, one clock to a chain, in the order of the flow's settings (chain 7 on clk_ring).
# The first stage of a synchroniser may feed only its second stage, so the two always enter a chain together,
# first stage ahead, and no chain ends on a first stage.
set domain {}
foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} { dict set domain [$inst getName] $clock }
    }
}

set follower {}
set first_stages {}
dict for {name clock} $domain {
    if {![string match $sync_first_stage $name]} continue
    set loads [lmap iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    if {[llength $loads] != 1 || [lookup $domain [lindex $loads 0] {}] ne $clock} {
        utl::error FLW 40 "synchroniser first stage $name must feed only its second stage"
    }
    dict set follower $name [lindex $loads 0]
    lappend first_stages $name
}
set seconds [dict values $follower]

proc centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units of one register, or of a first stage with its second stage, in serpentine order over bands two rows high.
proc serpentine {units} {
    set band [expr {2 * $::row_height * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed [lmap unit $units {
        lassign [centre [lindex $unit 0]] x y
        set row [expr {int($y / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $unit
    }]
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }
}

set chains {}
dict for {clock count} $scan_chains {
    set units [lmap {name owner} $domain {
        expr {$owner ne $clock || $name in $seconds ? [continue] : [dict exists $follower $name] ? [list $name [dict get $follower $name]] : [list $name]}
    }]
    set total [llength [concat {*}$units]]
    set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
    set taken 0
    set strip {}
    set index 1
    foreach entry $by_x {
        lappend strip [lindex $entry 1]
        incr taken [llength [lindex $entry 1]]
        if {$taken >= $index * $total / double($count) && $index < $count} {
            lappend chains [concat {*}[serpentine $strip]]
            set strip {}
            incr index
        }
    }
    lappend chains [concat {*}[serpentine $strip]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/place/chains.txt w]
set index 0
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # The scan output was tied low in the RTL: its tie cell goes, and the port joins the chain's last register.
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
            odb::dbInst_destroy $tie
        }
    }
    $output connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    if {[lindex $chain end] in $first_stages} { utl::error FLW 41 "chain $index ends on a synchroniser's first stage" }
    puts $report "chain $index [dict get $domain [lindex $chain 0]] [llength $chain] [join $chain { }]"
    incr index
}
close $report
puts "scan: [llength $chains] chains of [join [lmap chain $chains { llength $chain }] {, }] registers"
check_constraints place
lap "scan stitching"

# REPAIR
# The slew margin serves timing, so CI, which does not judge slack here, repairs to the Liberty limits alone.
buffer_ports -inputs -outputs
estimate_parasitics -placement
if {$place_setup_repair} {
    repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
} else {
    repair_design
}
lap "repair_design"

# DETAILED PLACEMENT
# The legaliser takes a partial blockage as a hard one, so the corridor reserve and the pin channels' blockages are dropped
# once global placement has honoured them.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
lap "legalisation"

# SETUP REPAIR
# Sizing and buffering on the legal placement, then legalised again. CI leaves it out with the
# timing reweights, since it judges constraints and floorplan there and not slack.
if {$place_setup_repair} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_repair_margin -max_passes $place_repair_passes

    # Chained rebuffers are removed and their nets repaired again by sizing, pin swaps and cloning only.
    set chained [remove_rebuffer_chains]
    puts "setup repair: $chained chained rebuffers removed"
    if {$chained} {
        estimate_parasitics -placement
        repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
        repair_timing -setup -setup_margin $place_repair_margin -max_passes $place_repair_passes -skip_buffering
    }
    detailed_placement
    lap "setup repair"
}

optimize_mirroring
check_placement -verbose
global_connect
foreach net [dict keys $supply_pins] {
    if {![check_power_grid -net $net]} { utl::error FLW 42 "the $net grid leaves instances unconnected" }
}
write_stage place
lap "detailed placement"

# TIMING
estimate_parasitics -placement
set timing [open $build/place/timing.txt w]
foreach corner {slow fast} {
    puts $timing "setup_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -max]]"
    puts $timing "setup_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -max]]"
    puts $timing "setup_near_endpoints_$corner [near_endpoints $corner]"
    puts $timing "hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
}
close $timing
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $build/place/paths_slow.txt
lap "timing report"
