source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set corner [expr {[info exists ::env(JD_VIEW_CORNER)] ? $::env(JD_VIEW_CORNER) : "slow"}]
file mkdir $build/views

# LIBRARIES
# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib $libs { read_liberty $lib }
read_db $build/patch/final.odb

# CONSTRAINTS
set ::clock_tree_built 1
# The model is for the chip's timing, which drives the ports with its own cells, so the
# block's assumed driver is taken out of every arc. write_timing_model counts a driving
# cell into each arc, and a later set_drive 0 leaves that cell in place (an input behind
# an sg13g2_buf_1 kept its 26 ps slew and 5.5 ps of delay at the slow corner after
# set_drive 0 in OpenSTA), so the SDC is read here with its set_driving_cell lines
# skipped and every input then driven ideally.
rename set_driving_cell jd_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename jd_views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
# The extraction is at nominal capacitance; the corner's copy carries sign-off's factor for it.
set file [open $build/patch/$top.spef]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_cap_scale $corner] PF" text]} {
    utl::error FLW 90 "$build/patch/$top.spef has no line '*C_UNIT 1 PF'"
}
set file [open $build/views/${top}_$corner.spef w]
puts -nonewline $file $text
close $file
read_spef $build/views/${top}_$corner.spef

# VIEWS
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
    write_verilog -remove_cells $fill_cells $build/views/$top.v
    file copy -force $build/final/$top.gds $build/views/$top.gds
}
puts "views: [lsort [glob -tails -directory $build/views *]]"
