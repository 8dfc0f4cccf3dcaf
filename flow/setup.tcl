source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# LIBRARIES
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# CONSTRAINTS
# A warning while the SDC is read (a name that matches nothing, an ignored option) stops the stage.
proc read_constraints {} {
    set ::jd_test_pins_free 1
    utl::teeStringBegin
    read_sdc $::sdc_func
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 1 "reading $::sdc_func gave [llength $warnings] warnings:\n[join $warnings \n]"
    }
    set_corner_rc
}

# PARASITICS
# Sign-off extracts the slow corner with maximum and the fast corner with minimum RC: its SPEFs scale capacitance by
# the factors of corner_cap_scale. The platform's RC script gives one value for all corners, so its lines are set
# again for each corner with the capacitance scaled. The script also gives the cuts a tenth of the technology LEF's
# resistance, which sign-off uses; the LEF's values are set back.
proc set_corner_rc {} {
    source $::rc_script
    foreach {layer ohms} $::via_resistance { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
    set lines [split [read [set file [open $::rc_script]]] \n]
    close $file
    foreach {corner scale} $::corner_cap_scale {
        if {[sta::find_scene $corner] eq "NULL"} continue
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            if {[string match *-via* $arguments]} continue
            if {![regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} {
                utl::error FLW 4 "no capacitance in the RC script's line: $line"
            }
            set arguments [regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $scale}]"]
            $command {*}$arguments -corner $corner
        }
        foreach {kind resistance capacitance} $::wire_rc_fit {
            set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
        }
    }
}

# The flow's own extraction at nominal capacitance, read for each loaded corner with sign-off's scaling, from copies
# whose capacitance unit carries the factor.
proc read_corner_spefs {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner scale} $::corner_cap_scale {
        if {[sta::find_scene $corner] eq "NULL"} continue
        set scaled [file rootname $spef]_$corner.spef
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" copy]} {
            utl::error FLW 5 "$spef has no line '*C_UNIT 1 PF'"
        }
        set file [open $scaled w]
        puts -nonewline $file $copy
        close $file
        read_spef -corner $corner $scaled
    }
}

# An unconstrained endpoint, an input or output without a delay, or an unclocked register stops the stage.
# The asynchronous inputs have a set_max_delay in place of an input delay, which check_setup reports as missing.
proc check_constraints {stage} {
    set findings {}
    foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $finding 1 end]
        if {[string match "*input*delay*" [lindex $finding 0]]} {
            set objects [lmap name $objects { expr {$name in $::bounded_inputs ? [continue] : $name} }]
        }
        if {[llength $objects]} { lappend findings "[lindex $finding 0]\n  [join $objects "\n  "]" }
    }
    if {[llength $findings]} {
        utl::error FLW 2 "check_setup at $stage:\n[join $findings \n]"
    }
    puts "check_setup at $stage: clean"
}

# A macro outside the core, off the manufacturing grid, overlapping another, unfixed, or turned from its role stops the stage.
proc check_macros {stage} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set role {}
        foreach {pattern spec} $::macro_roles { if {[string match $pattern $name]} { set role $spec } }
        if {$role eq {}} { lappend problems "$name has no role in the arrangement" ; continue }
        if {[$inst getOrient] ne [lindex $role 2]} { lappend problems "$name is [$inst getOrient], not [lindex $role 2]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus], not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $problems]} { utl::error FLW 3 "macros at $stage:\n  [join $problems "\n  "]" }
    puts "macros at $stage: [expr {[llength $boxes] / 2}] legal"
}

# Area of a union of rectangles {x0 y0 x1 y1}, by strips between their x edges.
proc union_area {boxes} {
    set edges [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -real -index 0 [lmap box $boxes {
            expr {[lindex $box 0] <= $left && [lindex $box 2] >= $right ? [list [lindex $box 1] [lindex $box 3]] : [continue]}
        }]]
        set covered 0.0
        set top -1e30
        foreach span $spans {
            lassign $span low high
            if {$high <= $top} continue
            set covered [expr {$covered + $high - max($low, $top)}]
            set top $high
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

proc lookup {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# PIN ORDER
# The interface specification's pin order section is read when it exists: a line that names an edge starts its
# list, and each indented line below holds one pin or a range name[a:b], which runs from a to b.
proc bits_of {port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp [string cat {^} $port {\[(\d+)\]$}] [$bterm getName] -> bit]} { lappend bits $bit }
    }
    if {[llength $bits]} { return [lmap bit [lsort -integer $bits] { string cat $port {[} $bit {]} }] }
    if {[[ord::get_db_block] findBTerm $port] ne "NULL"} { return [list $port] }
    utl::error FLW 20 "the pin order names $port, which is no port of $::top"
}

# The source of the order, and the pin names by edge.
proc pin_order {} {
    set pins {}
    set source "the default order of the flow's settings"
    if {[file exists $::pin_order_document]} {
        set edge {}
        set inside 0
        set lines [split [read [open $::pin_order_document]] \n]
        foreach line $lines next [lrange $lines 1 end] {
            if {[regexp {^[=\-~^"]{3,}$} $next] && [string trim $line] ne ""} { set inside [regexp -nocase {^pin order} $line] }
            if {!$inside} continue
            if {[regexp -nocase {^(south|west|north|east) edge} $line -> word]} { set edge [string tolower $word] }
            if {![regexp {^\s+([a-z_]+)(?:\[(\d+)(?::(\d+))?\])?\s*$} $line -> port first last]} continue
            if {$edge eq ""} { utl::error FLW 21 "the pin order names $port before an edge" }
            if {$first eq ""} {
                set names [bits_of $port]
            } else {
                if {$last eq ""} { set last $first }
                set step [expr {$last >= $first ? 1 : -1}]
                set names {}
                for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names [string cat $port {[} $bit {]}] }
            }
            foreach name $names {
                if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { utl::error FLW 20 "the pin order names $name, which is no port of $::top" }
                dict lappend pins $edge $name
            }
        }
        if {[dict size $pins]} { set source "the pin order of the interface specification" }
    }
    if {![dict size $pins]} {
        dict for {edge ports} $::pin_order_default {
            dict set pins $edge [concat {*}[lmap port $ports { bits_of $port }]]
        }
    }
    set all [concat {*}[dict values $pins]]
    if {[llength $all] != [llength [lsort -unique $all]]} { utl::error FLW 24 "the pin order names a pin twice" }
    list $source $pins
}

# NEAR ENDPOINTS
# Setup endpoints of a corner with less than $near_slack ns of slack, so that the next cone shows before it binds.
set near_slack 0.2
proc near_endpoints {corner} {
    llength [find_timing_paths -corner $corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::near_slack]
}

proc write_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::top.odb
}

# REBUFFER CHAINS
# repair_timing strings single-load rebuffers along some side paths (more than 30 in series were seen), which then cost
# more than they gain. Every rebuffer whose only load is another rebuffer is removed; the caller repairs the nets
# again without buffering. Returns the number removed.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
    # remove_buffers without names would strip every buffer, the clock tree too.
    if {[llength $chained]} { remove_buffers {*}$chained }
    llength $chained
}
