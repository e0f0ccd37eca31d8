# CELLS
# The kit's hold buffers (HB1xp67 to HB4xp67) are freed for hold repair, where one of them takes the
# place of two or three of the smallest buffers; the other cells of the xp sizes stay barred
set barred [lsearch -exact $dont_use_cells *xp*_ASAP7*]
if {$barred >= 0} {
  set dont_use_cells [lreplace $dont_use_cells $barred $barred {*}[lmap prefix {A HA I M N O X} { string cat $prefix *xp*_ASAP7* }]]
}

# SRAM CLOCK GATES
set sram_gate_pattern *u_clock_gate.u_icg
set sram_gate_master ICGx8DC_ASAP7_75t_L

# CLOCK TREE
set sram_clock_lead 40                         ;# ps, macro clock ahead of the flops of its nearest leaf, at SS
set sram_gate_reach 30                         ;# um, at most from the gate to the macro's clock pin without a buffer
set sram_repeater BUFx12f_ASAP7_75t_L

# HOLD REPAIR
# The route stage repairs setup alone and leaves hold to the ECO stage on extracted wires. On global
# routes it padded 208 endpoints with 767 buffers, where the ECO stage on the same layout found 288
# ends to pad. The ECO stage's repair reroutes more nets, and the fast corner, with over 250 ps of
# setup slack, may then lose more than release 1.0's 2 ps; the slow corner is held to it by the
# sign-off timing checks alike.
set route_hold_repair 0
set eco_setup_tolerance 20                     ;# ps
