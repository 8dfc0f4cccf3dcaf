# KIT
set root [file normalize [file join [file dirname [info script]] ..]]
set variant [expr {[info exists ::env(JD_VARIANT)] ? $::env(JD_VARIANT) : "base"}]
set build [expr {[info exists ::env(JD_BUILD)] ? [file normalize $::env(JD_BUILD)] : [file join $root build $variant]}]
set threads [expr {[info exists ::env(JD_THREADS)] ? $::env(JD_THREADS) : 8}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set rc_script $platform/setRC.tcl
# Wire estimates before global routing, fitted to the extraction of the 200 worst routed paths of run s08b
# (runs/s09_correlation.rst): critical signal nets carry more coupling than the platform's average, and routed clock
# nets have a quarter of its resistance. Nominal capacitance, scaled per corner as the platform's lines are.
set wire_rc_fit {signal 2.07259e-3 1.90e-4 clock 0.50e-3 1.44812e-4}
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohms a cut, technology LEF
set corner_cap_scale {slow 1.12 typical 1.0 fast 0.88}   ;# wire capacitance at maximum, nominal and minimum RC

set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $sram_kit/lef/$master.lef }]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap master $macro_masters { string cat $sram_kit/lib/${master}_slow_1p08V_125C.lib }]]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[lmap master $macro_masters { string cat $sram_kit/lib/${master}_fast_1p32V_m55C.lib }]]
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    {*}[lmap master $macro_masters { string cat $sram_kit/lib/${master}_typ_1p20V_25C.lib }]]

# SYNTHESIS
set design_json [expr {[info exists ::env(JD_DESIGN)] ? [file normalize $::env(JD_DESIGN)] : "$root/design.json"}]
set top jd_top
set synth_netlist $build/synth/$top.v
set synth_period_ps 8138
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set synth_tie_high {sg13g2_tiehi L_HI}
set synth_tie_low {sg13g2_tielo L_LO}
set synth_pass_buffer {sg13g2_buf_1 A X}

# CONSTRAINTS
set sdc_func $root/flow/jd_func.sdc
set bounded_inputs {rst_jd_n rst_ring_n}      ;# asynchronous, held by set_max_delay instead of an input delay

# FLOORPLAN
set aspect_ratio 1.5                          ;# die width over height, long edge south
set target_utilization 0.53                   ;# of the final revision's logic
# The 64QAM revision's netlist over the base's, with the scan flip-flops and synthesis's buffers: 1.708 over
# 1.637 mm2 in the synthesis of runs s20 and q05 (1.08 was the plan's allowance before the revision existed).
set final_logic_factor 1.042
set core_margin {10.08 11.34}                 ;# die edge to core edge in x and y, on the site and row grid
set frozen_core {2406.24 1595.16}             ;# core width and height in um, fixed at RTL freeze (empty: computed)
set planned_cell_area 590000.0                ;# base with scan flip-flops, used while the netlist is under half of it
set site CoreSite
set site_width 0.48
set row_height 3.78
set halo 40.0
set pin_channel 100.0                         ;# between two macro edges whose pins face each other
set pin_halo 10.0                             ;# rows kept from the macros in such a channel
set pin_channel_groups {west}                 ;# stacks whose pin channel gets rows: the matched-filter pair
set pin_channel_density 50                    ;# percent, most that global placement puts in such a channel
set macro_gap 40.0                            ;# between neighbouring macros whose pins do not face
set corridor_min 500.0                        ;# macro-free width in the south centre
set mac_band_min 250.0                        ;# between the halos of the north row and of u_inv and u_piv
set corridor_whitespace 20                    ;# percent kept free there for the 64QAM logic
set track_pitch {0.48 0.42}                   ;# x and y, Metal1 to Metal5
set pin_layers {south Metal2 west Metal3}
set pin_pitch_tracks 10
set pin_size {0.20 0.80}
set pin_clearance 40.0                        ;# from a pin group to the nearest macro

# Macro roles, matched on instance names: group, place in the group, orientation (R0 pins south, MX pins north)
set macro_roles {
    u_fb0.* {north 0 R0}
    u_fb1.* {north 1 R0}
    u_fb2.* {north 2 R0}
    u_fb3.* {north 3 R0}
    u_mf0.* {west 0 MX}
    u_mf1.* {west 1 R0}
    u_inv.* {west 2 MX}
    u_llr1.* {east 0 MX}
    u_llr0.* {east 1 R0}
    u_piv.* {east 2 MX}
}

# Pin order by edge, used until the interface specification has its pin order table
set pin_order_document $root/doc/interface.rst
set pin_order_default {
    south {ce_valid ce_first ce_data ce_ready llr_valid llr_data llr_ready}
    west {ring_in_valid ring_in_data ring_out_valid ring_out_data clk_jd clk_ring rst_jd_n rst_ring_n
          scan_en test_mode scan_in scan_out}
}
set south_groups {ce_* west llr_* east}      ;# which end of the corridor each south group keeps to

# SCAN
set scan_flop_pattern sg13g2_sdfrbp*
set scan_chains {clk_jd 7 clk_ring 1}         ;# chains by clock, scan_in and scan_out bits in this order
set sync_first_stage *first_stage_reg         ;# first stages of jd_sync and jd_reset_sync, second_stage_reg beside them

# POWER
set supply_pins {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$} VSS {^VSS$ ^VSS!$}}
set rail_width 0.44
set top_strap {TopMetal1 2.20 75.60}          ;# layer, width, pitch of a VDD and VSS pair
set macro_strap {Metal5 2.20 37.80}
set macro_strap_max_share 0.5                 ;# of the Metal5 tracks over a macro
set chip_top_grid {TopMetal2 75.6 18.9}       ;# the chip's straps over the block: layer, pitch of a VDD and VSS pair,
                                              ;# VDD centre above the core's lower edge (VSS half a pitch above)

# PLACEMENT
set place_density 0.60
set place_timing_driven [expr {[info exists ::env(JD_TIMING_DRIVEN)] ? $::env(JD_TIMING_DRIVEN) : 1}]
set timing_reweights {60 30 15}                 ;# overflow percentages at which timing-driven placement reweights nets
set routing_layers Metal2-Metal5
set top_routing_layer Metal5
set layer_adjustment {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set place_setup_repair [expr {[info exists ::env(JD_SETUP_REPAIR)] ? $::env(JD_SETUP_REPAIR) : 1}]
set place_slew_margin 60                      ;# percent below the Liberty's 2.5 ns, so that no weak gate drives a long wire
set place_cap_margin 20
set place_repair_passes 6                     ;# setup repair passes after legalisation, each bounded to the worst paths
set place_repair_margin 0.05                  ;# ns of setup margin that repair aims for

# CLOCK TREE
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16} ;# the top tree drives up to 900 um between levels
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8                        ;# the kit's Liberty fanout limit
set cts_cluster_diameter 60.0
set cts_buffer_distance 300.0
set array_gate_regions 4                      ;# copies of the array's clock gate, one for each column of registers
set free_clock_regions 8                      ;# groups of the free registers, each below a buffer of its own
set clock_delay_buffer sg13g2_buf_4
set clock_delay_step 0.16                     ;# ns, first guess for one of those buffers at the slow corner
set clock_balance_rounds 3
set clock_leaf_tolerance 0.07                 ;# ns, a leaf at most this much earlier than the latest branch gets no buffer
set macro_clock_advance 0.5                   ;# ns, SRAM clock pins ahead of the register leaves
set macro_clock_tolerance 0.15                ;# ns, allowed error of that advance at the slow corner
set macro_clock_buffer sg13g2_buf_8
set macro_tap_radius 300.0                    ;# um, from the macro clock root to the tree nets that may feed it
set macro_delay_step 0.08                     ;# ns, first guess for one buffer of the delay chain
set macro_tap_rounds 4
set hold_margin 0.05
set setup_repair_passes 10
set cts_setup_margin 0.1                      ;# ns of setup margin that repair after the tree aims for
set setup_repair_tns 100                      ;# percent of the violating endpoints
set hold_buffer_percent 10                    ;# of the instances, at most
# Clock budget by corner in ns, checked by scripts/clock_budget.tcl: latest register arrival, spread of the register
# arrivals, SRAM clock pins ahead of the register mean (least and greatest), largest fanout of a register clock net
set clock_budget {
    slow {
        clk_jd {insertion 2.2 skew 0.25 advance {0.35 0.65} fanout 8}
        clk_ring {insertion 1.0 skew 0.25 fanout 8}
    }
    fast {
        clk_jd {insertion 1.2 skew 0.15 advance {0.1 0.4} fanout 8}
        clk_ring {insertion 0.5 skew 0.15 fanout 8}
    }
}

# ROUTING
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30                   ;# percent, at global route, so that few nets need a diode after detailed routing
set macro_antenna_span 150.0                  ;# um, least half-perimeter of an SRAM net that gets diodes at its gates
set macro_antenna_displacement {2000 200}     ;# um in x and y that legalisation may move those diodes
set macro_antenna_reach 60.0                  ;# um, farthest that a kept diode may stand from its place
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set route_setup_repair_passes 10               ;# setup repair passes on the global routes
set eco_setup_repair 1                        ;# useful skew and setup repair in the ECO, as in release 1.0 (see flow/eco.tcl)
set eco_setup_repair_passes 10                 ;# setup repair passes on the extracted routed database
set eco_rounds 2                              ;# repair, reroute and extraction rounds on the routed database, at most
set eco_antenna_passes 3                      ;# detailed routes for diodes after a round's reroute, at most
set eco_cap_margin 15                         ;# percent, room for the diodes that the antenna passes add after repair
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# FINISH
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { string cat $sram_kit/gds/$master.gds }]
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
