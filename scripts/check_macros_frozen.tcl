source [file join [file dirname [info script]] .. flow config.tcl]
set database [expr {[info exists ::env(JD_CHECK_DB)] ? $::env(JD_CHECK_DB) : "$build/patch/final.odb"}]
set other [expr {[info exists ::env(JD_CHECK_OTHER)] ? $::env(JD_CHECK_OTHER) : ""}]

proc stop {text} {
    puts "check_macros_frozen: FAIL, $text"
    exit 1
}

# Master, origin, orientation and placement status of every macro, by instance name.
proc macros_of {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $macros
}

if {$other eq ""} { stop "no reference database given (JD_CHECK_OTHER)" }
foreach path [list $database $other] {
    if {![file exists $path]} { stop "no database $path" }
}
read_db $database
set ours [macros_of [ord::get_db_block]]
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $other
set theirs [macros_of [[$reference_db getChip] getBlock]]
if {![dict size $theirs]} { stop "no macros in $other" }

# COMPARISON
set differences {}
foreach name [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
    if {![dict exists $ours $name]} {
        lappend differences "$name only in $other"
        continue
    }
    if {![dict exists $theirs $name]} {
        lappend differences "$name only in $database"
        continue
    }
    foreach field {master origin orientation status} mine [dict get $ours $name] reference [dict get $theirs $name] {
        if {$mine ne $reference} { lappend differences "$name $field $mine, not $reference" }
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name [lsort [dict keys $theirs]] {
    lassign [dict get $theirs $name] master origin orientation status
    set microns [lmap value $origin { format %.3f [expr {$value / double($dbu)}] }]
    puts [format "%-16s %-32s %10s %10s  %-3s %s" $name $master {*}$microns $orientation $status]
}
if {[llength $differences]} {
    puts "check_macros_frozen: FAIL, [llength $differences] differences from $other:\n  [join $differences "\n  "]"
    exit 1
}
puts "check_macros_frozen: PASS, [dict size $ours] macros of $database with the names, masters, origins, orientations and status of $other"
