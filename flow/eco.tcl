source [file join [file dirname [info script]] setup.tcl]
read_db $build/route/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
file mkdir $build/eco

proc lap {step} {
    puts "$step: [expr {[clock seconds] - $::started}] s"
    set ::started [clock seconds]
}
set started [clock seconds]

proc report_timing_figures {path corners} {
    set report [open $path w]
    foreach corner $corners {
        puts $report "setup_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -max]]"
        puts $report "setup_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -max]]"
        puts $report "hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
        puts $report "hold_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -min]]"
    }
    puts $report "max_slew_violations [sta::max_slew_violation_count]"
    puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
    close $report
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

# ROUTED TIMING
# The flow's own extraction, read for each corner with sign-off's capacitance factor.
extract_apart $build/route/final.odb $build/eco/before.spef
read_corner_spefs $build/eco/before.spef
report_timing_figures $build/eco/timing_before.txt {slow fast}
lap "extraction"

# REPAIR
# Slew and capacitance, then setup and hold, on the extracted wires; new and changed nets are estimated.
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental
repair_design
# remove_buffers crashes once the global router holds the nets (run s08b), so chained rebuffers stay.
repair_timing -setup -repair_tns 100 -max_passes $eco_setup_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
lap "repair"

# REROUTE
# The wires of each net with an added, removed, resized or moved cell on it are taken out and the net is routed again.
lassign [snapshot] cells_after nets_after
set touched {}
dict for {name now} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins} { dict set touched $name 1 }
}
set added [llength [lmap name [dict keys $cells_after] { expr {[dict exists $cells_before $name] ? [continue] : $name} }]]
set removed [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set figures [open $build/eco/eco.txt w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "nets_rerouted $rerouted"
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt
set route_args [list -output_drc $build/eco/drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
lap "reroute"

# Rerouted nets can need a diode again.
for {set round 0} {[check_antennas -report_file $build/eco/antennas.txt] && $round < $antenna_route_rounds} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    check_placement
    detailed_route {*}$route_args
    lap "antenna round [expr {$round + 1}]"
}
puts $figures "antenna_violating_nets [check_antennas -report_file $build/eco/antennas.txt]"
filler_placement $fill_cells
check_placement
if {![file exists $build/eco/drc.rpt]} { utl::error FLW 80 "the detailed router wrote no DRC report" }
puts $figures "router_drc [regexp -all -line {^\s*violation type:} [read [open $build/eco/drc.rpt]]]"
close $figures
puts [read [open $build/eco/eco.txt]]

# SUPPLIES
global_connect
foreach net [dict keys $supply_pins] {
    if {![check_power_grid -net $net]} { utl::error FLW 81 "the $net grid leaves instances unconnected" }
}
write_db $build/eco/final.odb
lap "write"

# ROUTED TIMING AFTER THE ECO
extract_apart $build/eco/final.odb $build/eco/$top.spef
read_corner_spefs $build/eco/$top.spef
report_timing_figures $build/eco/timing.txt {slow fast}
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $build/eco/paths_slow.txt
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack > $build/eco/paths_fast_hold.txt
lap "extraction and timing"
