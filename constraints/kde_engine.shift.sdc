set core_period 10000
set fab_period 10000
set scan_mode 1
# The tester gives both clocks the same edges, so scan_en, which is timed against clk_core, is checked
# at the fabric flops like any path of one clock. The handshake's crossings are bounded by the shift
# period rather than the core period.
set crossing_bound 10000
source [file join [file dirname [info script]] kde_engine.shared.sdc]

# SCAN PORTS
# Chain 7 holds the fabric flops and the other seven the core flops
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" scan_*]
set_load 10 [get_ports scan_*]
set_input_delay {*}$core_edge -max 3000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$fab_edge -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fab_edge -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# With scan_mode set, rst_core_n drives the core reset straight through the bypass. The tester
# applies it like the scan inputs, so it is timed as one, with no exception.
set_input_delay {*}$core_edge -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
