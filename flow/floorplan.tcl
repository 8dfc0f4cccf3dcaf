source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $synth_netlist
link_design $top
read_constraints
check_constraints floorplan

# Synthesis buffers are removed, and repair_design puts back those that placement needs.
remove_buffers

# SCAN FLIP-FLOPS
# scan_replace crashes once the power grid exists, so every register is swapped to its scan twin here.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set plain_flops [lmap cell [all_registers -edge_triggered -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    expr {[$master isBlock] || [string match $scan_flop_pattern [$master getName]] ? [continue] : $cell}
}]
if {[llength $plain_flops]} {
    utl::error FLW 10 "[llength $plain_flops] registers have no scan twin, such as [get_full_name [lindex $plain_flops 0]]"
}

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
# Each tie load gets its own tie cell further down, so a tie counts once for every load.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set copies 1
    if {[lsearch -exact [list [lindex $synth_tie_high 0] [lindex $synth_tie_low 0]] [$master getName]] >= 0} {
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        set copies [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    }
    set cell_area [expr {$cell_area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Until the whole design is integrated, the netlist is far below the plan, and the plan's estimate sizes the core.
if {$cell_area < 0.5 * $planned_cell_area} {
    puts "floorplan: netlist cells [format %.0f $cell_area] um2 are under half the plan, so the core is sized for the planned [format %.0f $planned_cell_area] um2"
    set sized_area $planned_cell_area
} else {
    set sized_area $cell_area
}
set final_area [expr {$sized_area * ($variant eq "base" ? $final_logic_factor : 1.0)}]

# MACRO ROLES
set placed {}
foreach inst $macros {
    set role {}
    foreach {pattern spec} $macro_roles {
        if {[string match $pattern [$inst getName]]} { set role $spec }
    }
    if {$role eq {}} { utl::error FLW 11 "macro [$inst getName] has no place in the arrangement" }
    dict set placed [$inst getName] $role
}
if {[dict size $placed] != [llength [dict keys $macro_roles]]} {
    utl::error FLW 12 "found [dict size $placed] macros for [llength [dict keys $macro_roles]] places"
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid {way floor}} {
    set steps [expr {$value / $grid}]
    set steps [expr {$way eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {round($steps) * $grid}
}

# Lower left corners in core coordinates for a core of width by height.
# West and east groups stack from the south edge: pins north, pins south across the channel, then a pins-north macro
# flush with the stack's inner edge. The north row is centred against the north edge.
proc arrange {width height} {
    global placed macro_gap pin_channel site_width row_height
    set at {}
    foreach group {west east} {
        set stack [lsort -stride 2 -index {1 1} [dict filter $placed script {name role} { expr {[lindex $role 0] eq $group} }]]
        lassign [size_of [lindex $stack 0]] outer_width
        set y 0.0
        set previous {}
        foreach {name role} $stack {
            lassign [size_of $name] w h
            if {$previous ne {}} {
                set gap [expr {[lindex $previous 2] eq "MX" && [lindex $role 2] eq "R0" ? $pin_channel : $macro_gap}]
                set y [snap [expr {$y + $gap}] $row_height ceil]
            }
            set x [expr {$group eq "west" ? [snap [expr {$outer_width - $w}] $site_width] : [snap [expr {$width - $outer_width}] $site_width]}]
            dict set at $name [list $x $y $w $h [lindex $role 2]]
            set y [expr {$y + $h}]
            set previous $role
        }
    }
    set row [lsort -stride 2 -index {1 1} [dict filter $placed script {name role} { expr {[lindex $role 0] eq "north"} }]]
    set row_width [expr {-$macro_gap}]
    foreach {name role} $row { set row_width [expr {$row_width + [lindex [size_of $name] 0] + $macro_gap}] }
    set x [snap [expr {($width - $row_width) / 2}] $site_width]
    foreach {name role} $row {
        lassign [size_of $name] w h
        dict set at $name [list $x [snap [expr {$height - $h}] $row_height] $w $h [lindex $role 2]]
        set x [snap [expr {$x + $w + $macro_gap}] $site_width ceil]
    }
    return $at
}

# Halo area inside the core, overlaps counted once, macros left out.
proc halo_area {at width height} {
    global halo
    set boxes {}
    set macro_area 0.0
    dict for {name spot} $at {
        lassign $spot x y w h
        lappend boxes [list [expr {max(0, $x - $halo)}] [expr {max(0, $y - $halo)}] \
            [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
        set macro_area [expr {$macro_area + $w * $h}]
    }
    list [expr {[union_area $boxes] - $macro_area}] $macro_area
}

# CORE SIZE
# A_core = A_cells / U + A_macros + A_halos, with W + 2 mx = 1.5 (H + 2 my) for the outline.
lassign $core_margin margin_x margin_y
set halos 0.0
set macro_area 0.0
set width 2000.0
set height 1333.0
if {[llength $frozen_core]} {
    # The outline was fixed at RTL freeze, so later netlists keep it.
    lassign $frozen_core width height
    set die_height [expr {$height + 2 * $margin_y}]
    set die_width [expr {$aspect_ratio * $die_height}]
}
for {set round 0} {$round < 4 && ![llength $frozen_core]} {incr round} {
    set core_area [expr {$final_area / $target_utilization + $macro_area + $halos}]
    set margin_term [expr {2 * ($aspect_ratio * $margin_y - $margin_x)}]
    set height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
    set height [snap $height $row_height ceil]
    set die_height [expr {$height + 2 * $margin_y}]
    set die_width [expr {$aspect_ratio * $die_height}]
    set width [snap [expr {$die_width - 2 * $margin_x}] $site_width]
    lassign [halo_area [arrange $width $height] $width $height] halos macro_area
}
set at [arrange $width $height]
lassign [halo_area $at $width $height] halos macro_area
set free_area [expr {$width * $height - $macro_area - $halos}]

# ARRANGEMENT LIMITS
proc spot {name} { dict get $::at $name }
proc named {group index} {
    dict for {name role} $::placed { if {[lrange $role 0 1] eq [list $group $index]} { return $name } }
}
set corridor [expr {[lindex [spot [named east 0]] 0] - [lindex [spot [named west 0]] 0] - [lindex [spot [named west 0]] 2]}]
set stack_top [expr {max([lindex [spot [named west 2]] 1] + [lindex [spot [named west 2]] 3], \
    [lindex [spot [named east 2]] 1] + [lindex [spot [named east 2]] 3])}]
set mac_band [expr {[lindex [spot [named north 0]] 1] - $stack_top - 2 * $halo}]
if {$corridor < $corridor_min} { utl::error FLW 13 "the corridor is [format %.1f $corridor] um, under $corridor_min" }
if {$mac_band < $mac_band_min} { utl::error FLW 14 "the MAC band is [format %.1f $mac_band] um, under $mac_band_min" }

file mkdir $build/floorplan
set summary [open $build/floorplan/size.txt w]
foreach {key value} [list netlist_cell_area_um2 $cell_area sized_cell_area_um2 $sized_area final_cell_area_um2 $final_area \
        macro_area_um2 $macro_area halo_area_um2 $halos free_area_um2 $free_area \
        final_utilization_pct [expr {100 * $final_area / $free_area}] netlist_utilization_pct [expr {100 * $cell_area / $free_area}] \
        core_um [list $width $height] die_um [list $die_width $die_height] corridor_um $corridor mac_band_um $mac_band] {
    puts $summary "$key [lmap number $value { format %.2f $number }]"
}
close $summary
puts [read [open $build/floorplan/size.txt]]

# OUTLINE
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# TRACKS
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# MACROS
dict for {name spot} $at {
    lassign $spot x y w h orientation
    place_macro -macro_name $name -orientation $orientation -exact \
        -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]]
    [$block findInst $name] setPlacementStatus LOCKED
}
check_macros floorplan
cut_rows -halo_width_x $halo -halo_width_y $halo

# PIN CHANNELS
# Where the pin edges of two macros face each other, rows come back to within pin_halo of both edges. With the full
# halo only 20 um of rows were left, and the drivers and capture registers of the matched-filter pins were placed up
# to 685 um along the channel from them (slew and capacitance misses at sign-off, run s05). Only the matched-filter
# pair gets them. In the LLR pair's channel, which is closed at the east edge, placement put u_rsqrt logic whose net
# was routed round u_llr0 (run s10), and the LLR pins had no electrical miss without rows (s05, s08b).
set channel_dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set site_master [[lindex [$block getRows] 0] getSite]
set site_dbu [$site_master getWidth]
set channel_rows 0
foreach group $pin_channel_groups {
    set stack [lsort -real -index 1 [lmap name [dict keys $at] {
        expr {[lindex [dict get $placed $name] 0] eq $group ? [list $name [lindex [spot $name] 1]] : [continue]}
    }]]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        lassign [spot [lindex $lower 0]] lower_x lower_y lower_w lower_h lower_orient
        lassign [spot [lindex $upper 0]] upper_x upper_y upper_w upper_h upper_orient
        if {$lower_orient ne "MX" || $upper_orient ne "R0"} continue
        set channel_bottom [expr {round(($margin_y + $lower_y + $lower_h + $pin_halo) * $channel_dbu)}]
        set channel_top [expr {round(($margin_y + $upper_y - $pin_halo) * $channel_dbu)}]
        set channel_left [expr {max([$core_box xMin], round(($margin_x + min($lower_x, $upper_x) - $halo) * $channel_dbu))}]
        set channel_right [expr {min([$core_box xMax], round(($margin_x + max($lower_x + $lower_w, $upper_x + $upper_w) + $halo) * $channel_dbu))}]
        set rows_here {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} { dict lappend rows_here [$box yMin] $row }
        }
        dict for {y rows} $rows_here {
            set gaps [list [list $channel_left $channel_right]]
            foreach row $rows {
                set box [$row getBBox]
                set gaps [concat {*}[lmap gap $gaps {
                    lassign $gap from to
                    if {[$box xMax] <= $from || [$box xMin] >= $to} { list $gap } else {
                        concat [expr {[$box xMin] > $from ? [list [list $from [$box xMin]]] : {}}] \
                            [expr {[$box xMax] < $to ? [list [list [$box xMax] $to]] : {}}]
                    }
                }]]
            }
            foreach gap $gaps {
                lassign $gap from to
                set from [expr {[$core_box xMin] + (($from - [$core_box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                set sites [expr {($to - $from) / $site_dbu}]
                if {$sites < 1} continue
                odb::dbRow_create $block [[lindex $rows 0] getName]_channel_[incr channel_rows] $site_master $from $y \
                    [[lindex $rows 0] getOrient] HORIZONTAL $sites $site_dbu
            }
        }
        # Both macros' pin nets leave the channel along it, on Metal3 and Metal5, and share its tracks with the nets of
        # the logic placed there. Global placement is held to pin_channel_density there (the blockage is dropped before
        # legalisation, as the corridor's is).
        create_blockage -region [lmap v [list $channel_left $channel_bottom $channel_right $channel_top] {
            expr {$v / double($channel_dbu)}
        }] -max_density $pin_channel_density
    }
}
puts "pin channels: $channel_rows rows added within $pin_halo um of facing pin edges, placement density at most $pin_channel_density%"

# CORRIDOR RESERVE
# A partial blockage over the corridor keeps whitespace for the 64QAM demapper logic of the final revision.
set corridor_box [list \
    [expr {$margin_x + [lindex [spot [named west 0]] 0] + [lindex [spot [named west 0]] 2] + $halo}] $margin_y \
    [expr {$margin_x + [lindex [spot [named east 0]] 0] - $halo}] [expr {$margin_y + $stack_top + $halo}]]
if {100 - $corridor_whitespace == $pin_channel_density} {
    utl::error FLW 23 "the corridor reserve and the pin channels need different densities: the 64QAM revision drops only the reserve"
}
create_blockage -region $corridor_box -max_density [expr {100 - $corridor_whitespace}]

# PIN ORDER
lassign [pin_order] order_source pins
puts "pins: placed in $order_source"
set unplaced [lmap bterm [$block getBTerms] {
    expr {[lsearch -exact [concat {*}[dict values $pins]] [$bterm getName]] < 0 ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { utl::error FLW 22 "no pin order for [join $unplaced {, }]" }

# PINS
# South pins sit in front of the corridor only, since the macros block Metal1 to Metal4 up to the core edge.
lassign $track_pitch pitch_x pitch_y
set south_pitch [expr {$pin_pitch_tracks * $pitch_x}]
set west_pitch [expr {$pin_pitch_tracks * $pitch_y}]
set south [dict get $pins south]
set west_pins [dict get $pins west]
foreach {pattern end} $south_groups {
    set group [lsearch -all -inline -glob $south $pattern]
    if {$end eq "west"} {
        lassign [spot [named west 0]] x y w
        set start [expr {$margin_x + $x + $w + $pin_clearance}]
    } else {
        set start [expr {$margin_x + [lindex [spot [named east 0]] 0] - $pin_clearance - ([llength $group] - 1) * $south_pitch}]
    }
    set start [snap $start $pitch_x [expr {$end eq "west" ? "ceil" : "floor"}]]
    foreach name $group {
        place_pin -pin_name $name -layer [dict get $pin_layers south] -location [list $start [expr {[lindex $pin_size 1] / 2}]] \
            -pin_size $pin_size -force_to_die_boundary
        set start [expr {$start + $south_pitch}]
    }
}
if {[concat {*}[lmap {pattern end} $south_groups { lsearch -all -inline -glob $south $pattern }]] ne $south} {
    utl::error FLW 23 "the south pins are not [join [dict keys $south_groups] { then }] in order"
}
lassign [spot [named west 1]] x y w h
set start [snap [expr {$margin_y + $y + $h + $pin_clearance}] $pitch_y ceil]
foreach name $west_pins {
    place_pin -pin_name $name -layer [dict get $pin_layers west] -location [list [expr {[lindex $pin_size 1] / 2}] $start] \
        -pin_size [lreverse $pin_size] -force_to_die_boundary
    set start [expr {$start + $west_pitch}]
}

# TIES
foreach tie [list $synth_tie_high $synth_tie_low] {
    lassign $tie cell port
    repair_tie_fanout -separation 0 [get_lib_pins */$cell/$port]
}

write_stage floorplan
