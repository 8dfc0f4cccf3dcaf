source [file join [file dirname [info script]] .. flow config.tcl]

# CORNERS
# With both corners loaded, arrivals behind the clock gates mix the corners, so each corner is measured in a session
# of its own. Without CLOCK_CORNER the script runs itself once for each corner of the budget.
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed {}
    foreach corner [dict keys $clock_budget] {
        set ::env(CLOCK_CORNER) $corner
        if {[catch { exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr }]} { lappend failed $corner }
    }
    if {[llength $failed]} {
        puts "clock budget: FAIL at [join $failed {, }]"
        exit 1
    }
    puts "clock budget: PASS at [join [dict keys $clock_budget] {, }]"
    exit 0
}

set corner $::env(CLOCK_CORNER)
# ns after the insertion budget that a register delayed on purpose by the ECO may arrive, by corner
set useful_skew_allowance {slow 0.6 fast 0.3}
set problems {}
proc fail {message} {
    lappend ::problems $message
    puts "  FAIL $message"
}

if {![dict exists $clock_budget $corner]} { utl::error FLW 90 "the clock budget has no corner $corner" }
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { utl::error FLW 91 "ODB names no database" }
set_thread_count $threads
define_corners $corner
foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::jd_test_pins_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# PARASITICS
# Wire capacitance is scaled for the corner as sign-off extracts it, and cut resistance is the technology LEF's.
set scale [dict get $corner_cap_scale $corner]
source $rc_script
foreach {layer ohms} $via_resistance { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
set file [open $rc_script]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    if {[string match *-via* $arguments] || ![regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} continue
    $command {*}[regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $scale}]"]
}
close $file

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1 ; break }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set file [open $::env(SPEF)]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { utl::error FLW 92 "$::env(SPEF) has no line '*C_UNIT 1 PF'" }
    set scaled [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_budget_[pid]_$corner.spef]
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    read_spef $scaled
    file delete $scaled
    set parasitics "SPEF $::env(SPEF), capacitance x$scale"
} elseif {$routed} {
    utl::error FLW 93 "the database is routed: give its extraction in SPEF"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, capacitance x$scale"
}
sta::worst_slack -max
puts "clock budget: [file normalize $::env(ODB)], $corner corner only, parasitics $parasitics"

# ARRIVALS
# Rising-edge arrival of a clock pin in ns, midway between its early and late arrival.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} { lappend times [[$paths next] arrival] }
        $paths finish
    }
    if {![llength $times]} { return {} }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_clock_gate {master} {
    string match sg13g2_*lgcp* [$master getName]
}

# The cells from the clock port down to a clock pin, each as {instance gate-or-empty}, root first.
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq {}} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            set input [$inst findITerm CLK]
        } else {
            set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
            if {[llength $inputs] != 1} break
            set input [lindex $inputs 0]
        }
        set chain [linsert $chain 0 $inst]
        set net [$input getNet]
    }
    return $chain
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc figure {name value} {
    puts [format "  %-28s %8.3f" $name $value]
}

# CLOCKS
dict for {clock limits} [dict get $clock_budget $corner] {
    puts "\n$clock"
    if {[get_clocks -quiet $clock] eq ""} { fail "$clock: no such clock" ; continue }
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros $iterm [arrival $pin]
        } elseif {![is_clock_gate $master] && [$master getType] eq "CORE"} {
            lappend registers $iterm [arrival $pin]
        }
    }
    set missing [dict keys [dict filter $registers value {}]]
    if {[llength $missing]} { fail "$clock: [llength $missing] registers without a clock arrival, such as [pin_name [lindex $missing 0]]" }
    set registers [dict filter $registers script {iterm time} { expr {$time ne {}} }]
    if {![dict size $registers]} { fail "$clock: no register with a clock arrival" ; continue }

    # Registers that the ECO delays on purpose (useful skew, buffers named useful_skew_* in front of their clock pins)
    # are counted apart: the tree's insertion and skew leave them out, and each of them may arrive at most
    # useful_skew_allowance after the insertion budget.
    set delayed [dict filter $registers script {iterm time} {
        expr {[llength [lsearch -all -glob [lmap inst [clock_chain $iterm] { $inst getName }] useful_skew_*]] > 0}
    }]
    set registers [dict filter $registers script {iterm time} { expr {![dict exists $delayed $iterm]} }]
    if {[dict size $delayed]} {
        set latest [tcl::mathfunc::max {*}[dict values $delayed]]
        puts [format "  %d registers delayed on purpose by the ECO, latest arrival %.3f ns" [dict size $delayed] $latest]
        if {[dict exists $limits insertion]} {
            set allowed [expr {[dict get $limits insertion] + [dict get $useful_skew_allowance $corner]}]
            dict for {iterm time} $delayed {
                if {$time > $allowed} { fail [format "%s: %s delayed to %.3f ns, over %.3f" $clock [pin_name $iterm] $time $allowed] }
            }
        }
    }

    # Insertion and skew
    set times [dict values $registers]
    set least [tcl::mathfunc::min {*}$times]
    set greatest [tcl::mathfunc::max {*}$times]
    set register_mean [mean $times]
    puts "  [dict size $registers] edge-triggered registers, SRAM clock pins and clock gates left out"
    figure "insertion min" $least
    figure "insertion mean" $register_mean
    figure "insertion max" $greatest
    figure "register skew" [expr {$greatest - $least}]
    # The latest and earliest registers with the cell that drives their clock pin, for the diagnosis.
    set order [lsort -real -index 1 [lmap {iterm time} $registers { list $iterm $time }]]
    foreach {label entries} [list latest [lreverse [lrange $order end-9 end]] earliest [lrange $order 0 9]] {
        foreach entry $entries {
            lassign $entry iterm time
            set driver [lindex [lmap other [[$iterm getNet] getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
            set name [expr {$driver eq {} ? "-" : [[$driver getInst] getName]}]
            puts [format "  %-8s %7.3f  %s  from %s" $label $time [pin_name $iterm] $name]
        }
    }
    if {[dict exists $limits insertion] && $greatest > [dict get $limits insertion]} {
        fail [format "%s: insertion %.3f ns over %.3f" $clock $greatest [dict get $limits insertion]]
    }
    if {[dict exists $limits skew] && $greatest - $least > [dict get $limits skew]} {
        fail [format "%s: register skew %.3f ns over %.3f" $clock [expr {$greatest - $least}] [dict get $limits skew]]
    }

    # SRAM clock advance
    if {[dict exists $limits advance]} {
        lassign [dict get $limits advance] low high
        set missing [dict keys [dict filter $macros value {}]]
        if {[llength $missing]} { fail "$clock: [llength $missing] SRAM clock pins without a clock arrival" }
        set macros [dict filter $macros script {iterm time} { expr {$time ne {}} }]
        if {![dict size $macros]} {
            fail "$clock: no SRAM clock pin with a clock arrival"
        } else {
            set advances [lmap time [dict values $macros] { expr {$register_mean - $time} }]
            figure "SRAM advance of the mean" [expr {$register_mean - [mean [dict values $macros]]}]
            figure "SRAM advance least" [tcl::mathfunc::min {*}$advances]
            figure "SRAM advance greatest" [tcl::mathfunc::max {*}$advances]
            dict for {iterm time} $macros {
                set advance [expr {$register_mean - $time}]
                if {$advance < $low || $advance > $high} {
                    fail [format "%s: %s leads the registers by %.3f ns, outside %.3f to %.3f" $clock [pin_name $iterm] $advance $low $high]
                }
            }
        }
    }

    # Branches
    # A branch is the clock gate that a register hangs from (or none), and below it the first cell that the tree
    # builder did not add (a region buffer), else the second cell below the gate or the port, where its first split lies.
    set branches {}
    set largest 0
    set counted {}
    dict for {iterm time} $registers {
        set chain [clock_chain $iterm]
        set gate free
        set start 0
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set inst [lindex $chain $index]
            if {[is_clock_gate [$inst getMaster]]} { set gate [$inst getName] ; set start [expr {$index + 1}] }
        }
        set below [lindex $chain [expr {$start + 1}]]
        foreach inst [lrange $chain $start end] {
            if {![string match {clkbuf_*} [$inst getName]] && ![string match {delaybuf_*} [$inst getName]] \
                && ![string match {clock_balance_*} [$inst getName]] && ![string match {*_port_buffer} [$inst getName]]} {
                set below $inst
                break
            }
        }
        set branch [expr {$below eq {} ? "-" : [$below getName]}]
        lassign [$iterm getAvgXY] found x y
        dict lappend branches [list $gate $branch] [list $time [llength $chain] $x $y]
        set net [$iterm getNet]
        if {![dict exists $counted $net]} {
            dict set counted $net 1
            set loads [llength [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]]
            set largest [expr {max($largest, $loads)}]
        }
    }
    puts [format "  %-28s %4d" "largest register clock fanout" $largest]
    if {[dict exists $limits fanout] && $largest > [dict get $limits fanout]} {
        fail "$clock: a register clock net drives $largest pins, over [dict get $limits fanout]"
    }
    puts [format "  %-34s %-26s %5s %7s %7s %7s %5s" gate branch count min mean max cells]
    foreach key [lsort -index 0 [dict keys $branches]] {
        set entries [dict get $branches $key]
        set times [lmap entry $entries { lindex $entry 0 }]
        set depths [lmap entry $entries { lindex $entry 1 }]
        puts [format "  %-34s %-26s %5d %7.3f %7.3f %7.3f %2d-%-2d" {*}$key [llength $entries] [tcl::mathfunc::min {*}$times] \
            [mean $times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    }

    # Clock gates against their registers
    set gates {}
    dict for {key entries} $branches {
        lassign $key gate
        if {$gate ne "free"} { dict lappend gates $gate {*}$entries }
    }
    dict for {gate entries} $gates {
        set inst [$block findInst $gate]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set centre_x [mean [lmap entry $entries { lindex $entry 2 }]]
        set centre_y [mean [lmap entry $entries { lindex $entry 3 }]]
        set input [arrival [get_pins $gate/CLK]]
        puts [format "  %s: %d registers, clock in at %s ns, %.0f um from their centroid (%.0f, %.0f)" $gate [llength $entries] \
            [expr {$input eq {} ? "none" : [format %.3f $input]}] [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}] \
            [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    }
}

# VERDICT
if {[llength $problems]} {
    puts "\nclock budget at $corner: FAIL, [llength $problems] findings"
    exit 1
}
puts "\nclock budget at $corner: PASS"
