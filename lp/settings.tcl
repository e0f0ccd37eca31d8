# CELLS
# The kit's hold buffers (HB1xp67 to HB4xp67) are freed for hold repair, where one of them takes the
# place of two or three of the smallest buffers; the other cells of the xp sizes stay barred
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *xp*_ASAP7*]
foreach prefix {A HA I M N O X} {
  lappend dont_use_cells ${prefix}*xp*_ASAP7*
}

# SRAM CLOCK GATES
set sram_gate_pattern *u_clock_gate.u_icg
set sram_gate_master ICGx8DC_ASAP7_75t_L

# CLOCK TREE
set sram_clock_lead 40                         ;# ps, macro clock ahead of the flops of its nearest leaf, at SS

# HOLD REPAIR
# Over the specification's 10 ps of hold uncertainty. On release 1.1's layout the flow's estimate from
# placement was at most 7.7 ps more optimistic than sign-off on the endpoints that sign-off passes by
# under 20 ps (hold correlation in the power recovery's run record), so 8 ps covers it.
set hold_margin 8                              ;# ps
