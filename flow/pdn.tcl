source [file join [file dirname [info script]] setup.tcl]
read_db $build/floorplan/$top.odb
check_macros pdn

# SUPPLY NETS
# VDD! and VDDARRAY! of the macros are both tied to VDD.
foreach {net patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern [expr {$net eq "VDD" ? "-power" : "-ground"}]
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
lassign $top_strap top_layer top_width top_pitch
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# MACRO GRID
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them all and carry them up to TopMetal1.
lassign $macro_strap strap_layer strap_width strap_pitch
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macros -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid macros -layers [list Metal4 $strap_layer]
add_pdn_connect -grid macros -layers [list $strap_layer $top_layer]

pdngen

# CHECKS
# Cells are not placed yet, so only the grid itself and the macros' pins are judged here.
foreach net [dict keys $supply_pins] {
    if {![check_power_grid -net $net -floorplanning]} {
        utl::error FLW 30 "the $net grid has unconnected parts"
    }
}

write_stage pdn
