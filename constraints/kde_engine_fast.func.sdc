set core_period 909
set fab_period 2500
set scan_mode 0
set crossing_bound 909

# SCAN PORTS
# The shift enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kde_engine.shared.sdc]

# Scan ports keep a core-port budget here, so that every port is timed in this mode. Chain 7 holds
# the fabric flops and the other seven the core flops.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" scan_*]
set_load 10 [get_ports scan_*]
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fab_edge -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fab_edge -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_core_n is asynchronous. Here it is meant for the two flops of the reset synchronizer, and it
# reaches the core registers only through the scan bypass, which scan_mode = 0 shuts. Its paths
# are bounded to one core period, and hold is not checked because the synchronizer releases the
# reset on its own clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
