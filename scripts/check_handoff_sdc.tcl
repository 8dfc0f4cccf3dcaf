source [file join [file dirname [info script]] .. flow config.tcl]
set views [expr {[info exists ::env(JD_HANDOFF_VIEWS)] ? [file normalize $::env(JD_HANDOFF_VIEWS)] : "$build/views"}]
set modes [expr {[info exists ::env(JD_HANDOFF_MODES)] ? $::env(JD_HANDOFF_MODES) : {func shift}}]
set corners [expr {[info exists ::env(JD_HANDOFF_CORNERS)] ? $::env(JD_HANDOFF_CORNERS) : {slow typical fast}}]
set sources [list func $sdc_func shift $root/flow/jd_shift.sdc]
set tolerance 0.005                           ;# ns, largest difference of a group's worst slack
set groups {
    ce_in {input ce_*} ce_out {output ce_*} llr_in {input llr_*} llr_out {output llr_*}
    ring_in {input ring_*} ring_out {output ring_*} scan_in {input scan_in*} scan_out {output scan_out*}
}
# Groups that a mode cuts on purpose: they must have no path in either session.
set cut {func {scan_in scan_out} shift {}}

# SESSION
# One mode and corner, as the hand-off SDC alone gives it or as the flow loads its own constraints. Either way it
# prints a line for each group with its worst setup and hold slack in ns, or none.
if {[info exists ::env(JD_HANDOFF_SESSION)]} {
    set mode $::env(JD_HANDOFF_MODE)
    set corner $::env(JD_HANDOFF_CORNER)
    set spef $views/${top}_$corner.spef
    foreach lib [set ${corner}_libs] { read_liberty $lib }

    if {$::env(JD_HANDOFF_SESSION) eq "handoff"} {
        read_verilog $views/$top.v
        link_design $top
        read_sdc $views/${top}_${mode}_$corner.sdc
        read_spef $spef
    } else {
        # The extraction is read before the constraints, so that at_mean_arrival picks its register on the extracted
        # tree as in flow/views_sdc.tcl, and again after them for the port loads. Unlike the clock budget, the session
        # leaves jd_test_pins_free unset, so that the test pins are held as the delivered functional mode holds them.
        set_thread_count 1
        read_db $build/patch/final.odb
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc [dict get $sources $mode]
        set_propagated_clock [all_clocks]
        read_spef $spef
    }

    dict for {group selection} $groups {
        lassign $selection direction pattern
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} { error "no $direction port matches $pattern" }
        set figures {}
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
            }
            lappend figures [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts "GROUP $group $figures"
    }
    exit 0
}

# SESSIONS
# Every mode and corner runs in two fresh sessions, the reference in openroad on the database and the hand-off in
# OpenSTA on the delivered netlist, up to JD_THREADS of them at once.
set problems {}
proc fail {message} {
    lappend ::problems $message
    puts "  FAIL $message"
}

set queue {}
set queued {}
foreach mode $modes {
    foreach corner $corners {
        set missing {}
        foreach file [list $views/${top}_${mode}_$corner.sdc $views/${top}_$corner.spef $views/$top.v] {
            if {![file exists $file]} { lappend missing $file }
        }
        if {[llength $missing]} { fail "$mode $corner: missing [join $missing {, }]" ; continue }
        lappend queue [list $mode $corner reference openroad] [list $mode $corner handoff sta]
        lappend queued [list $mode $corner]
    }
}
foreach tool {openroad sta} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" ; set queue {} ; set queued {} }
}

set running 0
set results {}
proc start {} {
    global queue running
    while {$running < $::threads && [llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry mode corner session tool
        set ::env(JD_HANDOFF_SESSION) $session
        set ::env(JD_HANDOFF_MODE) $mode
        set ::env(JD_HANDOFF_CORNER) $corner
        set ::env(JD_HANDOFF_VIEWS) $::views
        set channel [open |[list $tool -no_init -exit [info script] 2>@1] r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list collect $channel [list $mode $corner $session]]
        incr running
    }
    if {!$running} { set ::done 1 }
}

proc collect {channel key} {
    global results running
    while {[gets $channel line] >= 0} {
        if {[regexp {^GROUP (\S+) (\S+) (\S+)$} $line -> group setup hold]} {
            dict set results $key $group [list $setup $hold]
        } elseif {[regexp {^Error|^\[ERROR} $line]} {
            puts "  [join $key /]: $line"
        }
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch { close $channel }]} { fail "[join $key /] session ended with an error" }
    incr running -1
    start
}

set started [clock seconds]
start
if {$running} { vwait done }

# COMPARISON
puts [format "\n%-6s %-8s %-9s %9s %9s %9s %9s %7s" mode corner group "setup ref" "setup sdc" "hold ref" "hold sdc" diff]
set largest 0.0
foreach mode $modes {
    foreach corner $corners {
        if {[lsearch -exact $queued [list $mode $corner]] < 0} continue
        foreach session {reference handoff} {
            if {![dict exists $results [list $mode $corner $session]]} { dict set results [list $mode $corner $session] {} }
        }
        set reference [dict get $results [list $mode $corner reference]]
        set handoff [dict get $results [list $mode $corner handoff]]
        foreach group [dict keys $groups] {
            if {![dict exists $reference $group] || ![dict exists $handoff $group]} {
                fail "$mode $corner $group: no figures"
                continue
            }
            set pairs [lmap ours [dict get $reference $group] theirs [dict get $handoff $group] { list $ours $theirs }]
            set difference 0.0
            set paths 0
            foreach pair $pairs {
                lassign $pair ours theirs
                if {$ours ne "none" && $theirs ne "none"} {
                    set difference [expr {max($difference, abs($ours - $theirs))}]
                    incr paths
                } elseif {$ours ne $theirs} {
                    fail "$mode $corner $group: paths in one session only (reference $ours, hand-off $theirs)"
                }
            }
            set cut_here [expr {$group in [dict get $cut $mode]}]
            if {$cut_here && $paths} { fail "$mode $corner $group: has paths, but the mode cuts it" }
            if {!$cut_here && $paths < 2} { fail "$mode $corner $group: no setup or no hold path" }
            if {$difference > $tolerance} { fail [format "%s %s %s: slack differs by %.4f ns" $mode $corner $group $difference] }
            set largest [expr {max($largest, $difference)}]
            lassign $pairs setup hold
            set figures [lmap value [concat $setup $hold] { if {$value eq "none"} { set value } else { format %.4f $value } }]
            puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %7.4f" $mode $corner $group {*}$figures $difference]
        }
    }
}

# VERDICT
set elapsed [expr {[clock seconds] - $started}]
if {[llength $problems]} {
    puts "\nhand-off SDC: FAIL, [llength $problems] findings ($elapsed s)"
    foreach problem $problems { puts "  $problem" }
    exit 1
}
puts [format "\nhand-off SDC: PASS, %d files, largest difference %.4f ns, tolerance %.3f ns (%d s)" \
    [expr {[llength $modes] * [llength $corners]}] $largest $tolerance $elapsed]
exit 0
