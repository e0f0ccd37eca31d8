# NEW UNIT
set unit_module kde_frames
set unit_prefix u_regs.u_frames.

# Sources of the unit's inputs in the released netlist: instance, pin, and whether the pin carries
# the signal inverted. Flops give QN only.
set unit_sources {
  reset        {u_reset_sync.u_bypass Y 0}
  frame_closed {u_frame_ctrl.acc_r0_close$_SDFF_PP0_ QN 1}
  replay_ended {u_frame_ctrl.lkp_r0_last$_SDFF_PP0_ QN 1}
  req_valid    {u_handshake.c_valid$_SDFF_PP0_ QN 1}
  req_write    {u_handshake.c_write$_DFFE_PP_ QN 1}
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set unit_sources "req_addr\[$bit\]" [list "u_handshake.c_addr\\\[$bit\\\]\$_DFFE_PP_" QN 1]
}

# Registers whose next state takes the unit's outputs
set read_data_flop {u_regs.resp_rdata\[%d\]$_SDFFE_PP0P_}
set read_error_flop {u_regs.resp_error$_SDFFE_PP0P_}

# Cells of the splice at the registers' D pins
set splice_or OR2x2_ASAP7_75t_L
set splice_and AND2x2_ASAP7_75t_L
set splice_inverter INVx1_ASAP7_75t_L

# Clock buffer behind each new clock gate
set gate_buffer BUFx4_ASAP7_75t_L

# REPAIR
set eco_hold_margin 10                       ;# ps, at both corners on extracted wires
set eco_displacement 20                      ;# um, furthest that the legalizer takes a new cell
