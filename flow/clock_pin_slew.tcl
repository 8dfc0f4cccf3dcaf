# Register clock pins over a slew bound at the typical corner, for the electrical touch-up (flow/size.tcl).
# Sign-off holds every register clock pin to 150 ps at typical, a corner that the flow's stages do not load, so this
# runs in a session of its own with only the typical Liberty, on the nominal extraction that the touch-up reads.
# Arguments (environment): JD_SLEW_DB, the database; JD_SLEW_SPEF, its extraction at nominal capacitance;
# JD_SLEW_LIMIT, the bound in ns; JD_SLEW_OUT, the file that receives one line "pin slew_ns" for each pin over it.
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
foreach lib $typical_libs { read_liberty $lib }
foreach name {JD_SLEW_DB JD_SLEW_SPEF JD_SLEW_LIMIT JD_SLEW_OUT} {
    if {![info exists ::env($name)]} { utl::error FLW 92 "clock_pin_slew.tcl needs $name" }
}
read_db $::env(JD_SLEW_DB)
set ::clock_tree_built 1
set ::jd_test_pins_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $::env(JD_SLEW_SPEF)
set limit $::env(JD_SLEW_LIMIT)
set pins [all_registers -edge_triggered -clock_pins]
if {![llength $pins]} { utl::error FLW 93 "no register clock pins found" }
set over {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} { utl::error FLW 94 "no slew at [get_full_name $pin]" }
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}
set file [open $::env(JD_SLEW_OUT) w]
foreach entry [lsort -real -decreasing -index 1 $over] { puts $file [join $entry] }
close $file
puts "clock pin slew: [llength $pins] register clock pins at typical, [llength $over] over $limit ns"
