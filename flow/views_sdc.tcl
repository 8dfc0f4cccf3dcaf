source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set corner [expr {[info exists ::env(JD_VIEW_CORNER)] ? $::env(JD_VIEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(JD_VIEW_MODE)] ? $::env(JD_VIEW_MODE) : "func"}]
set sdc [dict get [list func $sdc_func shift $root/flow/jd_shift.sdc] $mode]
set spef $build/views/${top}_$corner.spef
set output $build/views/${top}_${mode}_$corner.sdc
if {![file exists $spef]} { utl::error FLW 94 "$spef is missing: flow/views.tcl writes it first" }

# LIBRARIES
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib $libs { read_liberty $lib }
read_db $build/patch/final.odb

# CONSTRAINTS
# The extraction is read before the constraints, so that at_mean_arrival picks its register on the extracted tree as
# sign-off does. It is read again after them, because OpenSTA times a port load set after an extraction wrongly until
# the extraction is read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# MEAN ARRIVALS
# Early and late arrival in ns of the clock's rising edge at a register clock pin. OpenSTA counts a -min port delay
# with a reference pin from the early one, and a -max delay from the late one.
proc edge_arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge [[sta::find_clock $clock] time rise]
    set arrivals {}
    foreach side {min max} {
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp " $clock \\^ \\(clock prop\\)" [$path tag]]} { lappend times [expr {[$path arrival] - $edge}] }
        }
        $paths finish
        if {![llength $times]} { utl::error FLW 95 "$clock has no propagated rising edge at [sta::get_full_name $pin]" }
        lappend arrivals [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
    }
    return $arrivals
}

set references {}
proc mean_reference {clock} {
    global references
    if {![dict exists $references $clock]} {
        set words [at_mean_arrival $clock]
        if {![dict exists $words -reference_pin]} { utl::error FLW 96 "at_mean_arrival found no built tree on $clock" }
        set pin [dict get $words -reference_pin]
        dict set references $clock [list [sta::get_full_name $pin] {*}[edge_arrivals $pin $clock]]
    }
    return [list -clock $clock -reference_pin @mean_$clock]
}

# RECORDING
# The mode's SDC is run a second time in an interpreter that holds no flow variable and no SDC command. Each SDC
# command is recorded with its source line and its arguments as evaluated, and an object query returns its own text.
set recorder [interp create]
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers}
set records {}
set tokens {}

proc word {value} {
    if {[dict exists $::tokens $value] || [regexp {^[-\w.]+$} $value]} { return $value }
    set text [join $value]
    if {[regexp {[{}\\\"$;]} $text]} { utl::error FLW 97 "can't write the argument '$value' as plain SDC" }
    return "{$text}"
}

proc command {line file name args} {
    global records tokens queries
    if {$file ne [file normalize $::sdc]} { utl::error FLW 98 "$name comes from $file, not from the mode's SDC" }
    if {$name in $queries} {
        set token "\[[join [list $name {*}[lmap value $args { word $value }]]]\]"
        dict set tokens $token 1
        return $token
    }
    lappend records [list $line $name $args]
    return ""
}

$recorder alias command command
$recorder alias at_mean_arrival mean_reference
$recorder eval {
    rename source read_constraints
    proc unknown {args} {
        set frame [info frame -1]
        command [dict get $frame line] [file normalize [dict get $frame file]] {*}$args
    }
    # The sign-off command's SDC script only defines at_mean_arrival, which the recorder answers itself.
    proc source {file} {
        if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} { error "$file is sourced, which the hand-off SDC can't hold" }
    }
}
$recorder eval [list read_constraints $sdc]
interp delete $recorder

# RESOLVED BUDGETS
# A port delay against the mean register becomes a delay against the clock's edge at its port: the reference
# register's arrival is added to an input delay and taken from an output delay.
proc resolve {name words} {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { return $words }
    if {$name ni {set_input_delay set_output_delay}} { utl::error FLW 99 "$name has a reference pin" }
    set clock [string range [lindex $words $at+1] [string length @mean_] end]
    lassign [dict get $::references $clock] pin early late
    set words [lreplace $words $at $at+1]
    set late_side [expr {"-max" in $words}]
    if {$late_side == ("-min" in $words)} { utl::error FLW 100 "$name against the mean arrival needs -max or -min alone" }
    set arrival [expr {$late_side ? $late : $early}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set value [lindex $words $index]
        if {$value eq "-clock"} { incr index ; continue }
        if {[string is double -strict $value]} break
    }
    if {$index == [llength $words]} { utl::error FLW 102 "$name against the mean arrival has no delay" }
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    return [lreplace $words $index $index [format %.3f [expr {$value + $sign * $arrival}]]]
}

# STATEMENTS
# Top-level statements of the SDC, each with its first and last line and the comment and blank lines above it
set file [open $sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file
set statements {}
set above {}
set text ""
for {set number 1} {$number <= [llength $lines]} {incr number} {
    set line [lindex $lines $number-1]
    if {$text eq ""} {
        if {[string trim $line] eq ""} { lappend above "" ; continue }
        if {[string match #* [string trim $line]]} { lappend above [string trim $line] ; continue }
        set first $number
    }
    append text $line \n
    if {[info complete $text]} {
        lappend statements [list $first $number $above]
        set above {}
        set text ""
    }
}

proc comments_above {number} {
    set found {}
    for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
        set line [string trim [lindex $::lines $index]]
        if {![string match #* $line]} break
        set found [linsert $found 0 $line]
    }
    return $found
}

# WRITING
set library [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail [lindex $libs 0]] {\1}]
set database [string map [list $root/ ""] $build/patch/final.odb]
set body [list "# Generated by flow/views_sdc.tcl from flow/[file tail $sdc]. Edit that file and run make views, not this one." \
    "# $top, revision $variant, [dict get {func functional shift {scan shift}} $mode] mode, $corner corner ($library, wire capacitance x[dict get $corner_cap_scale $corner])." \
    "# Port budgets count from the mean clock arrival of $database with its extraction at this corner." \
    "# They are written here from each clock's edge at its port, through the register nearest the mean:"]
dict for {clock reference} $references {
    lassign $reference pin early late
    lappend body [format "#   %s at %s, %.3f ns early and %.3f ns late" $clock $pin $early $late]
}
lappend body ""

# The clocks are propagated right after the last of them is created.
set last_clock [lindex [lsearch -all -index 1 $records create_clock] end]
if {$last_clock eq ""} { utl::error FLW 101 "$sdc creates no clock" }
set pending {}
foreach statement $statements {
    lassign $statement first last above
    lappend pending {*}$above
    set inside {}
    for {set index 0} {$index < [llength $records]} {incr index} {
        set number [lindex $records $index 0]
        if {$number >= $first && $number <= $last} { lappend inside $index }
    }
    if {![llength $inside]} continue
    foreach line $pending {
        if {$line ne "" || [lindex $body end] ne ""} { lappend body $line }
    }
    set pending {}
    foreach index $inside {
        lassign [lindex $records $index] number name words
        if {$number > $first} { lappend body {*}[comments_above $number] }
        lappend body [join [list $name {*}[lmap value [resolve $name $words] { word $value }]]]
        if {$index == $last_clock} {
            lappend body "# The budgets below hold the block's own clock tree at this corner, so the clocks are propagated." \
                "set_propagated_clock \[all_clocks\]"
        }
    }
}

set file [open $output w]
puts $file [join $body \n]
close $file
puts "views: $output, [llength $records] constraints"
