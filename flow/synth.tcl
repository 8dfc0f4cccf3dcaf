yosys -import
package require json
source [file join [file dirname [info script]] config.tcl]
file mkdir $build/synth

# SOURCES
set design [json::json2dict [read [open $design_json]]]
set sources [lmap file [dict get $design files] { file join $root $file }]
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$sources
hierarchy -check -top $top

# GENERIC
# Flip-flops are marked keep as soon as the processes become registers, so that registers with the same next state
# are not merged and every RTL register keeps a flip-flop of its own.
yosys proc
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -booth -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -booth -noabc -run fine:check
opt

# REGISTER NAMES
# Registers are named after the RTL signal bit they hold, so that equivalence and scan reports can find them.
# Nothing before this step purges wires, and the outputs are then marked keep: a purge otherwise names each
# flip-flop output after the alphabetically first wire joined to it (u_mac_array.buffer for entry[0].word).
splitnets
yosys rename -wire -suffix _reg t:*DFF*
setattr -set keep 1 {t:*DFF*} {%co:+[Q]} {w:*} %i

# MAPPING
set dont_use [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]
set cell_lib [lindex $slow_libs 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [open $build/synth/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2\nset_load 0.010"
close $constraints

# ABC maps for delay here, with area recovery, because its stock area script met the clock where the speed script missed it.
setundef -zero
abc -liberty $cell_lib {*}$dont_use -constr $build/synth/abc.constr -D $synth_period_ps \
    -script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_pass_buffer
check -assert -mapped

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $synth_netlist

# REPORT
set libs [concat {*}[lmap lib $slow_libs { list -liberty $lib }]]
tee -q -o $build/synth/stat.txt stat {*}$libs
set figures {}
foreach {group selection} {all t:* buffers t:sg13g2_buf_* macros t:RM_IHPSG13_* flops t:sg13g2_*df*} {
    tee -q -o $build/synth/stat_$group.json stat -json {*}$libs $selection
    set module [lindex [dict values [dict get [json::json2dict [read [open $build/synth/stat_$group.json]]] modules]] 0]
    dict set figures $group [list [dict get $module num_cells] [dict get $module area]]
}
lassign [dict get $figures all] cells area
lassign [dict get $figures buffers] buffers buffer_area
lassign [dict get $figures macros] macros macro_area
set report [open $build/synth/cells.txt w]
puts $report "cells_without_buffers [expr {$cells - $buffers - $macros}]"
puts $report "buffers $buffers"
puts $report "flops [lindex [dict get $figures flops] 0]"
puts $report "macros $macros"
puts $report "cell_area_without_buffers_um2 [format %.1f [expr {$area - $buffer_area - $macro_area}]]"
puts $report "buffer_area_um2 [format %.1f $buffer_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report
