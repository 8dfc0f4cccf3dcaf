source [file join [file dirname [info script]] setup.tcl]
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $routing_layers
file mkdir $build/route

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
        puts $report "setup_near_endpoints_$corner [near_endpoints $corner]"
        puts $report "hold_worst_slack_$corner [format %.3f [sta::worst_slack -corner $corner -min]]"
        puts $report "hold_tns_$corner [format %.3f [sta::total_negative_slack -corner $corner -min]]"
    }
    close $report
    puts [read [open $path]]
}

# MACRO ANTENNAS
# The sign-off command does not judge antennas on nets that end at an SRAM, and the kit's deck passes a gate whose
# driver joins only on a higher metal. Each gate pin of a long SRAM net therefore gets a diode of its own beside it:
# the SRAM inputs and every cell input on an SRAM output net, where the net spans at least macro_antenna_span. Clock
# nets and nets from tie cells are short and left out. The strict deck (make sram-antennas) checks the result.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {![llength $xs]} { return 0 }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
        / double([$::block getDbUnitsPerMicron])}
}
set diode_master [[ord::get_db] findMaster $antenna_cell]
set protected {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {[net_span $net] < $macro_antenna_span} continue
        if {[$iterm isInputSignal]} {
            lappend protected $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} { lappend protected $sink }
            }
        }
    }
}
set index 0
set away [ord::microns_to_dbu [expr {$halo + $row_height}]]
foreach iterm $protected {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[[$iterm getInst] getBBox] ll] x y }
    # A macro pin's diode starts outside the halo, off the edge that the pin lies on.
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [[$iterm getInst] getBBox]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $away : [$box yMax] + $away}]
    }
    set diode [odb::dbInst_create $block $diode_master macro_antenna_[incr index]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict set wanted $diode [list $x $y]
}
# A full channel between two macros can push a diode far along it, where it only lengthens the net: such diodes go.
detailed_placement -max_displacement $macro_antenna_displacement
set dropped 0
dict for {diode place} $wanted {
    lassign [$diode getLocation] x y
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) > [ord::microns_to_dbu $macro_antenna_reach]} {
        odb::dbInst_destroy $diode
        incr dropped
    }
}
check_placement
global_connect
puts "macro antennas: [expr {[dict size $wanted] - $dropped}] diodes, $dropped left out that legalisation moved over $macro_antenna_reach um"
lap "macro antennas"

# GLOBAL ROUTE
# The tracks are the floorplan's, on the cells' grid. Without -allow_congestion any overflow stops the stage.
foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
pin_access
lap "pin access"
proc route_globally {report} {
    utl::teeStringBegin
    global_route -verbose -congestion_report_file $report
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
        utl::error FLW 50 "the global router printed no congestion report"
    }
    if {$overflow > 0} { utl::error FLW 51 "global route left $overflow overflow" }
    return $overflow
}
set figures [open $build/route/route.txt w]
puts $figures "overflow_first [route_globally $build/route/congestion_first.rpt]"
lap "global route"

# REPAIR AT GLOBAL ROUTE
# Routed wires are longer than placement guessed, which broke slew and capacitance limits at the SRAM data pins, and
# the vias add resistance that placement does not see. Slew, capacitance, setup and hold are repaired on the global
# routes, and the moved or added cells are routed again after each step. The incremental router may leave local
# overflow where repair crowded a channel (GRT-0232 stopped run s07), so after the repairs every net is routed
# globally once more, and that route must be free of overflow.
estimate_parasitics -global_routing
report_timing_figures $build/route/timing_global_before.txt {slow fast}
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/route/congestion_repair_design.rpt
lap "repair_design at global route"
estimate_parasitics -global_routing
# Chained rebuffers are not removed here: remove_buffers after global routing stopped the run with a crash in
# GlobalRouter::removeNet (run s08b).
repair_timing -setup -repair_tns 100 -max_passes $route_setup_repair_passes
# Hold is not repaired here. The global-route estimate of the clock wires put the registers' mean arrival 0.45 ns
# later at slow than the routed extraction did, and spread them unevenly: in run s20 it gave hold -0.999 ns at fast
# where the tree stage had ended at +0.050 ns and the extraction later gave +0.019 ns, and the repair that it drove
# put three delay cells (1.85 ns at slow) on an input path that needed none. The ECO repairs hold on the extraction.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/route/congestion_repair_timing.rpt
lap "repair_timing at global route"
puts $figures "overflow [route_globally $build/route/congestion.rpt]"
estimate_parasitics -global_routing
report_timing_figures $build/route/timing_global.txt {slow fast}
write_db $build/route/global.odb
lap "global route after repair"

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement
set diodes [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $antenna_cell]]
puts $figures "antenna_diodes_global $diodes"
lap "antenna repair"

# FILL
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
check_placement
lap "fill"

# DETAILED ROUTE
# Diodes that the detailed route still needs go in with the ECO's first round of repairs, so that one detailed route
# serves both (each route after the first reran the router's first passes, about 17 minutes in run s08b).
set route_args [list -output_drc $build/route/drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
lap "detailed route"

set antenna_nets [check_antennas -report_file $build/route/antennas.txt]
set diodes [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $antenna_cell]]
puts $figures "antenna_diodes $diodes"
puts $figures "antenna_violating_nets $antenna_nets"

# The router's last pass leaves its markers in the report, one 'violation type' line each.
if {![file exists $build/route/drc.rpt]} { utl::error FLW 52 "the detailed router wrote no DRC report" }
set markers [regexp -all -line {^\s*violation type:} [read [open $build/route/drc.rpt]]]
puts $figures "router_drc $markers"
close $figures
puts [read [open $build/route/route.txt]]

# SUPPLIES
global_connect
foreach net [dict keys $supply_pins] {
    if {![check_power_grid -net $net]} { utl::error FLW 53 "the $net grid leaves instances unconnected" }
}
write_db $build/route/final.odb
lap "write"

# ROUTED TIMING
# Extraction drops the router's patches from the database, so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route/$top.spef
read_corner_spefs $build/route/$top.spef
report_timing_figures $build/route/timing.txt {slow fast}
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $build/route/paths_slow.txt
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack > $build/route/paths_fast_hold.txt
lap "extraction and timing"
