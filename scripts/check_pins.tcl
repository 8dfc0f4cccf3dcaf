source [file join [file dirname [info script]] .. flow config.tcl]
set database [expr {[info exists ::env(JD_CHECK_DB)] ? $::env(JD_CHECK_DB) : "$build/place/$top.odb"}]
set other [expr {[info exists ::env(JD_CHECK_OTHER)] ? $::env(JD_CHECK_OTHER) : ""}]
set failures 0

proc result {name ok text} {
    puts [format "%-10s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc stop {text} {
    puts "check_pins: FAIL, $text"
    exit 1
}

proc lines_of {path} {
    if {![file exists $path]} { stop "no file $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    split $text \n
}

# Lines of the section whose title matches, up to the next title of any level.
proc section {lines title} {
    set found {}
    set inside 0
    foreach line $lines next [lrange $lines 1 end] {
        if {[string trim $line] ne "" && [regexp {^([=\-~^"'`])\1{2,}\s*$} $next]} {
            set inside [regexp -nocase "^$title\\s*\$" [string trim $line]]
            continue
        }
        if {[regexp {^([=\-~^"'`])\1{2,}\s*$} $line]} continue
        if {$inside} { lappend found $line }
    }
    return $found
}

# PIN ORDER TABLE
# Each list starts with a line such as "South edge, west to east::" and holds one pin or a range name[a:b] a line.
set order {}
set direction {}
set edge {}
set unparsed {}
foreach line [section [lines_of $root/doc/interface.rst] {pin order}] {
    if {[regexp -nocase {^(south|west|north|east) edge, (west to east|east to west|south to north|north to south)::\s*$} $line -> side way]} {
        set edge [string tolower $side]
        dict set direction $edge [expr {[string tolower $way] in {"west to east" "south to north"} ? 1 : -1}]
        dict set order $edge {}
        continue
    }
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s} $line]} {
        set edge {}
        continue
    }
    if {$edge eq ""} continue
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s*$} $line -> name]} {
        dict lappend order $edge $name
    } elseif {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]\s*$} $line -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { dict lappend order $edge "$name\[$bit\]" }
    } else {
        lappend unparsed [string trim $line]
    }
}
if {[llength $unparsed]} { stop "unparsed lines in the Pin order section of the interface specification: [join $unparsed {, }]" }
if {![dict size $order]} { stop "no pin lists in the Pin order section of the interface specification" }
set listed [concat {*}[dict values $order]]
if {[llength $listed] != [llength [lsort -unique $listed]]} { stop "the pin order names a pin twice" }

# PIN LAYERS
# The layer of each edge comes from the table in the specification's Pins section, under Floorplan.
set rows {}
set row {}
set started 0
foreach line [section [lines_of $root/doc/plan.rst] {pins}] {
    if {[regexp {^\s+\* - ?(.*)$} $line -> item]} {
        if {[llength $row]} { lappend rows $row }
        set row [list [string trim $item]]
        set started 1
    } elseif {$started && [regexp {^\s+- ?(.*)$} $line -> item]} {
        lappend row [string trim $item]
    } elseif {$started && [regexp {^\s+(\S.*)$} $line -> more]} {
        lset row end "[lindex $row end] $more"
    } elseif {$started && [string trim $line] ne ""} {
        break
    }
}
if {[llength $row]} { lappend rows $row }
set header [lindex $rows 0]
set edge_column [lsearch $header edge]
set layer_column [lsearch $header layer]
if {$edge_column < 0 || $layer_column < 0} { stop "no edge and layer columns in the Pins table of the specification" }
set layers {}
foreach row [lrange $rows 1 end] { dict set layers [lindex $row $edge_column] [lindex $row $layer_column] }
foreach edge [dict keys $order] {
    if {![dict exists $layers $edge]} { stop "no layer for the $edge edge in the Pins table of the specification" }
}

# DATABASE
proc load {path} {
    if {![file exists $path]} { stop "no database $path" }
    if {[string match *.def $path]} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach lef $::macro_lefs { read_lef $lef }
        read_def $path
    } else {
        read_db $path
    }
    ord::get_db_block
}
set block [load $database]
set die [$block getDieArea]

# Edge, layer, position along the edge and shape of one pin, or a reason why it has none.
proc pin_place {bterm die} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} { return [list error "[llength $boxes] shapes"] }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[llength $edges] != 1} { return [list error "on [expr {[llength $edges] ? [join $edges /] : {no}}] edge"] }
    set edge [lindex $edges 0]
    set along [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    list $edge [[$box getTechLayer] getName] [expr {$along / 2}]
}

# EDGES, LAYERS AND ORDER
set faults {}
set reversed {}
set placed 0
dict for {edge names} $order {
    set previous {}
    set positions {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend faults "$name missing"
            continue
        }
        lassign [pin_place $bterm $die] side layer along
        if {$side eq "error"} {
            lappend faults "$name $layer"
            continue
        }
        incr placed
        if {$side ne $edge} { lappend faults "$name on the $side edge, not $edge" }
        if {$layer ne [dict get $layers $edge]} { lappend faults "$name on $layer, not [dict get $layers $edge]" }
        if {$previous ne "" && ($along - [lindex $previous 1]) * [dict get $direction $edge] <= 0} {
            lappend faults "$name not after [lindex $previous 0]"
        }
        set previous [list $name $along]
        dict set positions $name $along
    }

    # Bit 0 westmost on the south edge and southmost on the west edge, whatever the list says.
    dict for {name along} $positions {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} continue
        set next "$bus\[[expr {$bit + 1}]\]"
        if {[dict exists $positions $next] && [dict get $positions $next] <= $along} { lappend reversed $bus }
    }
}
set extra {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { lappend extra [$bterm getName] }
}
set counts [join [lmap {edge names} $order { string cat "[llength $names] $edge" }] {, }]
result pins [expr {[llength $faults] == 0}] \
    "[llength $listed] listed ($counts), $placed placed, [llength $faults] faults of edge, layer or order[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {, }]" : ""}]"
result bits [expr {[llength $reversed] == 0}] \
    "bit 0 westmost on the south edge and southmost on the west edge[expr {[llength $reversed] ? ": reversed in [join [lsort -unique $reversed] {, }]" : ""}]"
result extra [expr {[llength $extra] == 0}] \
    "[llength $extra] signal ports not in the pin order[expr {[llength $extra] ? ": [join [lrange $extra 0 5] {, }]" : ""}]"

# SAME PINS AS ANOTHER DATABASE
# Every pin of either database, supplies included, must have the same shapes on the same layers in both.
proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}
if {$other ne ""} {
    if {![file exists $other]} { stop "no database $other" }
    set ours [pin_shapes $block]
    set second_db [odb::dbDatabase_create]
    odb::read_db $second_db $other
    set theirs [pin_shapes [[$second_db getChip] getBlock]]
    set differences {}
    foreach name [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
        if {![dict exists $ours $name]} {
            lappend differences "$name only in $other"
        } elseif {![dict exists $theirs $name]} {
            lappend differences "$name only in $database"
        } elseif {[dict get $ours $name] ne [dict get $theirs $name]} {
            lappend differences "$name moved or reshaped"
        }
    }
    result same [expr {[llength $differences] == 0}] \
        "[dict size $ours] pins against [dict size $theirs] of $other[expr {[llength $differences] ? ": [join [lrange $differences 0 5] {, }]" : ", identical shapes and positions"}]"
}

puts "check_pins: [expr {$failures ? "FAIL" : "PASS"}], $failures failed, on $database"
exit [expr {$failures > 0}]
