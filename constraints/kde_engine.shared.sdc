# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# CLOCK-PATH SLEW
# The largest point of the clock-pin transition tables (5 to 320 ps) at or below a tenth of the
# functional period, in both modes: see the clock-tree section of the specification
set_max_transition 80 -clock_path [get_clocks clk_core]
set_max_transition 160 -clock_path [get_clocks clk_fab]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models (both families) are characterized at the typical corner only, so their delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST MODE
# scan_mode is 0 in functional operation and 1 in shift, where it takes the core reset from the
# port instead of the synchronizer
set_case_analysis $scan_mode [get_ports scan_mode]

# CLOCK AND RESET PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_* rst_*}]
set_load 5 [get_ports {clk_* rst_core_n}]
set_load 10 [get_ports rst_fab_n]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]

# STREAM AND BUS PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {acc_* lkp_* ahb_*}]
set_load 5 [get_ports {acc_* lkp_* flg_*}]
set_load 10 [get_ports ahb_*]

# ACCUMULATE STREAM
set_input_delay {*}$core_edge -max 400 [get_ports -filter "direction == input" acc_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" acc_*]
set_output_delay {*}$core_edge -max 400 [get_ports acc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports acc_ready]

# LOOKUP STREAM
set_input_delay {*}$core_edge -max 500 [get_ports -filter "direction == input" lkp_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" lkp_*]
set_output_delay {*}$core_edge -max 500 [get_ports lkp_open]
set_output_delay {*}$core_edge -min 0 [get_ports lkp_open]

# FLAG STREAM
set_output_delay {*}$core_edge -max 450 [get_ports flg_*]
set_output_delay {*}$core_edge -min 0 [get_ports flg_*]

# AHB-LITE AND FABRIC RESET
set_input_delay {*}$fab_edge -max 1250 [get_ports -filter "direction == input" {ahb_* rst_fab_n}]
set_input_delay {*}$fab_edge -min 0 [get_ports -filter "direction == input" {ahb_* rst_fab_n}]
set_output_delay {*}$fab_edge -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_edge -min 0 [get_ports -filter "direction == output" ahb_*]

# CLOCK DOMAIN CROSSINGS
# Every transfer between the two clocks goes through the four-phase handshake, whose data is held
# while the synchronized request or acknowledge settles. The data wires are bounded to one core
# period so that they settle before the two-flop synchronizer passes the control bit. The shift mode
# widens the bound to its own period (crossing_bound). The exceptions start at the registers of
# one clock, which are the handshake's alone among the paths to the other clock, besides the core
# reset's level into the fabric's two-flop synchronizer. A port timed against one clock (scan_en and
# rst_core_n in the shift mode) keeps its setup and hold checks at the other clock's registers.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_fab]
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk_fab] -to [get_clocks clk_core]
# The receiving side never samples crossing data in the cycle that it changes, and a synchronizer's
# first stage may take a change at either edge, so hold is not checked
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [all_registers -clock clk_fab] -to [get_clocks clk_core]
