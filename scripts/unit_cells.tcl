yosys -import
package require json
source [file join [file dirname [info script]] .. flow config.tcl]
file mkdir $build/unit_cells

# Cells by unit: the synthesis script of the flow without flattening, so that each module keeps its own cells.
# Cross-boundary optimisation is lost, so the sum can differ a little from the flat netlist's count.
set design [json::json2dict [read [open $design_json]]]
set sources [lmap file [dict get $design files] { file join $root $file }]
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs
read_slang -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy {*}$sources
hierarchy -check -top $top
synth -top $top -booth -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -booth -noabc -run fine:check
opt -purge

set dont_use [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]
set cell_lib [lindex $slow_libs 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt
set constraints [open $build/unit_cells/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2\nset_load 0.010"
close $constraints
setundef -zero
abc -liberty $cell_lib {*}$dont_use -constr $build/unit_cells/abc.constr -D $synth_period_ps \
    -script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
opt_clean -purge

# Each module's own cells without buffers, its instance count in the top, and the total
set libs [concat {*}[lmap lib $slow_libs { list -liberty $lib }]]
tee -q -o $build/unit_cells/stat.json stat -json {*}$libs
set modules [dict get [json::json2dict [read [open $build/unit_cells/stat.json]]] modules]
set report [open $build/unit_cells/unit_cells.txt w]
# Area from the slow Liberty: a module's area with everything below it, and its own cells' area (buffers included).
puts $report [format "%-24s %9s %9s %9s %12s %12s" module own_cells buffers flops area_um2 own_area_um2]
dict for {name module} $modules {
    set buffers 0
    set flops 0
    dict for {cell count} [dict get $module num_cells_by_type] {
        if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
        if {[string match sg13g2_*df* $cell]} { incr flops $count }
    }
    set submodules 0
    set submodule_area 0.0
    dict for {cell count} [dict get $module num_cells_by_type] {
        if {[dict exists $modules $cell] || [string match {$paramod*} $cell] || [string match RM_IHPSG13_* $cell]} { incr submodules $count }
        if {[dict exists $modules $cell]} {
            set submodule_area [expr {$submodule_area + $count * [dict get $modules $cell area]}]
        } elseif {[dict exists $modules "\\$cell"]} {
            set submodule_area [expr {$submodule_area + $count * [dict get $modules "\\$cell" area]}]
        }
    }
    set area [dict get $module area]
    puts $report [format "%-24s %9d %9d %9d %12.0f %12.0f" [string trimleft $name \\] \
        [expr {[dict get $module num_cells] - $buffers - $submodules}] $buffers $flops $area [expr {$area - $submodule_area}]]
}
close $report
puts [read [open $build/unit_cells/unit_cells.txt]]
