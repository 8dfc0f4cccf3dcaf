# CLOCKS
create_clock -name clk_jd -period 8.138 [get_ports clk_jd]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
if {[info exists ::jd_test_pins_free] && $::jd_test_pins_free} {
    # The flow times scan_en and test_mode as clk_jd inputs, so that the shift paths get hold repair too.
    set_input_delay -clock clk_jd -max 0.0 [get_ports {scan_en test_mode}]
    set_input_delay -clock clk_jd -min 0.0 [get_ports {scan_en test_mode}]
} else {
    # Functional mode never shifts, so the scan enable stays low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode never bypasses the reset synchronisers.
    set_case_analysis 0 [get_ports test_mode]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set jd_outside [at_mean_arrival clk_jd]
set ring_outside [at_mean_arrival clk_ring]

# CHANNEL ESTIMATION LINK
set ce_inputs [get_ports {ce_valid ce_first ce_data[*]}]
set_input_delay {*}$jd_outside -max 3.3 $ce_inputs
set_input_delay {*}$jd_outside -min 0.0 $ce_inputs
set_output_delay {*}$jd_outside -max 3.3 [get_ports ce_ready]
set_output_delay {*}$jd_outside -min 0.0 [get_ports ce_ready]

# LLR LINK
set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$jd_outside -max 3.7 $llr_outputs
set_output_delay {*}$jd_outside -min 0.0 $llr_outputs
set_input_delay {*}$jd_outside -max 3.7 [get_ports llr_ready]
set_input_delay {*}$jd_outside -min 0.0 [get_ports llr_ready]

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN PORTS
# Chain 7 shifts on clk_ring and the other chains on clk_jd.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
foreach {outside bits} [list $jd_outside {0 1 2 3 4 5 6} $ring_outside 7] {
    set inputs [get_ports [lmap bit $bits { string cat scan_in {[} $bit {]} }]]
    set outputs [get_ports [lmap bit $bits { string cat scan_out {[} $bit {]} }]]
    set_input_delay {*}$outside -max 0.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 0.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
if {![info exists ::jd_test_pins_free] || !$::jd_test_pins_free} {
    # The chains shift only in the shift mode, which gives the scan ports their budget, so functional mode cuts them.
    set_false_path -from $scan_inputs
    # The chains shift only in the shift mode, which gives the scan ports their budget, so functional mode cuts them.
    set_false_path -to $scan_outputs
}

# RESETS
# Both resets are asserted asynchronously and released through their own jd_reset_sync, so the pins are bounded rather than clocked.
# Ending it at clocked pins keeps the antenna diodes that the ECO puts on the reset tree out of its endpoints.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_jd_n rst_ring_n}] -to [all_clocks]
# The reset pins are asynchronous, so they have no hold check.
set_false_path -hold -from [get_ports {rst_jd_n rst_ring_n}] -to [all_clocks]

# CROSSINGS
# The configuration snapshot crosses from clk_ring through a four-phase handshake, and its held word is stable while it is captured.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_jd]
# The status word crosses from clk_jd through a four-phase handshake, and its held word is stable while it is captured.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_jd] -to [get_clocks clk_ring]
# The clocks are asynchronous, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_jd]
# The clocks are asynchronous, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk_jd] -to [get_clocks clk_ring]
