# CLOCKS
create_clock -name clk_jd -period 40.0 [get_ports clk_jd]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# The shift mode holds scan enabled, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The shift mode bypasses the reset synchronisers, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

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

# CLK_JD PORTS
set jd_inputs [get_ports {ce_valid ce_first ce_data[*] llr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]}]
set jd_outputs [get_ports {ce_ready llr_valid llr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$jd_outside -max 20.0 $jd_inputs
set_input_delay {*}$jd_outside -min 0.0 $jd_inputs
set_output_delay {*}$jd_outside -max 20.0 $jd_outputs
set_output_delay {*}$jd_outside -min 0.0 $jd_outputs

# CLK_RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# In test mode the reset pins drive every register's asynchronous reset directly, so they are bounded rather than clocked.
# Ending it at clocked pins keeps the antenna diodes that the ECO puts on the reset tree out of its endpoints.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_jd_n rst_ring_n}] -to [all_clocks]
# The reset pins are asynchronous, so they have no hold check.
set_false_path -hold -from [get_ports {rst_jd_n rst_ring_n}] -to [all_clocks]

# CROSSINGS
# The configuration snapshot crosses from clk_ring through a four-phase handshake, and its held word is stable while it is captured.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_jd]
# The status word crosses from clk_jd through a four-phase handshake, and its held word is stable while it is captured.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_jd] -to [get_clocks clk_ring]
# The clocks run from separate pins on the tester as well, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_jd]
# The clocks run from separate pins on the tester as well, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk_jd] -to [get_clocks clk_ring]
